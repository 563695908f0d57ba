# Bank feedthrough repeaters

# Share the layout figures with the procs below, since the flow sources
# this script inside a proc of its own
global row_height site_width cell_width row_count busy row_orient

set db [ord::get_db]
set block [ord::get_db_block]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set master [$db findMaster $::env(BANK_FEEDTHROUGH_CELL)]
set port_master [$db findMaster $::env(BANK_FEEDTHROUGH_PORT_CELL)]
if { $master == "NULL" || $port_master == "NULL" } {
  utl::error FLW 70 "no cell $::env(BANK_FEEDTHROUGH_CELL) or $::env(BANK_FEEDTHROUGH_PORT_CELL)"
}
set cell_width [ord::dbu_to_microns [$master getWidth]]

proc pin_x { bterm } {
  set box [$bterm getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Mark what fixed cells take, and the gaps between the row segments (the
# macros and their keep-outs). Placed cells are left out, because
# legalization moves them off the repeaters.
set row_count [expr {int(round([ord::dbu_to_microns [$core dy]] / $row_height))}]
set busy [dict create]
proc mark_busy { x1 y1 x2 y2 } {
  set first [expr {max(0, int(floor($y1 / $::row_height + 1e-6)))}]
  set last [expr {min($::row_count - 1, int(ceil($y2 / $::row_height - 1e-6)) - 1)}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend ::busy $row [list $x1 $x2]
  }
}
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [expr {int(round([ord::dbu_to_microns [$box yMin]] / $row_height))}] \
    [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
for {set row 0} {$row < $row_count} {incr row} {
  set x $core_left
  set spans [expr {[dict exists $segments $row] ? [lsort -real -index 0 [dict get $segments $row]] : {}}]
  foreach span $spans {
    if { [lindex $span 0] > $x } {
      dict lappend busy $row [list $x [lindex $span 0]]
    }
    set x [expr {max($x, [lindex $span 1])}]
  }
  if { $x < $core_right } {
    dict lappend busy $row [list $x $core_right]
  }
}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if { $status != "FIRM" && $status != "LOCKED" } {
    continue
  }
  set box [$inst getBBox]
  mark_busy [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

# Find the free place in a row nearest to x, on the site grid, within
# reach of x, or -1
proc free_spot { row x x_low x_high { reach 1e9 } { width "" } } {
  if { $width == "" } {
    set width $::cell_width
  }
  set spans [expr {[dict exists $::busy $row] ? [dict get $::busy $row] : {}}]
  set start [expr {round(($x - $x_low) / $::site_width)}]
  set limit [expr {int(($x_high - $x_low - $width) / $::site_width)}]
  set steps [expr {min($limit, int($reach / $::site_width))}]
  for {set step 0} {$step <= $steps} {incr step} {
    foreach site_index [list [expr {$start - $step}] [expr {$start + $step}]] {
      if { $site_index < 0 || $site_index > $limit } {
        continue
      }
      set left [expr {$x_low + $site_index * $::site_width}]
      set right [expr {$left + $width}]
      set clear 1
      foreach span $spans {
        if { $left < [lindex $span 1] - 1e-6 && [lindex $span 0] < $right - 1e-6 } {
          set clear 0
          break
        }
      }
      if { $clear } {
        return $left
      }
    }
  }
  return -1
}

# Place one new cell, fixed, in the orientation of its row
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [expr {int(round([ord::dbu_to_microns [lindex [$row getOrigin] 1]] / $row_height))}] [$row getOrient]
}
proc place_fixed { inst x row } {
  set y [expr {$row * $::row_height}]
  $inst setOrient [dict get $::row_orient $row]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  mark_busy $x [expr {$y + 0.01}] [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}] [expr {$y + $::row_height - 0.01}]
}

# Collect each feedthrough: its input and output ports, the cells between
# them and the nets inside, which are replaced
proc feedthrough_path { block input_name output_name } {
  set input [$block findBTerm $input_name]
  set output [$block findBTerm $output_name]
  set net [$input getNet]

  # Give the output a net of its own where both ports share one, as they
  # do once the flow's buffer removal has taken out the synthesized buffer
  if { $net == [$output getNet] } {
    $output disconnect
    $output connect [odb::dbNet_create $block "[string map {\[ _ \] {}} $output_name]_port"]
    return [list $input $output {} {}]
  }
  set cells {}
  set inner {}
  while { $net != [$output getNet] } {
    set loads [$net getITerms]
    if { [llength $loads] != 1 || [llength $cells] > 8 } {
      utl::error FLW 71 "$input_name does not reach $output_name through a chain of buffers"
    }
    set inst [[lindex $loads 0] getInst]
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      utl::error FLW 72 "$input_name meets [$inst getName], which is no buffer"
    }
    if { [llength $cells] > 0 } {
      lappend inner $net
    }
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
  if { [llength $cells] > 0 } {
    lappend inner $net
  }
  return [list $input $output $cells [lrange $inner 0 end-1]]
}

set paths {}
foreach direction {north south} {
  set width [llength [get_ports ft_${direction}_in*]]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend paths [concat $direction [feedthrough_path $block "ft_${direction}_in\[$bit\]" "ft_${direction}_out\[$bit\]"]]
  }
}

# Find where each path's wire stands at each block: a share of the way
# from its south pin's x to its north pin's x, so that the jog from one
# pin column to the other is spread over the four runs
set south_x {}
set north_x {}
foreach path $paths {
  lassign $path direction input output
  set south [expr {$direction == "north" ? $input : $output}]
  set north [expr {$direction == "north" ? $output : $input}]
  lappend south_x [pin_x $south]
  lappend north_x [pin_x $north]
}

# Set the repeater blocks at their heights, each across the span of its
# paths. A block that would meet the clock, reset and scan pins moves
# below them, so that their wires reach the core. Each block grows a row at
# a time, north and south of its middle, until it holds every path, and
# gives its spots to the paths in order of x.
set west_low 1e9
set west_high -1e9
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if { [$bterm getSigType] == "SIGNAL" && [$box xMin] <= [[$block getDieArea] xMin] } {
    set west_low [expr {min($west_low, [ord::dbu_to_microns [$box yMin]])}]
    set west_high [expr {max($west_high, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set pin_clearance 3.0
set needed [llength $paths]
set blocks {}
foreach fraction $::env(BANK_FEEDTHROUGH_ROWS) share $::env(BANK_FEEDTHROUGH_SHARES) {
  set targets {}
  foreach low $south_x high $north_x {
    lappend targets [expr {$low + $share * ($high - $low)}]
  }
  set sorted [lsort -real $targets]
  set x_low [expr {floor(max([lindex $sorted 0] - 0.5, $core_left + 0.4) / $site_width) * $site_width}]
  set x_high [expr {min([lindex $sorted end] + 0.5 + $cell_width, $core_right - 0.4)}]

  set middle_row [expr {int(round($fraction * $die_top / $row_height))}]
  if { $x_low < 5.0 && $middle_row * $row_height > $west_low - $pin_clearance - 2.0
       && $middle_row * $row_height < $west_high + $pin_clearance } {
    set middle_row [expr {int(floor(($west_low - $pin_clearance - 2.0) / $row_height))}]
  }
  set spots {}
  set rows {}
  for {set step 0} {[llength $spots] < $needed} {incr step} {
    set row [expr {$middle_row + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
    if { $step > 60 } {
      utl::error FLW 73 "the block at [format %.1f [expr {$middle_row * $row_height}]] um holds [llength $spots] of $needed repeaters"
    }
    lappend rows $row
    set x $x_low
    while { [set x [free_spot $row $x $x $x_high]] >= 0 } {
      lappend spots [list $x $row]
      set x [expr {$x + $cell_width}]
    }
  }
  set spots [lrange [lsort -real -index 0 [lsort -integer -index 1 $spots]] 0 [expr {$needed - 1}]]
  set order {}
  set index 0
  foreach target $targets {
    lappend order [list $index $target]
    incr index
  }
  set order [lsort -real -index 1 $order]
  set assigned [dict create]
  foreach entry $order spot $spots {
    dict set assigned [lindex $entry 0] $spot
    lassign $spot x row
    mark_busy $x [expr {$row * $row_height + 0.01}] [expr {$x + $cell_width}] [expr {($row + 1) * $row_height - 0.01}]
  }
  lappend blocks $assigned
  set rows [lsort -integer $rows]
  utl::info FLW 74 [format "Repeater rows %.2f to %.2f um, x %.1f to %.1f um" \
    [expr {[lindex $rows 0] * $row_height}] [expr {([lindex $rows end] + 1) * $row_height}] $x_low $x_high]
}

# Remove the old cells of every path
foreach path $paths {
  lassign $path direction input output cells inner
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $inner {
    odb::dbNet_destroy $net
  }
}

# Build each path anew: a port buffer beside each pin and one repeater in
# each block, south to north for ft_north and north to south for ft_south
set port_low [expr {ceil(($core_left + 0.4) / $site_width) * $site_width}]
set longest 0.0
set longest_name ""
set kept {}
set path_index 0
foreach path $paths {
  lassign $path direction input output
  set bit [regsub {.*\[([0-9]+)\]} [$input getName] {\1}]
  set name ft_${direction}_$bit
  set stops {}
  set input_row [expr {$direction == "north" ? 0 : $row_count - 1}]
  set output_row [expr {$direction == "north" ? $row_count - 1 : 0}]
  set block_order [expr {$direction == "north" ? {0 1 2} : {2 1 0}}]

  # List the stops: a port buffer beside each pin and a repeater in each
  # block, in the order of the signal
  lappend stops [list ${name}_in [pin_x $input] $input_row]
  foreach block_index $block_order {
    lassign [dict get [lindex $blocks $block_index] $path_index] x row
    lappend stops [list ${name}_repeater$block_index $x $row fixed]
  }
  lappend stops [list ${name}_out [pin_x $output] $output_row]

  set net [$input getNet]
  set last_x [pin_x $input]
  set last_y [expr {$direction == "north" ? 0.0 : $die_top}]
  foreach stop $stops {
    lassign $stop inst_name x row fixed
    # Put a port buffer within 2 um of its pin's x, in the row nearest
    # the edge that has room
    if { $fixed == "" } {
      set inst [odb::dbInst_create $block $port_master $inst_name]
      set step [expr {$row == 0 ? 1 : -1}]
      while { [set spot [free_spot $row $x $port_low [expr {$core_right - 0.4}] 2.0 \
                 [ord::dbu_to_microns [$port_master getWidth]]]] < 0 } {
        incr row $step
      }
      set x $spot
    } else {
      set inst [odb::dbInst_create $block $master $inst_name]
    }
    place_fixed $inst $x $row
    [$inst findITerm A] connect $net
    lappend kept $inst $net
    set y [expr {($row + 0.5) * $row_height}]
    set length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    if { $length > $longest } {
      set longest $length
      set longest_name [$net getName]
    }
    set last_x $x
    set last_y $y
    if { [lindex $stops end] == $stop } {
      [$inst findITerm Y] connect [$output getNet]
      lappend kept [$output getNet]
    } else {
      set net [odb::dbNet_create $block ${inst_name}_net]
      [$inst findITerm Y] connect $net
    }
  }
  set length [expr {abs([pin_x $output] - $last_x) + abs($last_y - ($direction == "north" ? $die_top : 0.0))}]
  if { $length > $longest } {
    set longest $length
    set longest_name [[$output getNet] getName]
  }
  incr path_index
}
global_connect

# Keep every new cell and net from the repairs
foreach object $kept {
  $object setDoNotTouch 1
}
utl::info FLW 75 [format "Feedthroughs: %d paths, %d repeaters of %s, %d port buffers of %s, longest run %.1f um (%s)" \
  [llength $paths] [expr {3 * [llength $paths]}] [$master getName] [expr {2 * [llength $paths]}] [$port_master getName] \
  $longest $longest_name]
