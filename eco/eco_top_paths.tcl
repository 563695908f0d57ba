# Paths through the top change

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 2_floorplan.sdc
source $::env(ECO_WIRE_RC)
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_eco_paths.rpt
file delete $report

# Time the whole level
puts "Worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"

# Time the read data, the group rule, the mark and the control register
foreach {label direction pattern} {
  "into the read data" -to {u_ahb.hrdata*/D}
  "out of the heads' opcodes" -from {u_coalescer.g_slot*.op*/CLK}
  "into the leaders" -to {u_coalescer.leader*/D}
  "out of CTRL.COALESCE" -from {u_ahb.coalesce*/CLK}
  "out of CTRL.ATOMIC_ALONE" -from {u_ahb.atomic_alone*/CLK}
} {
  set pins [get_pins -quiet $pattern]
  if { [llength $pins] == 0 } {
    puts "Paths $label: no such registers"
    continue
  }
  set path [lindex [find_timing_paths -path_delay max $direction $pins] 0]
  puts "Paths $label: [llength $pins] pins, worst slack [format %.1f [get_property $path slack]] ps"
  report_checks -path_delay max $direction $pins -format full -digits 1 >> $report
}
