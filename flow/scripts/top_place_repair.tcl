# Top setup repair after placement

# Repair setup on the placement's wires. Hold waits for the clock tree,
# because ideal clocks would only fill the spine with hold buffers.
source [file join [file dirname [info script]] top_wire_rc.tcl]
if { [info exists ::env(TOP_REPAIR_SETTINGS_TCL)] } {
  source $::env(TOP_REPAIR_SETTINGS_TCL)
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Keep the new cells in the regions they stand in, then legalize
source [file join [file dirname [info script]] top_region_join.tcl]
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
