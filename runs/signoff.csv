name,figure,value
l2c_bank,bench_cycles,5841
l2c_bank,bench_requests_per_cycle,4
l2c_bank,cell_area_um2,6056.39
l2c_bank,core_area_um2,20477.9
l2c_bank,die_area_um2,20482.6
l2c_bank,excepted_endpoints,0
l2c_bank,exceptions,1
l2c_bank,hold_slack_ns,0.006352
l2c_bank,period_ns,1
l2c_bank,power_mw,70.6941
l2c_bank,setup_slack_ns,0.010129
l2c_bank,synth_cells,26143
l2c_bank,timed_endpoints,45683
l2c_bank,wire_length_um,550093
l2c_bank_respin,bench_cycles,5865
l2c_bank_respin,bench_requests_per_cycle,4
l2c_bank_respin,cell_area_um2,6056.39
l2c_bank_respin,core_area_um2,20477.9
l2c_bank_respin,die_area_um2,20482.6
l2c_bank_respin,excepted_endpoints,0
l2c_bank_respin,exceptions,1
l2c_bank_respin,hold_slack_ns,0.006841
l2c_bank_respin,period_ns,1
l2c_bank_respin,power_mw,70.6836
l2c_bank_respin,setup_slack_ns,0.01073
l2c_bank_respin,synth_cells,26249
l2c_bank_respin,timed_endpoints,45683
l2c_bank_respin,wire_length_um,550842
l2c_port,bench_cycles,5841
l2c_port,bench_requests_per_cycle,4
l2c_port,cell_area_um2,6651.21
l2c_port,core_area_um2,110536
l2c_port,die_area_um2,110567
l2c_port,excepted_endpoints,76
l2c_port,exceptions,5
l2c_port,hold_slack_ns,0.006123
l2c_port,period_ns,1
l2c_port,power_mw,390.815
l2c_port,setup_slack_ns,0.00901
l2c_port,synth_cells,24385
l2c_port,timed_endpoints,49351
l2c_port,wire_length_um,400035
l2c_port_respin,bench_cycles,5865
l2c_port_respin,bench_requests_per_cycle,4
l2c_port_respin,cell_area_um2,6651.21
l2c_port_respin,core_area_um2,110536
l2c_port_respin,die_area_um2,110567
l2c_port_respin,excepted_endpoints,76
l2c_port_respin,exceptions,5
l2c_port_respin,hold_slack_ns,0.006123
l2c_port_respin,period_ns,1
l2c_port_respin,power_mw,390.741
l2c_port_respin,setup_slack_ns,0.009106
l2c_port_respin,synth_cells,24660
l2c_port_respin,timed_endpoints,49353
l2c_port_respin,wire_length_um,400768
