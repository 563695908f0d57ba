# Top spare cell groups

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 70 "no cell $name"
  }
  return $master
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sum the standard cell area, taps left out, and note the fixed cells that
# a group must keep clear of
set cell_area 0.0
set obstacles [dict create]
set module_x [dict create]
set module_y [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst isFixed] } {
    dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
    continue
  }
  if { [$master getType] != "CORE" } {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  set module [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
  if { $module in {u_coalescer u_ahb} } {
    lassign [center_of $inst] x y
    dict lappend module_x $module $x
    dict lappend module_y $module $y
  }
}

# Take the coalescer and the register file as the middle 80% of their
# cells in x and y. Groups within a reach of them get SLVT gates, for the
# respin's control bit.
proc middle_span { values } {
  set sorted [lsort -integer $values]
  set count [llength $sorted]
  return [list [lindex $sorted [expr {$count / 10}]] [lindex $sorted [expr {$count * 9 / 10}]]]
}
set fast_boxes {}
foreach module {u_coalescer u_ahb} {
  if { ![dict exists $module_x $module] } {
    utl::error FLW 71 "no cells of $module"
  }
  lassign [middle_span [dict get $module_x $module]] x_low x_high
  lassign [middle_span [dict get $module_y $module]] y_low y_high
  lappend fast_boxes [list $x_low $y_low $x_high $y_high]
}

# Regions of the floorplan. A point in none of them is in the spine.
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc region_of { x y } {
  foreach region $::spare_regions {
    lassign $region name x_low y_low x_high y_high
    if { $x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high } {
      return $name
    }
  }
  return spine
}
set ::spare_regions $regions

# Sample every row each micron. A group must come within reach of each
# point. The reach leaves 3 um for the sampling and the cells' own size.
set reach [expr {27.0 * $micron}]
set step $micron
set points {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    lappend points [list $x $y]
  }
}
set points [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique $points]]]

# Rows by height, for placing the groups
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}

# Place a cell in the first free, site-aligned spot of a row inside the
# window, clear of fixed cells and earlier spares
proc fits { row_y x width } {
  if { ![dict exists $::spare_obstacles $row_y] } {
    return 1
  }
  foreach span [dict get $::spare_obstacles $row_y] {
    lassign $span low high
    if { $x < $high && $low < $x + $width } {
      return 0
    }
  }
  return 1
}
proc place_in_row { inst row left right region } {
  set box [$row getBBox]
  set width [[$inst getMaster] getWidth]
  set origin [$box xMin]
  set low [expr {max($left, $origin)}]
  set x [expr {$origin + int(ceil(double($low - $origin) / $::spare_site_width)) * $::spare_site_width}]
  set high [expr {min($right, [$box xMax])}]
  while { $x + $width <= $high } {
    if { [fits [$box yMin] $x $width] && [region_of $x [$box yMin]] == $region
         && [region_of [expr {$x + $width - 1}] [expr {[$box yMax] - 1}]] == $region } {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      dict lappend ::spare_obstacles [$box yMin] [list $x [expr {$x + $width}]]
      return 1
    }
    incr x $::spare_site_width
  }
  return 0
}
set ::spare_obstacles $obstacles
set ::spare_site_width $site_width

# Place a group's cells in the rows nearest its center, as wide as the
# window allows, widening the window where fixed cells leave no room
proc place_group { cells center_x center_y region } {
  set candidates {}
  dict for {row_y rows} $::spare_rows_by_y {
    if { abs($row_y - $center_y) <= 40 * $::spare_row_height } {
      foreach row $rows {
        lappend candidates [list [expr {abs($row_y - $center_y)}] $row]
      }
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  foreach half_width [list [expr {3 * $::spare_micron}] [expr {6 * $::spare_micron}] [expr {12 * $::spare_micron}]] {
    set left [expr {$center_x - $half_width}]
    set right [expr {$center_x + $half_width}]
    set pending $cells
    foreach candidate $candidates {
      set row [lindex $candidate 1]
      while { [llength $pending] > 0 && [place_in_row [lindex $pending 0] $row $left $right $region] } {
        set pending [lrange $pending 1 end]
      }
      if { [llength $pending] == 0 } {
        return
      }
    }
  }
  utl::error FLW 72 "no room for a spare group in $region at ([expr {$center_x / $::spare_micron}], [expr {$center_y / $::spare_micron}]) um"
}
set ::spare_rows_by_y $rows_by_y
set ::spare_row_height $row_height
set ::spare_micron $micron

# Flops take the threshold that most of the design's scan flops have
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if { [regexp {^SDFH.*_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt] } {
    dict incr vt_count $vt
  }
}
set flop_vt R
dict for {vt count} $vt_count {
  if { $count > [dict get $vt_count $flop_vt] } {
    set flop_vt $vt
  }
}

# Choose the group centers: take the first point out of reach, aim most of
# a reach beyond it along the rows' order, and settle on the nearest
# sampled point of the same region
set centers {}
set uncovered $points
while { [llength $uncovered] > 0 } {
  lassign [lindex $uncovered 0] first_x first_y
  set region [region_of $first_x $first_y]
  set sum_x 0
  set count 0
  foreach point $uncovered {
    lassign $point x y
    if { $y - $first_y > $reach } {
      break
    }
    if { hypot($x - $first_x, $y - $first_y) <= $reach && [region_of $x $y] == $region } {
      incr sum_x $x
      incr count
    }
  }
  set aim_x [expr {$sum_x / $count}]
  set aim_y [expr {$first_y + 0.7 * $reach}]
  set best ""
  set best_distance 0
  foreach point $points {
    lassign $point x y
    if { abs($y - $aim_y) > $reach } {
      continue
    }
    set distance [expr {hypot($x - $aim_x, $y - $aim_y)}]
    if { ($best == "" || $distance < $best_distance) && hypot($x - $first_x, $y - $first_y) <= 0.8 * $reach
         && [region_of $x $y] == $region } {
      set best $point
      set best_distance $distance
    }
  }
  if { $best == "" } {
    set best [list $first_x $first_y]
  }
  lassign $best center_x center_y
  lappend centers [list $center_x $center_y $region]

  set still {}
  foreach point $uncovered {
    lassign $point x y
    if { hypot($x - $center_x, $y - $center_y) > $reach } {
      lappend still $point
    }
  }
  set uncovered $still
}
set group_count [llength $centers]

# Size the groups. Each holds its flops and one gate set, and the groups
# in the spine take the rest of the share, because the spine has free rows
# and the regions then keep their placement. Repair adds cells after this
# step, so the share asked for here stays above the 3% that the finished
# layout needs.
set share $::env(TOP_SPARE_SHARE)
set flop_count $::env(TOP_SPARE_FLOPS)
set spare_target [expr {$cell_area * $share / (1.0 - $share)}]
set gate_kinds {
  nand2 NAND2x1 {A B}
  nor2 NOR2x1 {A B}
  inv INVx1 {A}
  aoi22 AOI22x1 {A1 A2 B1 B2}
  oai22 OAI22x1 {A1 A2 B1 B2}
  xor2 XOR2x1 {A B}
  buf BUFx2 {A}
}
proc width_area { names } {
  set area 0.0
  foreach name $names {
    set master [find_master $name]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::spare_micron * $::spare_micron)}]
  }
  return $area
}
set flop_area [expr {$flop_count * [width_area [list SDFHx1_ASAP7_75t_$flop_vt TIELOx1_ASAP7_75t_$flop_vt]]}]
set gate_names {TIELOx1_ASAP7_75t_R}
foreach {kind cell inputs} $gate_kinds {
  lappend gate_names ${cell}_ASAP7_75t_R
}
set set_area [width_area $gate_names]
set spine_groups 0
foreach center $centers {
  if { [lindex $center 2] == "spine" } {
    incr spine_groups
  }
}
if { $spine_groups == 0 } {
  utl::error FLW 75 "no spare group in the spine"
}
set spine_area [expr {($spare_target - ($group_count - $spine_groups) * ($flop_area + $set_area)) / $spine_groups}]

set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set total_area 0.0
set total_cells 0
set slvt_groups 0
for {set group 0} {$group < $group_count} {incr group} {
  lassign [lindex $centers $group] center_x center_y region

  set vt R
  foreach box $fast_boxes {
    lassign $box x_low y_low x_high y_high
    set dx [expr {max(0, max($x_low - $center_x, $center_x - $x_high))}]
    set dy [expr {max(0, max($y_low - $center_y, $center_y - $y_high))}]
    if { hypot($dx, $dy) <= $reach } {
      set vt SL
    }
  }
  if { $vt == "SL" } {
    incr slvt_groups
  }
  # Groups beside the coalescer and the registers hold more gate sets,
  # because the respin's change draws its gates from them
  set sets 1
  if { $vt == "SL" } {
    set sets $::env(TOP_SPARE_NEAR_SETS)
  }
  if { $region == "spine" } {
    set sets [expr {max($sets, int(ceil(($spine_area - $flop_area) / $set_area)))}]
  }

  # Add the scan flops, inputs tied low, on the clock net for the tree.
  # The scan stitch puts them on a chain.
  set cells {}
  for {set index 0} {$index < $flop_count} {incr index} {
    set tie [odb::dbInst_create $block [find_master TIELOx1_ASAP7_75t_$flop_vt] "spare_${group}_flop_tie_$index"]
    set tie_net [odb::dbNet_create $block "spare_${group}_flop_low_$index"]
    [$tie findITerm L] connect $tie_net
    set flop [odb::dbInst_create $block [find_master SDFHx1_ASAP7_75t_$flop_vt] "spare_${group}_flop_$index"]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    $tie setDoNotTouch 1
    lappend cells $flop $tie
  }

  # Add the gate sets, each on one tie cell
  for {set index 0} {$index < $sets} {incr index} {
    set tie [odb::dbInst_create $block [find_master TIELOx1_ASAP7_75t_$vt] "spare_${group}_tie_$index"]
    set tie_net [odb::dbNet_create $block "spare_${group}_low_$index"]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    lappend cells $tie
    foreach {kind cell inputs} $gate_kinds {
      set gate [odb::dbInst_create $block [find_master ${cell}_ASAP7_75t_$vt] "spare_${group}_${kind}_$index"]
      foreach input $inputs {
        [$gate findITerm $input] connect $tie_net
      }
      $gate setDoNotTouch 1
      lappend cells $gate
    }
    $tie_net setDoNotTouch 1
  }

  # Place the group for good inside its region, and fence it there
  place_group $cells $center_x $center_y $region
  if { $region != "spine" } {
    set fence [$block findGroup $region]
    foreach inst $cells {
      $fence addInst $inst
    }
  }
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [width_area [list [[$inst getMaster] getName]]]}]
  }

  set total_area [expr {$total_area + $area}]
  incr total_cells [llength $cells]
  utl::info FLW 73 [format "Spare group %d in %s at (%.1f, %.1f) um: %s gates, %d flops, %d gate sets, %.1f um2" \
    $group $region [expr {$center_x / double($micron)}] [expr {$center_y / double($micron)}] $vt $flop_count $sets $area]
}

# Tie the new cells to the grid
global_connect
utl::info FLW 74 [format "Spares: %d groups (%d with SLVT gates), %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $group_count $slvt_groups $total_cells $total_area [expr {100.0 * $total_area / ($cell_area + $total_area)}] [expr {$cell_area + $total_area}]]
