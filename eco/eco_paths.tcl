# Paths through the partition change

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_eco_paths.rpt
file delete $report

# Time the worst path out of each register group that the new term reads
foreach group {fill_started pre_match} {
  set starts [get_pins -quiet u_miss_table.${group}\[*/CLK]
  if { [llength $starts] == 0 } {
    utl::error FLW 21 "no registers named u_miss_table.${group}"
  }
  set path [lindex [find_timing_paths -path_delay max -from $starts] 0]
  puts "From $group: [llength $starts] registers, worst slack [format %.1f [get_property $path slack]] ps"
  report_checks -path_delay max -from $starts -format full -digits 1 >> $report
}
