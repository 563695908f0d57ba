# Bank clock buffers near their straps

# A row that ends in a macro's halo gets its supply from the M5 straps
# that cross it on one side only, over rails 18 nm wide. A leaf buffer of
# the tree 3.4 um from the last strap dropped 0.46% there at sign-off (run
# bank-31), where the partition's share is 0.4%. Each clock buffer that
# stands more than BANK_RAIL_END_REACH um from the nearest VDD strap on its
# row moves toward that strap, and the ECO legalizes and reroutes it.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(BANK_RAIL_END_REACH)]

set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    set layer [$box getTechLayer]
    if { $layer != "NULL" && [$layer getName] == "M5" } {
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}

set moved 0
foreach inst [$block getInsts] {
  set driver [$inst findITerm Y]
  if { $driver == "NULL" || [$driver getNet] == "NULL" || [[$driver getNet] getSigType] != "CLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the row segment that holds the cell, and the straps over it
  set segment ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { $center >= [$row_box xMin] && $center <= [$row_box xMax] && $y >= [$row_box yMin] && $y <= [$row_box yMax] } {
      set segment $row_box
      break
    }
  }
  if { $segment == "" } {
    continue
  }
  set nearest ""
  foreach strap $straps {
    lassign $strap x low high
    if { $x < [$segment xMin] || $x > [$segment xMax] || $y < $low || $y > $high } {
      continue
    }
    if { $nearest == "" || abs($x - $center) < abs($nearest - $center) } {
      set nearest $x
    }
  }
  if { $nearest == "" || abs($nearest - $center) <= $reach } {
    continue
  }
  set target [expr {$center > $nearest ? $nearest + $reach : $nearest - $reach}]
  set width [expr {[$box xMax] - [$box xMin]}]
  lassign [$inst getLocation] x_now y_now
  $inst setLocation [expr {$target - $width / 2}] $y_now
  utl::info FLW 99 "[$inst getName] moves [format %.2f [expr {($target - $center) / 1000.0}]] um toward the strap at [format %.2f [expr {$nearest / 1000.0}]] um."
  incr moved
}
utl::info FLW 100 "Clock buffers moved toward their straps: $moved"
