# Bank repair after the clock tree

# Hang the SRAMs on the register tree
source $::env(BANK_FLOW_DIR)/scripts/sram_clock_on.tcl

# Read the constraints again, so that port budgets count from the tree
set ::clock_tree_built 1
read_sdc $::env(BANK_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, with the miss-status loop held to
# its margin, then take the margin off again so the stage's SDC is the clock
read_sdc $::env(BANK_T3_MARGIN_SDC)
set_dont_use $::env(DONT_USE_CELLS)
# Scan links between neighbouring flops need hold buffers nearly everywhere,
# more than the stock limit of a fifth of the cells
repair_timing_helper -max_buffer_percent 40
unset_clock_uncertainty -setup [get_pins -hierarchical u_miss_table.*/CLK]
detailed_placement
utl::info FLW 52 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
