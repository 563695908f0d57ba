# Bank at twice the specified clock rate

create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
set_input_delay -clock clk 0 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay -clock clk 0 [all_outputs]
