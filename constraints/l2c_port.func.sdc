# Top level, functional mode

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

# The FIFO macros have only a typical view, so their delays carry 10% instead of 5%
set sram_cells [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Boundary load and drive
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Network requests and acknowledgements
set network_inputs [get_ports -filter "direction == input" net*]
set network_outputs [get_ports -filter "direction == output" net*]
set_input_delay {*}$outside -max 500 $network_inputs
set_input_delay {*}$outside -min 0 $network_inputs
set_output_delay {*}$outside -max 500 $network_outputs
set_output_delay {*}$outside -min 0 $network_outputs

# AHB-Lite registers
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$outside -max 550 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 550 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Data arrays
set array_inputs [get_ports -filter "direction == input" array*]
set array_outputs [get_ports -filter "direction == output" array*]
set_input_delay {*}$outside -max 400 $array_inputs
set_input_delay {*}$outside -min 0 $array_inputs
set_output_delay {*}$outside -max 400 $array_outputs
set_output_delay {*}$outside -min 0 $array_outputs

# Next level
set next_inputs [get_ports -filter "direction == input" next*]
set next_outputs [get_ports -filter "direction == output" next*]
set_input_delay {*}$outside -max 450 $next_inputs
set_input_delay {*}$outside -min 0 $next_inputs
set_output_delay {*}$outside -max 450 $next_outputs
set_output_delay {*}$outside -min 0 $next_outputs

# Reset and scan
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan shift paths
# With scan_en low a bank's scan_in reaches only SI pins, which no scan flop then selects, and scan_out
# is read only in shift. Shift mode times these paths at the shift period, and their hold stays checked here.
# Chain into each bank, setup only
set_false_path -setup -to [get_pins u_bank*/scan_in*]
# Chain out of each bank into its lockup latch, setup only
set_false_path -setup -through [get_pins u_bank*/scan_out*]
# Chain ends behind the last lockup latches, setup only
set_false_path -setup -to [get_ports scan_out*]
# Scan links out of the partitions' last reset stages, setup only. Those stages stand in the spine
# beside the partitions' pins, and their scan successors in the outer strips or the regions. A
# netlist from before scan insertion has no SI pin, and so no such link.
set scan_inputs_of_flops [get_pins -quiet */SI]
if { [llength $scan_inputs_of_flops] > 0 } {
  set_false_path -setup -from [get_cells g_bank_link*.u_bank_reset.*] -to $scan_inputs_of_flops
}
