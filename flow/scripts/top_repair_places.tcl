# Top repair cells beside their pins

# The repair after the tree put buffers on the nets of the partitions' pins
# in the spine, on the far side of an east copy from its pin, and the router
# then crossed the partition on M6 and left shorts (run top-32). Each cell
# that the repair added and that stands more than TOP_REPAIR_MOVE um from the
# middle of the pins it connects moves to that middle, unless a partition or
# a macro stands there. It then joins the region of its new place. A buffer
# that the repair took over for other nets counts as new: one kept its place
# in the west strip and drove a partition's reset 54 um away (run top-40).
# Port buffers stay beside their ports, and the reset stages' link
# buffers beside their stages.
set block [ord::get_db_block]
set limit [ord::microns_to_dbu $::env(TOP_REPAIR_MOVE)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc box_middle { box } {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isBlock] || [string match port_buffer* $name] || [string match reset_link_buffer* $name] } {
    continue
  }
  if { [dict exists $::top_repair_before $name] && ([dict get $::top_repair_before $name] == [top_cell_nets $inst]
       || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]) } {
    continue
  }

  # Middle of the other pins on the cell's signal nets
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] != $inst } {
        lappend points [box_middle [$other getBBox]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend points [box_middle [$bterm getBBox]]
    }
  }
  if { [llength $points] == 0 } {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  lassign [$inst getLocation] now_x now_y
  if { abs($x - $now_x) + abs($y - $now_y) <= $limit } {
    continue
  }

  # Leave a cell whose pins meet over a partition or macro
  set covered 0
  foreach box $macro_boxes {
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      set covered 1
      break
    }
  }
  if { $covered } {
    continue
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $y % $row_height}]
  incr moved
}
utl::info FLW 96 "Repair cells moved to the middle of their pins: $moved"
