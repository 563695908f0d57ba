name,figure,value
l2c_bank,bench_cycles,15607
l2c_bank,bench_requests_per_cycle,4
l2c_bank,cell_area_um2,6233.66
l2c_bank,core_area_um2,20477.9
l2c_bank,die_area_um2,20482.6
l2c_bank,excepted_endpoints,0
l2c_bank,exceptions,1
l2c_bank,hold_slack_ns,0.014758
l2c_bank,period_ns,1
l2c_bank,power_mw,72.9148
l2c_bank,setup_slack_ns,0.008269
l2c_bank,synth_cells,26133
l2c_bank,timed_endpoints,45683
l2c_bank,wire_length_um,558991
l2c_bank_respin,bench_cycles,15652
l2c_bank_respin,bench_requests_per_cycle,4
l2c_bank_respin,cell_area_um2,6233.66
l2c_bank_respin,core_area_um2,20477.9
l2c_bank_respin,die_area_um2,20482.6
l2c_bank_respin,excepted_endpoints,0
l2c_bank_respin,exceptions,1
l2c_bank_respin,hold_slack_ns,0.014758
l2c_bank_respin,period_ns,1
l2c_bank_respin,power_mw,72.9029
l2c_bank_respin,setup_slack_ns,0.008069
l2c_bank_respin,synth_cells,26147
l2c_bank_respin,timed_endpoints,45683
l2c_bank_respin,wire_length_um,559829
l2c_port,bench_cycles,15607
l2c_port,bench_requests_per_cycle,4
l2c_port,cell_area_um2,6621.59
l2c_port,core_area_um2,110536
l2c_port,die_area_um2,110567
l2c_port,excepted_endpoints,76
l2c_port,exceptions,5
l2c_port,hold_slack_ns,0.003814
l2c_port,period_ns,1
l2c_port,power_mw,402.968
l2c_port,setup_slack_ns,0.019175
l2c_port,synth_cells,24602
l2c_port,timed_endpoints,49336
l2c_port,wire_length_um,389595
l2c_port_respin,bench_cycles,15652
l2c_port_respin,bench_requests_per_cycle,4
l2c_port_respin,cell_area_um2,6621.59
l2c_port_respin,core_area_um2,110536
l2c_port_respin,die_area_um2,110567
l2c_port_respin,excepted_endpoints,76
l2c_port_respin,exceptions,5
l2c_port_respin,hold_slack_ns,0.000236
l2c_port_respin,period_ns,1
l2c_port_respin,power_mw,402.889
l2c_port_respin,setup_slack_ns,0.003598
l2c_port_respin,synth_cells,24594
l2c_port_respin,timed_endpoints,49338
l2c_port_respin,wire_length_um,390344
