# Top stage report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_STAGE)
# Time a layout with its tree by its own constraints and the tree's
# clocks, and one without by ideal clocks
if { [regexp {^[456]_} $stage] } {
  set sdc [expr {[file exists $::env(RESULTS_DIR)/$stage.sdc] ? "$stage.sdc" : "4_cts.sdc"}]
  load_design $stage.odb $sdc
  source [file join [file dirname [info script]] top_wire_rc.tcl]
  set_propagated_clock [all_clocks]
} else {
  load_design $stage.odb 2_floorplan.sdc
  source [file join [file dirname [info script]] top_wire_rc.tcl]
}
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set problems {}

# Check the grid of each rail
foreach net_name {VDD VSS} {
  if { [catch {check_power_grid -net $net_name} message] } {
    lappend problems "$net_name grid: $message"
  }
}

# Check that each macro is fixed, inside the die and clear of the others
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend problems "[$inst getName] is not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
       || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend problems "[$inst getName] leaves the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Time setup and hold, and list the worst paths
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/${stage}_top_setup.rpt
report_checks -path_delay max -group_path_count 500 -format end > $reports/${stage}_top_ends.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/${stage}_top_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_top_limits.rpt

# Time apart the paths that start at the reset, which crosses the whole die
# in one cycle
set reset_starts [concat [get_ports rst_n] [get_pins -quiet {u_reset.*/CLK}]]
set other_starts {}
foreach start [concat [all_inputs] [all_registers -clock_pins]] {
  if { [lsearch -exact $reset_starts $start] < 0 } {
    lappend other_starts $start
  }
}
set reset_paths [find_timing_paths -path_delay max -from $reset_starts]
set other_paths [find_timing_paths -path_delay max -from $other_starts]
set reset_slack [get_property [lindex $reset_paths 0] slack]
set other_slack [get_property [lindex $other_paths 0] slack]
report_checks -path_delay max -from $reset_starts -group_path_count 20 -format end \
  > $reports/${stage}_top_reset_ends.rpt

# Count the top's own cells, and the hold buffers among them
set cells 0
set hold_buffers 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  incr cells
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set summary [format "stage=%s wns_ps=%.1f tns_ps=%.1f hold_ps=%.1f reset_ps=%.1f other_ps=%.1f cells=%d hold_buffers=%d cell_area_um2=%.1f" \
  $stage [expr {min(0, $setup_slack)}] $setup_tns $hold_slack $reset_slack $other_slack $cells $hold_buffers $area]
puts "Summary: $summary"
set stream [open $reports/${stage}_top_summary.txt w]
puts $stream $summary
close $stream

# Write the DEF for the picture and the early sign-off
write_def $::env(RESULTS_DIR)/$stage.def

foreach problem $problems {
  puts "Problem: $problem"
}
if { [llength $problems] > 0 } {
  utl::error FLW 30 "[llength $problems] problems at $stage"
}
