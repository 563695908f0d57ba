# Timing ECO of a routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set ::eco_repair_options {}
set ::eco_setup_options {}
if { [info exists ::env(ECO_SETTINGS_TCL)] } {
  source $::env(ECO_SETTINGS_TCL)
}

set ::corners {slow fast}
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Time each corner: worst slack, total negative slack and failing ends
proc corner_figures { corner path_delay } {
  set ends [find_timing_paths -path_delay $path_delay -corner $corner -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst [get_property [lindex [find_timing_paths -path_delay $path_delay -corner $corner -sort_by_slack] 0] slack]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  return [list $worst $total [llength $ends]]
}

proc timing_table { title } {
  set lines [list "$title" [format "%-6s %-5s %10s %10s %6s" corner check worst_ps tns_ps ends]]
  foreach corner $::corners {
    foreach {check path_delay} {setup max hold min} {
      lassign [corner_figures $corner $path_delay] worst total count
      set ::eco_slack($corner,$check) $worst
      lappend lines [format "%-6s %-5s %10.2f %10.2f %6d" $corner $check $worst $total $count]
    }
  }
  set text [join $lines "\n"]
  puts $text
  return $text
}

proc count_cells {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name] } {
      continue
    }
    incr cells
  }
  return $cells
}

# Extract the routed wires and read them into each corner, because a single
# read left fast-corner hold off in the stock final report. Then read the
# constraints again, so that port budgets count from the routed tree as in
# the stage reports, with the level's repair margin where it has one.
proc extract_and_constrain { name } {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(ECO_SDC)
  if { [info exists ::env(ECO_MARGIN_SDC)] } {
    read_sdc $::env(ECO_MARGIN_SDC)
  }
  set_propagated_clock [all_clocks]
}
extract_and_constrain 6_0_routed
set cells_before [count_cells]
set table_before [timing_table "Routed, before the ECO"]
report_checks -path_delay max -group_path_count 20 -format end > $reports/eco_setup_before.rpt

# Note every cell's master, place and nets before the edits
proc cell_state { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net == "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Give the cells that the level names another master, such as a slower
# clock buffer that shifts a partition's clock. A wider one is legalized
# with the other changed cells.
if { [info exists ::env(ECO_MASTERS)] } {
  foreach pair $::env(ECO_MASTERS) {
    lassign [split $pair :] name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if { $master == "NULL" } {
      utl::error FLW 101 "ECO: no master $master_name"
    }
    # A list made for one layout can name cells that another lacks
    if { $inst == "NULL" } {
      utl::warn FLW 105 "ECO: no cell $name in this layout, so it keeps no master of the list"
      continue
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
    utl::info FLW 102 "ECO: $name is now $master_name"
  }
}

# Let the level move cells first, the bank its clock buffers at the ends
# of rows
if { [info exists ::env(ECO_MOVE_TCL)] } {
  source $::env(ECO_MOVE_TCL)
}

# Repair setup and then hold at both corners, by sizing and buffering.
# Slew is left to the flow's stages: on the routed top, repair_design
# buffered the enable of the array command gates in a chain of about 50
# cells and lost 700 ps (runs top-30 and top-35).
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin {*}$::eco_setup_options {*}$::eco_repair_options

# Swap the cells that the level names, on paths still short of the margin,
# to their SLVT twins, in up to ECO_FAST_ROUNDS rounds while a path needs
# one. Repair leaves kept cells and registers alone, and a twin has the same
# outline and pins, so no wire changes.
if { [info exists ::env(ECO_FAST_CELLS)] } {
  set swapped 0
  set round_swaps 1
  set rounds [expr {[info exists ::env(ECO_FAST_ROUNDS)] ? $::env(ECO_FAST_ROUNDS) : 1}]
  for {set round 0} {$round < $rounds && $round_swaps > 0} {incr round} {
    set round_swaps 0
    foreach corner $::corners {
      foreach end [find_timing_paths -path_delay max -corner $corner -slack_max $setup_margin \
                     -group_path_count 10000 -endpoint_path_count 1] {
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          set inst [get_property $pin instance]
          if { $inst == "" || [get_property $pin is_clock] } {
            continue
          }
          set name [get_full_name $inst]
          set cell [get_property $inst ref_name]
          set fast [regsub {_ASAP7_75t_(L|R)$} $cell {_ASAP7_75t_SL}]
          if { $fast == $cell || ![string match $::env(ECO_FAST_CELLS) $name] } {
            continue
          }
          set db_inst [$block findInst $name]
          set kept [$db_inst isDoNotTouch]
          $db_inst setDoNotTouch 0
          $db_inst swapMaster [[ord::get_db] findMaster $fast]
          $db_inst setDoNotTouch $kept
          incr swapped
          incr round_swaps
        }
      }
    }
  }
  utl::info FLW 100 "ECO: $swapped cells of $::env(ECO_FAST_CELLS) swapped to SLVT on paths short of $setup_margin ps"

  # Size once more around the faster cells, where the level asks for it
  if { $swapped > 0 && [info exists ::env(ECO_RESIZE_AFTER_SWAP)] && $::env(ECO_RESIZE_AFTER_SWAP) } {
    repair_timing -setup -setup_margin $setup_margin {*}$::eco_setup_options {*}$::eco_repair_options
  }
}
set hold_worst [expr {min([lindex [corner_figures slow min] 0], [lindex [corner_figures fast min] 0])}]
if { $hold_worst < $hold_margin } {
  repair_timing -hold -hold_margin $hold_margin {*}$::eco_repair_options
}

# Put a repeater half way to the loads of each long net whose far loads see
# more than ECO_SLEW_LIMIT ps of slew at the slow corner, where the level
# asks for it. Slew repair over the whole routed top had strung buffers in
# chains (runs top-30 and top-35), so only these nets are touched. A load
# counts from 100 um of pin distance: on top-50 a BUFx3 reached a BUFx16f
# 124 um away over 250 um of detour, and sign-off read 0.3276 ns there.
if { [info exists ::env(ECO_SLEW_LIMIT)] } {
  set repeated 0
  set span [ord::microns_to_dbu 100.0]
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
      continue
    }
    set driver ""
    set boxes {}
    foreach iterm [$net getITerms] {
      # Measure from the pins, since a macro's origin can lie far from the
      # pin that a long wire reaches
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [[$iterm getInst] getLocation] x y
      }
      if { [$iterm isOutputSignal] } {
        set driver [list $x $y]
        set driver_iterm $iterm
      } else {
        lappend boxes [list $iterm $x $y]
      }
    }
    if { $driver == "" || [llength $boxes] == 0 } {
      continue
    }
    # A driver's own slew can stand above its far load's, and sign-off
    # reads both
    set driver_slew 0.0
    set driver_pin [sta::find_pin "[[$driver_iterm getInst] getName]/[[$driver_iterm getMTerm] getName]"]
    if { $driver_pin != "NULL" && $driver_pin != "" } {
      set driver_slew [expr {max([get_property $driver_pin slew_max_rise], [get_property $driver_pin slew_max_fall])}]
    }
    set far {}
    foreach entry $boxes {
      lassign $entry iterm x y
      if { abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) < $span } {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { $pin == "NULL" || $pin == "" } {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall], $driver_slew)}]
      if { $slew > $::env(ECO_SLEW_LIMIT) } {
        lappend far $pin
        set far_x $x
        set far_y $y
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set kept_loads {}
    foreach pin $far {
      set load [$block findInst [get_full_name [get_property $pin instance]]]
      if { [$load isDoNotTouch] } {
        lappend kept_loads $load
        $load setDoNotTouch 0
      }
    }
    set place [list [ord::dbu_to_microns [expr {([lindex $driver 0] + $far_x) / 2}]] \
                    [ord::dbu_to_microns [expr {([lindex $driver 1] + $far_y) / 2}]]]
    insert_buffer -load_pins $far -buffer_cell $::env(ECO_SLEW_BUFFER) -buffer_name slew_repeater -location $place
    foreach load $kept_loads {
      $load setDoNotTouch 1
    }
    $net setDoNotTouch $kept
    utl::info FLW 103 "ECO: [$net getName] gets a repeater at $place for [llength $far] loads"
    incr repeated
  }
  utl::info FLW 104 "ECO: $repeated long nets repeated for slew"
}

# Remove logic that drives nothing. Repair and the chains' restitch after
# the tree left buffers on the old nets of scan_out[6] and scan_out[7],
# which kept the ports' names, so that sign-off read two drivers on each
# (run bank-31). Spare cells stay.
set dead_nets [dict create]
set removed 1
while { $removed > 0 } {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "CORE" || [$master isSequential] || [string match spare_* [$inst getName]] } {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        incr loaded
      }
    }
    if { $outputs == 0 || $loaded > 0 } {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        lappend nets $net
      }
    }
    utl::info FLW 98 "Removing [$inst getName], which drives nothing."
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $nets {
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
        dict unset dead_nets [$net getName]
        odb::dbNet_destroy $net
      } else {
        dict set dead_nets [$net getName] $net
      }
    }
    incr removed
  }
}

# Find the new, resized, moved and rewired cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [cell_state $inst] } {
    lappend changed $inst
  }
}
utl::info FLW 90 "ECO added, resized, moved or rewired [llength $changed] cells."

# Let the level place its new cells, the top in its regions
if { [info exists ::env(ECO_PLACE_TCL)] } {
  source $::env(ECO_PLACE_TCL)
}

# Legalize only the changed cells, with every other placed cell locked
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 91 "Placement violations after the ECO [check_placement -verbose]."

# Take in the cells that moved, which repair does to make room for a larger neighbour
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] != [$inst getLocation]
       && [lsearch -exact $changed $inst] < 0 } {
    lappend changed $inst
    incr moved
    utl::info FLW 94 "$name moved from [lindex [dict get $before $name] 1] to [$inst getLocation]."
  }
}

# Destroy the wires of the nets whose pins changed or moved
set touched $dead_nets
foreach inst $changed {
  set nets {}
  foreach iterm [$inst getITerms] {
    lappend nets [$iterm getNet]
  }
  if { [dict exists $before [$inst getName]] } {
    foreach name [lindex [dict get $before [$inst getName]] 2] {
      if { $name != "" } {
        lappend nets [$block findNet $name]
      }
    }
  }
  foreach net $nets {
    if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 92 "ECO reroutes [dict size $touched] nets of [llength $changed] cells."

# Route the touched nets again
global_route -end_incremental
set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set route_violations [detailed_route_num_drvs]

# Where the router left violations, route their nets again
source [file join [file dirname [info script]] route_retry.tcl]
set retries [expr {[info exists ::env(ECO_ROUTE_RETRIES)] ? $::env(ECO_ROUTE_RETRIES) : 0}]
lassign [route_again $reports/eco_route_drc.rpt $route_args $retries] route_violations retried
foreach name [dict keys $retried] {
  dict set touched $name [dict get $retried $name]
}

# Fill the rows and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect

# Time the result on its extracted wires
extract_and_constrain 6_1_fill
set cells_after [count_cells]
set table_after [timing_table "After the ECO"]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full -digits 2 > $reports/eco_hold.rpt

# Write the stage report
set report [open $reports/eco_timing.rpt w]
puts $report "$table_before\ncells $cells_before\n"
puts $report "$table_after\ncells $cells_after"
puts $report "changed cells [expr {[llength $changed] - $moved}], moved in legalizing $moved, rerouted nets [dict size $touched]"
puts $report "router violations $route_violations"
close $report
puts "Router violations: $route_violations"
puts "Cells: $cells_before before, $cells_after after"

# Write the database for the final report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Stop on any miss left
set problems {}
if { $route_violations != 0 } {
  lappend problems "$route_violations router violations"
}
foreach corner $::corners {
  foreach check {setup hold} {
    if { $::eco_slack($corner,$check) < 0 } {
      lappend problems [format "%s slack %.2f ps at %s" $check $::eco_slack($corner,$check) $corner]
    }
  }
}
if { [llength $problems] > 0 } {
  if { [info exists ::env(ECO_ALLOW_MISSES)] && $::env(ECO_ALLOW_MISSES) } {
    utl::warn FLW 95 "ECO left [join $problems {, }]"
  } else {
    utl::error FLW 93 "ECO left [join $problems {, }]"
  }
}
