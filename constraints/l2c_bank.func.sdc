# Bank partition, functional mode

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable held low, so every scan flop loads D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so their delays carry 10% instead of 5%
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Boundary load and drive
set_load 10 [all_outputs]

# Hold the output pins to the cells' 320 ps slew limit, which the top checks
# at the partition's pins. Without it the port buffer of next_miss_line[2]
# stood 210 um from its pin, and the top read 0.67 ns there (run top-30).
set_max_transition 320 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Crossbar and acknowledgements
# A far copy meets the south region through the near copy's feedthroughs, and every copy takes the far copy's budget
set crossbar_inputs [get_ports -filter "direction == input" {xbar_* ack_*}]
set crossbar_outputs [get_ports -filter "direction == output" {xbar_* ack_* init_done}]
set_input_delay {*}$outside -max 600 $crossbar_inputs
set_input_delay {*}$outside -min 0 $crossbar_inputs
set_output_delay {*}$outside -max 550 $crossbar_outputs
set_output_delay {*}$outside -min 0 $crossbar_outputs

# Data array
set array_inputs [get_ports -filter "direction == input" array_*]
set array_outputs [get_ports -filter "direction == output" array_*]
set_input_delay {*}$outside -max 200 $array_inputs
set_input_delay {*}$outside -min 0 $array_inputs
set_output_delay {*}$outside -max 200 $array_outputs
set_output_delay {*}$outside -min 0 $array_outputs

# Next level
# A near copy meets the north region through the far copy's feedthroughs, and every copy takes the near copy's budget
set next_inputs [get_ports -filter "direction == input" next_*]
set next_outputs [get_ports -filter "direction == output" next_*]
set_input_delay {*}$outside -max 600 $next_inputs
set_input_delay {*}$outside -min 0 $next_inputs
set_output_delay {*}$outside -max 550 $next_outputs
set_output_delay {*}$outside -min 0 $next_outputs

# Feedthroughs
# Input and output budgets leave 370 ps of the cycle for the repeated wire from pin to pin
set feedthrough_inputs [get_ports {ft_north_in* ft_south_in*}]
set feedthrough_outputs [get_ports {ft_north_out* ft_south_out*}]
set_input_delay {*}$outside -max 200 $feedthrough_inputs
set_input_delay {*}$outside -min 0 $feedthrough_inputs
set_output_delay {*}$outside -max 350 $feedthrough_outputs
set_output_delay {*}$outside -min 0 $feedthrough_outputs

# Reset from the last stage of the top's reset pipeline
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
