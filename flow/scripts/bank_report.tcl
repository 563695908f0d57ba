# Bank stage report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(BANK_STAGE)
load_design $stage.odb 2_floorplan.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)

# Time at the slow corner
puts "Stage $stage"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_bank_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -format end > $reports/${stage}_bank_ends.rpt

# Time the miss-status loop on its own
if { [info exists ::env(BANK_T3_PINS)] && $::env(BANK_T3_PINS) != "" } {
  set ends [get_pins -quiet $::env(BANK_T3_PINS)]
  if { [llength $ends] > 0 } {
    puts "T3 loop: [llength $ends] register inputs"
    report_checks -path_delay max -corner slow -to $ends -format full -digits 1 > $reports/${stage}_bank_t3.rpt
    report_checks -path_delay max -corner slow -to $ends -format end -digits 1
  }
}

# Count cells and area
report_design_area
report_cell_usage -verbose > $reports/${stage}_bank_cells.rpt
check_placement -verbose

# Write the DEF for the early sign-off and the picture
write_def $::env(RESULTS_DIR)/$stage.def
