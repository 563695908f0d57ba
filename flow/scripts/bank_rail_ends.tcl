# Bank clock buffers off the ends of rows

# A row that ends in a macro's halo gets its supply from the M5 straps
# that cross it, over rails 18 nm wide, and between its last strap and its
# end only from that strap. A leaf buffer of the tree 3.4 um past the last
# strap dropped 0.46% at sign-off (run bank-31), and an SRAM clock buffer
# 1.3 um past it 0.43% (run bank-34), where the partition's share is 0.4%.
# Each leaf clock buffer that stands past the last VSS or VDD strap of its
# row moves BANK_RAIL_END_INSET um back over it, where both sides feed it, and
# the ECO legalizes and reroutes it.
set block [ord::get_db_block]
set inset [ord::microns_to_dbu $::env(BANK_RAIL_END_INSET)]

set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getName] == "M5" } {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

# Leaf buffers only: moving a buffer higher in the tree shifted whole
# subtrees and cost 10 ps of setup
proc drives_sinks_only { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set master [[$iterm getInst] getMaster]
      if { ![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
        return 0
      }
    }
  }
  return 1
}

set moved 0
foreach inst [$block getInsts] {
  set driver [$inst findITerm Y]
  if { $driver == "NULL" || [$driver getNet] == "NULL" || [[$driver getNet] getSigType] != "CLOCK"
       || ![drives_sinks_only [$driver getNet]] } {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the row segment that holds the cell, and the straps over it
  set segment ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] && $y >= [$row_box yMin] && $y <= [$row_box yMax] } {
      set segment $row_box
      break
    }
  }
  if { $segment == "" } {
    continue
  }
  set lowest ""
  set highest ""
  foreach strap $straps {
    lassign $strap x1 x2 y1 y2
    if { $x1 < [$segment xMin] || $x2 > [$segment xMax] || $y < $y1 || $y > $y2 } {
      continue
    }
    if { $lowest == "" || $x1 < $lowest } {
      set lowest $x1
    }
    if { $highest == "" || $x2 > $highest } {
      set highest $x2
    }
  }
  if { $lowest == "" } {
    continue
  }

  # Move a cell that overlaps the span past the outermost strap on either side
  set width [expr {[$box xMax] - [$box xMin]}]
  lassign [$inst getLocation] x_now y_now
  if { [$box xMax] > $highest && [$segment xMax] > $highest } {
    set x [expr {$highest - $inset - $width}]
  } elseif { [$box xMin] < $lowest && [$segment xMin] < $lowest } {
    set x [expr {$lowest + $inset}]
  } else {
    continue
  }
  $inst setLocation $x $y_now
  utl::info FLW 99 "[$inst getName] moves [format %.2f [expr {($x - $x_now) / 1000.0}]] um to the inner side of its row's last strap."
  incr moved
}
utl::info FLW 100 "Clock buffers moved off the ends of their rows: $moved"
