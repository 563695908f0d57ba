name,figure,value
l2c_bank,bench_cycles,2654
l2c_bank,cell_area_um2,6222.02
l2c_bank,core_area_um2,18341.6
l2c_bank,die_area_um2,18341.6
l2c_bank,excepted_endpoints,0
l2c_bank,exceptions,2
l2c_bank,hold_slack_ns,0.007992
l2c_bank,period_ns,1
l2c_bank,power_mw,66.2159
l2c_bank,setup_slack_ns,0.033461
l2c_bank,synth_cells,26080
l2c_bank,timed_endpoints,35206
l2c_bank,wire_length_um,363604
