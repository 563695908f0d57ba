# Bank spare cell groups

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_row_height $row_height
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Sum the standard cell area, taps and fill left out
set cell_area 0.0
set macros {}
set miss_x {}
set miss_y {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
    continue
  }
  if { [$master getType] != "CORE" } {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if { [string match u_miss_table.* [$inst getName]] } {
    set box [$inst getBBox]
    lappend miss_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend miss_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# Take the miss-status logic as the middle 80% of its cells in x and y
proc middle_span { values } {
  set sorted [lsort -integer $values]
  set count [llength $sorted]
  return [list [lindex $sorted [expr {$count / 10}]] [lindex $sorted [expr {$count * 9 / 10}]]]
}
lassign [middle_span $miss_x] miss_x_low miss_x_high
lassign [middle_span $miss_y] miss_y_low miss_y_high

# Size the groups. Repair and the clock tree add cells after this step, so
# the share asked for here stays above the 3% that the finished layout needs.
set group_pitch [expr {round($::env(BANK_SPARE_PITCH) * $micron)}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set group_count [expr {int(ceil(double($core_height) / $group_pitch))}]
set share $::env(BANK_SPARE_SHARE)
set flop_count $::env(BANK_SPARE_FLOPS)
set halo [expr {round(2.0 * $micron)}]

set gate_kinds {
  nand2 NAND2x1 {A B}
  nor2 NOR2x1 {A B}
  inv INVx1 {A}
  aoi22 AOI22x1 {A1 A2 B1 B2}
  oai22 OAI22x1 {A1 A2 B1 B2}
  xor2 XOR2x1 {A B}
  buf BUFx2 {A}
}

# Flops keep the threshold of the design's own scan flops
set flop_vt ""
foreach inst [$block getInsts] {
  if { [regexp {^SDFHx[0-9]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flop_vt] } {
    break
  }
}

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 40 "no cell $name"
  }
  return $master
}

# Place each new cell beside the last one, in a block around the group's
# center; legalization then moves them clear of the placed cells
proc place_in_group { inst } {
  set width [[$inst getMaster] getWidth]
  if { $::cursor_x + $width > $::block_right } {
    set ::cursor_x $::block_left
    set ::cursor_y [expr {$::cursor_y + $::spare_row_height}]
  }
  $inst setLocation $::cursor_x $::cursor_y
  $inst setPlacementStatus PLACED
  set ::cursor_x [expr {$::cursor_x + $width}]
}

# Scan flops of the design that spares can join, with their centers
set chain_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] != "NULL" } {
    set box [$inst getBBox]
    lappend chain_flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Place the groups up the partition, each centered in the rows west of the
# macro column at its height
proc free_right { y } {
  set right [[[ord::get_db_block] getCoreArea] xMax]
  foreach macro $::spare_macros {
    set box [$macro getBBox]
    if { [$box yMin] - $::spare_halo < $y && $y < [$box yMax] + $::spare_halo } {
      set right [expr {min($right, [$box xMin] - $::spare_halo)}]
    }
  }
  return $right
}
set ::spare_macros $macros
set ::spare_halo $halo
set centers {}
for {set group 0} {$group < $group_count} {incr group} {
  set center_y [expr {[$core yMin] + round(($group + 0.5) * $core_height / $group_count)}]
  lappend centers [list [expr {([$core xMin] + [free_right $center_y]) / 2}] $center_y]
}

# Add a group wherever free rows remain out of reach, such as the strip
# under the macro column. The reach kept here leaves room for the group's
# own size and for legalization.
set reach [expr {27.0 * $micron}]
set step [expr {round(2.0 * $micron)}]
while { 1 } {
  set uncovered {}
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [free_right $y]} {incr x $step} {
      set covered 0
      foreach center $centers {
        if { hypot($x - [lindex $center 0], $y - [lindex $center 1]) <= $reach } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        lappend uncovered [list $x $y]
      }
    }
  }
  if { [llength $uncovered] == 0 } {
    break
  }
  lassign [lindex $uncovered 0] first_x first_y
  set sum_x 0
  set sum_y 0
  set count 0
  foreach point $uncovered {
    lassign $point x y
    if { hypot($x - $first_x, $y - $first_y) <= $reach } {
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  lappend centers [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set group_count [llength $centers]
set group_area [expr {$cell_area * $share / (1.0 - $share) / $group_count}]

set clock_net [[$block findBTerm clk] getNet]
set total_area 0.0
set total_cells 0
for {set group 0} {$group < $group_count} {incr group} {
  lassign [lindex $centers $group] center_x center_y

  # Use SLVT gates beside the miss-status logic, for the respin's loop change
  set vt R
  if { $center_x >= $miss_x_low && $center_x <= $miss_x_high && $center_y >= $miss_y_low && $center_y <= $miss_y_high } {
    set vt SL
  }

  set block_width [expr {round(6.0 * $micron / $site_width) * $site_width}]
  set ::block_left [expr {$center_x - $block_width / 2}]
  set ::block_left [expr {$::block_left - $::block_left % $site_width}]
  set ::block_right [expr {$::block_left + $block_width}]
  set ::cursor_x $::block_left
  set ::cursor_y [expr {$center_y - 4 * $row_height}]
  set ::cursor_y [expr {$::cursor_y - ($::cursor_y - [$core yMin]) % $row_height}]

  # Add the scan flops, inputs tied low, on the clock net for the tree
  set area 0.0
  set flops {}
  for {set index 0} {$index < $flop_count} {incr index} {
    set tie [odb::dbInst_create $block [find_master TIELOx1_ASAP7_75t_$flop_vt] "spare_${group}_flop_tie_$index"]
    set tie_net [odb::dbNet_create $block "spare_${group}_flop_low_$index"]
    [$tie findITerm L] connect $tie_net
    set flop [odb::dbInst_create $block [find_master SDFHx1_ASAP7_75t_$flop_vt] "spare_${group}_flop_$index"]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect $clock_net
    place_in_group $tie
    place_in_group $flop
    $tie setDoNotTouch 1
    lappend flops $flop
    set area [expr {$area + ([[$tie getMaster] getWidth] + [[$flop getMaster] getWidth]) * $row_height / double($micron * $micron)}]
  }

  # Stitch the flops into the chain ahead of the nearest chain flop, as
  # an even number, so that the chain keeps its polarity
  set nearest ""
  set nearest_distance 0
  foreach entry $chain_flops {
    lassign $entry inst x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set next_si [$nearest findITerm SI]
  set chain_net [$next_si getNet]
  set enable_net [[$nearest findITerm SE] getNet]
  $next_si disconnect
  foreach flop $flops {
    [$flop findITerm SI] connect $chain_net
    [$flop findITerm SE] connect $enable_net
    set chain_net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    [$flop findITerm QN] connect $chain_net
  }
  $next_si connect $chain_net

  # Add gate sets until the group holds its share, each set on one tie cell
  set set_index 0
  while { $area < $group_area } {
    set tie [odb::dbInst_create $block [find_master TIELOx1_ASAP7_75t_$vt] "spare_${group}_tie_$set_index"]
    set tie_net [odb::dbNet_create $block "spare_${group}_low_$set_index"]
    [$tie findITerm L] connect $tie_net
    place_in_group $tie
    $tie setDoNotTouch 1
    set area [expr {$area + [[$tie getMaster] getWidth] * $row_height / double($micron * $micron)}]
    foreach {kind cell inputs} $gate_kinds {
      set gate [odb::dbInst_create $block [find_master ${cell}_ASAP7_75t_$vt] "spare_${group}_${kind}_$set_index"]
      foreach input $inputs {
        [$gate findITerm $input] connect $tie_net
      }
      place_in_group $gate
      $gate setDoNotTouch 1
      set area [expr {$area + [[$gate getMaster] getWidth] * $row_height / double($micron * $micron)}]
    }
    $tie_net setDoNotTouch 1
    incr set_index
  }
  set total_area [expr {$total_area + $area}]
  incr total_cells [expr {2 * $flop_count + 8 * $set_index}]
  utl::info FLW 41 [format "Spare group %d at (%.1f, %.1f) um: %s gates, %d flops before %s, %d gate sets, %.1f um2" \
    $group [expr {$center_x / double($micron)}] [expr {$center_y / double($micron)}] $vt $flop_count [$nearest getName] $set_index $area]
}

# Tie the new cells to the grid and legalize them
global_connect
detailed_placement
utl::info FLW 42 [format "Spares: %d groups, %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $group_count $total_cells $total_area [expr {100.0 * $total_area / ($cell_area + $total_area)}] [expr {$cell_area + $total_area}]]
