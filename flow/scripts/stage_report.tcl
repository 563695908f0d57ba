# Stage report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)

# Stages from the clock tree on carry their own SDC, with the tree built;
# routed stages are extracted
if { [regexp {^[456]_} $stage] } {
  set stage_sdc [lindex [lsort [glob -directory $::env(RESULTS_DIR) -tails [string range $stage 0 0]_*.sdc]] 0]
  load_design $stage.odb $stage_sdc
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
} else {
  load_design $stage.odb 2_floorplan.sdc
}
if { [regexp {^[56]_} $stage] && ![string match 5_1_* $stage] } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set problems {}

# Read the committed SDC again, so that a name that matches nothing shows
sta::redirect_string_begin
read_sdc $::env(REPORT_SOURCE_SDC)
set sdc_messages [sta::redirect_string_end]
# STA-1122 is the fast library's own fault (arcs of XOR and XNOR cells
# without their tables) and says nothing of the SDC
foreach line [split $sdc_messages "\n"] {
  if { [regexp {STA-[0-9]+} $line] && ![regexp {STA-1122} $line] } {
    lappend problems "SDC: $line"
  }
}

# Check the constraints for unconstrained ends and unclocked registers
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
set setup_file [open $reports/${stage}_check_setup.rpt w]
puts $setup_file $setup_messages
close $setup_file
foreach line [split $setup_messages "\n"] {
  if { [string match "Warning:*" $line] } {
    lappend problems "constraints: $line"
  }
}

# Check that every supply pin is on its net
set loose_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      incr loose_supplies
      if { $loose_supplies <= 5 } {
        lappend problems "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
# Before legalization the cells sit off their rails, so only the grid itself
# is checked there
set grid_options {}
if { ![string match 3_place* $stage] && ![string match 3_5* $stage] } {
  set grid_options -floorplanning
}
foreach net_name {VDD VSS} {
  if { [catch {check_power_grid -net $net_name {*}$grid_options} message] } {
    lappend problems "supply: $net_name grid: $message"
  }
}

# Check that each macro is fixed inside the die and clear of the others
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED" } {
    lappend problems "macro: [$inst getName] is not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend problems "macro: [$inst getName] leaves the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend problems "macro: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Time at the slow corner for setup and at the fast one for hold
puts "Stage $stage"
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/${stage}_ends.rpt
report_checks -path_delay min -group_path_count 20 -format full -digits 1 > $reports/${stage}_hold.rpt

# Time the loop that the level names on its own (the bank's miss-status
# loop: paths from registers into the table's registers). Paths from input
# ports are held to their budgets instead.
set loop_slack ""
if { [info exists ::env(REPORT_LOOP_PINS)] && $::env(REPORT_LOOP_PINS) != "" } {
  set ends [get_pins -quiet $::env(REPORT_LOOP_PINS)]
  if { [llength $ends] > 0 } {
    report_checks -path_delay max -from [all_registers] -to $ends -group_path_count 10 -format full -digits 1 > $reports/${stage}_loop.rpt
    set loop_slack [format %.1f [get_property [lindex [find_timing_paths -path_delay max -from [all_registers] -to $ends] 0] slack]]
    puts "Loop: [llength $ends] register inputs, worst slack $loop_slack"
  }
}

# Count cells, buffers and area
set cells 0
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name] } {
    continue
  }
  incr cells
  if { [regexp {^(BUF|HB)} $name] } {
    incr buffers
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
report_design_area
report_cell_usage -verbose > $reports/${stage}_cells.rpt

# One line for the run table
set summary [format "stage=%s wns_ps=%.1f tns_ps=%.1f hold_ps=%.1f loop_ps=%s cells=%d buffers=%d cell_area_um2=%.1f" \
  $stage [expr {min(0, $setup_slack)}] $setup_tns $hold_slack $loop_slack $cells $buffers $area]
puts "Summary: $summary worst_setup_ps=[format %.1f $setup_slack]"
set summary_file [open $reports/${stage}_summary.txt w]
puts $summary_file "$summary worst_setup_ps=[format %.1f $setup_slack]"
close $summary_file

# Write the DEF for the early sign-off and the picture, and the netlist for
# the equivalence check
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/$stage.v

# Stop on any problem found above
foreach problem $problems {
  puts "Problem: $problem"
}
if { [llength $problems] > 0 } {
  utl::error FLW 20 "[llength $problems] problems at $stage"
}
