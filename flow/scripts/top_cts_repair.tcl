# Top repair after the clock tree

# Hang the FIFO macros on the register tree
source [file join [file dirname [info script]] sram_clock_on.tcl]

# Put each FIFO clock buffer into the region beside its macro at once.
# Without a group the legalizer moved all twelve into the spine above the
# south region, up to 100 um from their macros, which clocked the FIFOs
# 140 ps after the registers that write them at FF in run top-26.
source [file join [file dirname [info script]] top_region_join.tcl]

# Give each region branch the stages that meet the partitions' registers
source [file join [file dirname [info script]] top_wire_rc.tcl]
source [file join [file dirname [info script]] top_clock_balance.tcl]

# Read the constraints again, so that port budgets count from the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
source [file join [file dirname [info script]] top_wire_rc.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners. The buffer limit stays off, so
# that the stage report counts every hold buffer that the tree leaves the
# repair to add.
set_dont_use $::env(DONT_USE_CELLS)
set ::top_repair_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set ::top_repair_before [$inst getName] 1
}
if { [catch {repair_timing_helper -max_buffer_percent 100} message] } {
  utl::warn FLW 74 "Repair after the tree stopped: $message"
}

# Move the new cells beside their pins, keep them in the regions they stand
# in, then legalize
source [file join [file dirname [info script]] top_repair_places.tcl]
source [file join [file dirname [info script]] top_region_join.tcl]
if { [catch {detailed_placement} message] } {
  utl::warn FLW 75 "Legalizing after the repair left cells without a place: $message"
}
if { [catch {check_placement -verbose} message] } {
  utl::warn FLW 52 "Placement violations after repair: $message"
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
