# Bank floorplan and scan check

# Targets of the floorplan (the Karaganda-L2C architecture, sections
# Floorplan and Clock, scan and spare cells)
set die_width_um 51.96
set die_height_um 394.2
set die_tolerance_um 0.2
set utilization_max 0.54
set chain_count 8
set chain_spread_max 2
set macro_order {
  fakeram7_64x256 fakeram7_64x256
  fakeregfile_64x64 fakeregfile_64x64 fakeregfile_64x64
  fakeregfile_128x64 fakeregfile_128x64 fakeregfile_128x64
}
set pin_sides {
  xbar_* bottom
  ack_* bottom
  init_done bottom
  ft_north_in* bottom
  ft_south_out* bottom
  next_* top
  ft_north_out* top
  ft_south_in* top
  array_* right
  clk left
  rst_n left
  scan_* left
}
set top_signal_layer M6
set supply_layer M6

set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)
set failures 0

proc verdict { ok text } {
  if { $ok } {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# Read the settings that the flow exports from its config
set settings [dict create]
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
proc setting { name } {
  if { ![dict exists $::settings $name] } {
    verdict 0 "setting $name is missing from $::config_file"
    return ""
  }
  return [dict get $::settings $name]
}

# Load the layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um { value } {
  return [ord::dbu_to_microns $value]
}
puts "Checking $def_file against $config_file"

# Routing layers
set max_layer [setting MAX_ROUTING_LAYER]
verdict [expr {$max_layer == $top_signal_layer}] "signals route up to $max_layer (at most $top_signal_layer)"
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

# Die
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
verdict [expr {abs($width - $die_width_um) <= $die_tolerance_um && abs($height - $die_height_um) <= $die_tolerance_um}] \
  "die is $width x $height um (plan $die_width_um x $die_height_um)"

# Macros: one column at the east edge, pins facing the core, in plan order
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list [[$inst getBBox] yMin] $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
set masters {}
foreach item $macros {
  lappend masters [[[lindex $item 1] getMaster] getName]
}
verdict [expr {[join $masters] eq [join $macro_order]}] "macros south to north: $masters"
set edge_gap [setting BANK_MACRO_EDGE_GAP]
set previous_top -1
foreach item $macros {
  set inst [lindex $item 1]
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  verdict [expr {$orient == "R0"}] "$name is $orient (R0 keeps its pins on the west side, toward the core)"
  verdict [expr {[$inst getPlacementStatus] == "FIRM" || [$inst getPlacementStatus] == "LOCKED"}] \
    "$name is fixed ([$inst getPlacementStatus])"
  set east_gap [um [expr {[$die xMax] - [$box xMax]}]]
  verdict [expr {abs($east_gap - $edge_gap) < 0.06}] "$name stands $east_gap um from the east edge (setting $edge_gap)"
  verdict [expr {[$box yMin] >= $previous_top}] "$name overlaps no macro below it"
  set previous_top [$box yMax]
}

# Keep-outs: no row within the halo of a macro
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * [$block getDbUnitsPerMicron])}]
set intruding 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach item $macros {
    set box [[lindex $item 1] getBBox]
    if { [$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x
         && [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y } {
      incr intruding
    }
  }
}
verdict [expr {$intruding == 0}] "$intruding rows inside a macro keep-out of [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um"

# Utilization: cells and taps without fill and decap, plus macros, over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cell_count
}
set utilization [expr {$cell_area / $core_area}]
verdict [expr {$utilization <= $utilization_max}] \
  [format "utilization %.1f%% of %.0f um2 (at most %.0f%%), %d instances" [expr {100 * $utilization}] $core_area [expr {100 * $utilization_max}] $cell_count]

# Pin sides and layers
set wrong_side {}
set high_pins {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  incr signal_pins
  set side ""
  foreach {pattern wanted} $pin_sides {
    if { [string match $pattern $name] } {
      set side $wanted
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$layer getRoutingLevel] > $top_level } {
        lappend high_pins $name
      }
      set at ""
      if { [$box yMin] <= [$die yMin] } { set at bottom }
      if { [$box yMax] >= [$die yMax] } { set at top }
      if { [$box xMin] <= [$die xMin] } { set at left }
      if { [$box xMax] >= [$die xMax] } { set at right }
      if { $side == "" || $at != $side } {
        lappend wrong_side "$name ($at)"
      }
    }
  }
}
verdict [expr {[llength $wrong_side] == 0}] "$signal_pins signal pins on their edges; off: [lrange $wrong_side 0 5]"
verdict [expr {[llength $high_pins] == 0}] "no signal pin above $top_signal_layer; above: [lrange $high_pins 0 5]"

# Supply pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set on_layer 0
  if { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if { [[$box getTechLayer] getName] == $supply_layer } {
            incr on_layer
          }
        }
      }
    }
  }
  verdict [expr {$on_layer > 0}] "$net_name has $on_layer pin shapes on $supply_layer"
}

# Scan chains: follow each from scan_in[i] through SI and QN to scan_out[i],
# also through buffers and inverters that repair put on the way
proc next_stage { net out_port inversions depth } {
  if { [lsearch [$net getBTerms] $out_port] >= 0 } {
    return [list port NULL $inversions]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "SI" } {
      return [list flop $inst [expr {$inversions + 1}]]
    }
  }
  if { $depth > 8 } {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      continue
    }
    set invert [regexp {^(INV|CKINV)} $master_name]
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
        set found [next_stage [$out getNet] $out_port [expr {$inversions + $invert}] [expr {$depth + 1}]]
        if { $found != {} } {
          return $found
        }
      }
    }
  }
  return {}
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if { $in_port == "NULL" || $out_port == "NULL" || [$in_port getNet] == "NULL" } {
    verdict 0 "chain $chain has its ports"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set inversions 0
  set ended 0
  while { $length <= 100000 } {
    set stage [next_stage $net $out_port $inversions 0]
    if { $stage == {} } {
      break
    }
    lassign $stage kind inst inversions
    if { $kind == "port" } {
      set ended 1
      break
    }
    incr length
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      break
    }
  }
  verdict $ended "chain $chain: scan_in to scan_out through $length flops"
  verdict [expr {$inversions % 2 == 0}] "chain $chain passes its data unchanged ($inversions inversions)"
  lappend lengths $length
  incr chained $length
}
set flop_count 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr flop_count
  }
}
verdict [expr {$chained == $flop_count}] "$chained of $flop_count scan flops on the chains"
set plain_flops 0
foreach inst [$block getInsts] {
  if { [regexp {^DFF} [[$inst getMaster] getName]] } {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0}] "$plain_flops flops without scan"
if { [llength $lengths] == $chain_count } {
  set lengths [lsort -integer $lengths]
  set spread [expr {[lindex $lengths end] - [lindex $lengths 0]}]
  verdict [expr {$spread <= $chain_spread_max}] "chain lengths $lengths differ by $spread (at most $chain_spread_max)"
}
set configured [setting SCAN_CHAINS]
verdict [expr {$configured == $chain_count}] "flow stitches $configured chains (plan $chain_count)"

if { $failures } {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
exit 0
