name,figure,value
l2c_bank,bench_cycles,2602
l2c_bank,cell_area_um2,6133.14
l2c_bank,core_area_um2,20477.9
l2c_bank,die_area_um2,20482.6
l2c_bank,excepted_endpoints,0
l2c_bank,exceptions,1
l2c_bank,hold_slack_ns,0.009058
l2c_bank,period_ns,1
l2c_bank,power_mw,68.3959
l2c_bank,setup_slack_ns,0.00368
l2c_bank,synth_cells,26143
l2c_bank,timed_endpoints,45683
l2c_bank,wire_length_um,541030
l2c_port,bench_cycles,5841
l2c_port,bench_requests_per_cycle,4
l2c_port,cell_area_um2,7009.32
l2c_port,core_area_um2,108966
l2c_port,die_area_um2,108997
l2c_port,excepted_endpoints,72
l2c_port,exceptions,4
l2c_port,hold_slack_ns,0.004056
l2c_port,period_ns,1
l2c_port,power_mw,381.517
l2c_port,setup_slack_ns,-0.039108
l2c_port,synth_cells,24366
l2c_port,timed_endpoints,49307
l2c_port,wire_length_um,416095
