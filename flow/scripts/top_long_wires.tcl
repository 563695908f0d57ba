# Top wires across the partitions

source [file join [file dirname [info script]] top_wire_rc.tcl]

# A wire over a partition can hold no repeater, because the partition has
# every row under it. Only such a wire reaches further up the die than a
# partition's width. A net of a few pins, or one whose loads stand at one
# tap of the spine, gets a strong buffer beside its driver, and the wire
# beyond it is left to the router, on M7 over the partition. A net with
# loads along the die, such as the resets and scan_en, gets a trunk of
# strong buffers up the spine and one root buffer for the loads of each
# region at each tap.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_cell BUFx12f_ASAP7_75t_R
set buffer_master [$db findMaster $buffer_cell]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set crossing 300.0
set repeat_length 200.0
set few_pins 6

proc pin_place { object } {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_place { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    return [pin_place $iterm]
  }
  if { ![$inst isPlaced] } {
    return ""
  }
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc new_buffer { block master name place } {
  lassign $place x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Find the spine and the tap heights: the south region's top, the middle of
# the near partitions, the middle channel, the middle of the far ones and
# the north region
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set west_edge 0.0
set east_edge [ord::dbu_to_microns [$die xMax]]
set near_low 1e9
set near_high 0.0
set far_low 1e9
set far_high 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "l2c_bank" } {
    continue
  }
  set box [$inst getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  if { $x1 < [ord::dbu_to_microns [$die xMax]] / 2 } {
    set west_edge [expr {max($west_edge, $x2)}]
  } else {
    set east_edge [expr {min($east_edge, $x1)}]
  }
  if { $y1 < $near_low } {
    set far_low $near_low
    set far_high $near_high
    set near_low $y1
    set near_high $y2
  } elseif { $y1 > $near_low } {
    set far_low $y1
    set far_high $y2
  }
}
set spine_x [expr {($west_edge + $east_edge) / 2}]
set taps [list \
  [expr {$near_low - 2.0}] \
  [expr {($near_low + $near_high) / 2}] \
  [expr {($near_high + $far_low) / 2}] \
  [expr {($far_low + $far_high) / 2}] \
  [expr {($far_high + $die_top) / 2}]]

# Tap of a load: its region's own tap, the end of an outer strip that is
# fewer legs from the driver's tap (else the nearer end), or else the
# nearest one
proc tap_of { place group taps { driver_tap 0 } } {
  lassign $place x y
  set name [expr {$group == "NULL" ? "" : [$group getName]}]
  switch -glob -- $name {
    south_region { return 0 }
    middle_channel { return 2 }
    north_region { return 4 }
    array_strip_* {
      set ends [expr {$y < [lindex $taps 2] ? {0 2} : {2 4}}]
      lassign $ends low high
      if { abs($low - $driver_tap) != abs($high - $driver_tap) } {
        return [expr {abs($low - $driver_tap) < abs($high - $driver_tap) ? $low : $high}]
      }
      return [expr {$y < [lindex $taps [expr {$low + 1}]] ? $low : $high}]
    }
  }
  set best 0
  for { set k 1 } { $k < [llength $taps] } { incr k } {
    if { abs($y - [lindex $taps $k]) < abs($y - [lindex $taps $best]) } {
      set best $k
    }
  }
  return $best
}

# Collect the nets that reach over a partition, with their drivers' places
# and their loads
proc reaching_nets { block crossing few_pins taps } {
  set short_nets {}
  set wide_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" || [$net isSpecial] || [$net getName] == "clk" } {
      continue
    }
    set low 1e12
    set high -1e12
    set driver ""
    set driver_group "NULL"
    set loads {}
    set clock_loads 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
        incr clock_loads
      }
      set place [iterm_place $iterm]
      if { $place == "" } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        set driver $place
        set driver_group [[$iterm getInst] getGroup]
      } else {
        lappend loads [list $iterm $place]
      }
      set low [expr {min($low, [lindex $place 1])}]
      set high [expr {max($high, [lindex $place 1])}]
    }
    foreach bterm [$net getBTerms] {
      set place [pin_place $bterm]
      if { [$bterm getIoType] == "INPUT" } {
        set driver $place
      }
      set low [expr {min($low, [lindex $place 1])}]
      set high [expr {max($high, [lindex $place 1])}]
    }
    # A clock gate's output belongs to the tree, which copies the gate
    # beside its registers. Buffered here, the gate of one array port's
    # 232 registers had no registers left to copy for, and its buffer drove
    # them all at 234 ps of clock slew (run top-39).
    if { $driver == "" || $high - $low < $crossing || $clock_loads > 0 } {
      continue
    }
    set load_taps {}
    set free_loads 0
    foreach load $loads {
      set inst [[lindex $load 0] getInst]
      lappend load_taps [tap_of [lindex $load 1] [$inst getGroup] $taps]
      if { [$inst getGroup] == "NULL" && [[$inst getMaster] getType] == "CORE"
           && ![[$inst getMaster] isSequential] } {
        incr free_loads
      }
    }
    set load_taps [lsort -unique $load_taps]

    # A net without free logic whose loads all stand two or more taps from
    # its driver runs up the spine on a trunk too. Left to the router as one
    # wire, the scan enable of the far partitions took 370 ps across 600 um
    # in run top-24.
    set distant [expr {$free_loads == 0 && [llength $load_taps] == 1
                       && abs([lindex $load_taps 0] - [tap_of $driver NULL $taps]) >= 2}]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if { !$distant && ($pins <= $few_pins || [llength $load_taps] <= 1) } {
      lappend short_nets [list $net $driver $loads]
    } else {
      lappend wide_nets [list $net $driver $loads $driver_group]
    }
  }
  return [list $short_nets $wide_nets]
}

# Draw the free logic on a wide net to its driver, and on a net of a few
# dozen pins the logic of the driver's region too, so that a chain of such
# nets, as from rst_n to the output registers, stays at its source and only
# the last net of the chain runs up the trunk
for { set pass 0 } { $pass < 4 } { incr pass } {
  lassign [reaching_nets $block $crossing $few_pins $taps] short_nets wide_nets
  set moved 0
  foreach entry $wide_nets {
    lassign $entry net driver loads driver_group
    set few_loads [expr {[llength $loads] <= 24}]
    lassign $driver x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    foreach load $loads {
      set inst [[lindex $load 0] getInst]
      set master [$inst getMaster]
      set group [$inst getGroup]
      if { ($group == "NULL" || ($few_loads && $group == $driver_group)) && [$master getType] == "CORE"
           && ![$master isSequential] && [$inst getLocation] != [list $x $y] } {
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  if { $moved == 0 } {
    break
  }
}
lassign [reaching_nets $block $crossing $few_pins $taps] short_nets wide_nets

# Give the loads of a short net that stand in an outer strip a buffer of
# their own at the strip's end nearest the driver, so that their wire runs
# along the strip. Left on the net, they drew a branch across the
# partition beside the strip on M6, where the partition leaves no track.
set strip_buffers 0
foreach entry $short_nets {
  lassign $entry net driver loads
  set strips [dict create]
  foreach load $loads {
    set group [[[lindex $load 0] getInst] getGroup]
    if { $group != "NULL" && [string match array_strip_* [$group getName]] } {
      dict lappend strips [$group getName] [lindex $load 0]
    }
  }
  if { [dict size $strips] == 0 || [llength [dict get $strips [lindex [dict keys $strips] 0]]] == [llength $loads] } {
    continue
  }
  dict for {strip iterms} $strips {
    foreach region [$block getRegions] {
      if { [$region getName] == $strip } {
        set box [lindex [$region getBoundaries] 0]
        set strip_group [lindex [$region getGroups] 0]
      }
    }
    set driver_y [ord::microns_to_dbu [lindex $driver 1]]
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    set y [expr {min(max($driver_y, [$box yMin] + $row), [$box yMax] - 2 * $row)}]
    set y [expr {$y - $y % $row}]
    set x [expr {([$box xMin] + [$box xMax] - [$buffer_master getWidth]) / 2}]
    set name "strip_buf_$strip_buffers"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set strip_net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $strip_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $strip_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $strip_group addInst $buffer
    incr strip_buffers
  }
}
puts "Strip loads on their own buffer: $strip_buffers"
lassign [reaching_nets $block $crossing $few_pins $taps] short_nets wide_nets

# Buffer the short nets in their drivers' regions, below or above the
# middle of their loads, so that the wires rise onto M7 spread across the
# die instead of at the crossbar. Loads that stand more than a partition's
# half height from the driver get a repeater in the spine, half way to
# them. With one buffer, the resets of the north region and of the far
# partitions' reset stages reached 0.47 ns of slew over 400 um, and the
# scan enable of the near partitions 0.38 ns (runs top-35 and top-36).
set repeaters 0
foreach entry $short_nets {
  lassign $entry net driver loads
  set x 0.0
  set far {}
  set far_y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1 0]}]
    if { abs([lindex $load 1 1] - [lindex $driver 1]) > $repeat_length } {
      lappend far [lindex $load 0]
      set far_y [expr {$far_y + [lindex $load 1 1]}]
    }
  }
  set x [expr {[llength $loads] > 0 ? $x / [llength $loads] : [lindex $driver 0]}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
    -location [list $x [lindex $driver 1]] -buffer_name cross_buf -net_name cross_net]
  set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  if { [llength $far] > 0 } {
    set name "cross_repeater_$repeaters"
    set repeater [odb::dbInst_create $block $buffer_master $name]
    set repeated [odb::dbNet_create $block "${name}_net"]
    [$repeater findITerm A] connect [$block findNet [get_full_name $output]]
    [$repeater findITerm Y] connect $repeated
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $repeated
    }
    set y [expr {([lindex $driver 1] + $far_y / [llength $far]) / 2}]
    $repeater setLocation [ord::microns_to_dbu $spine_x] [ord::microns_to_dbu $y]
    $repeater setPlacementStatus PLACED
    set_dont_touch [get_nets ${name}_net]
    incr repeaters
  }
  set_dont_touch $output
}
puts "Crossing wires: [llength $short_nets] buffered with $buffer_cell, $repeaters with a repeater"

# Build a trunk for each wide net
set trunk_index 0
foreach entry $wide_nets {
  lassign $entry net driver loads driver_group

  # Sort the loads into roots by tap and region. Free logic beside the
  # driver stays on the driver's own net, because it leads on to the next
  # net of a chain.
  set roots [dict create]
  set driver_tap [tap_of $driver NULL $taps]
  set low_tap $driver_tap
  set high_tap $driver_tap
  foreach load $loads {
    lassign $load iterm place
    set inst [$iterm getInst]
    set group [$inst getGroup]
    set tap [tap_of $place $group $taps $driver_tap]
    if { $group == "NULL" && $tap == $driver_tap && ![[$inst getMaster] isBlock] } {
      continue
    }
    set low_tap [expr {min($low_tap, $tap)}]
    set high_tap [expr {max($high_tap, $tap)}]
    dict lappend roots [list $tap $group] $load
    $iterm disconnect
  }

  # Run the trunk along the spine from the driver's tap, one buffer at each
  # tap, up and down as far as the loads reach. Beside the partitions the
  # trunks' buffers are spread over 22 um of the spine below the fences of
  # the partitions' reset stages, which fill the spine's width from 10 um
  # below the middle of a partition to 10 um above it. Set inside a fence,
  # a trunk's buffer was legalized 100 um south, and left 320 um of wire to
  # the middle channel at 0.35 ns of slew (runs top-37 and top-39). Repair
  # leaves them alone.
  set tap_nets [dict create]
  foreach direction {1 -1} last [list $high_tap $low_tap] {
    set feed $net
    if { $direction < 0 } {
      set feed [dict get $tap_nets $driver_tap]
    }
    set tap [expr {$direction > 0 ? $driver_tap : $driver_tap - 1}]
    while { ($direction > 0 && $tap <= $last) || ($direction < 0 && $tap >= $last) } {
      set tap_y [lindex $taps $tap]
      if { $tap % 2 == 1 } {
        set tap_y [expr {$tap_y - 14.0 - ($trunk_index % 21) * 1.08}]
      }
      set repeater [new_buffer $block $trunk_master trunk_${trunk_index}_$tap \
        [list $spine_x $tap_y]]
      [$repeater findITerm A] connect $feed
      set feed [odb::dbNet_create $block trunk_net_${trunk_index}_$tap]
      [$repeater findITerm Y] connect $feed
      $repeater setDoNotTouch 1
      dict set tap_nets $tap $feed
      incr tap $direction
    }
  }

  # Hang a root buffer for each region at its tap, placed among its loads.
  # Loads within 15 um of the driver stay on the driver's net, which saves
  # the chains of the output reset a buffer at each step.
  set root_index 0
  dict for {key members} $roots {
    lassign $key tap group
    if { $tap == $driver_tap } {
      set far_members {}
      foreach load $members {
        lassign [lindex $load 1] x y
        if { abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) <= 15.0 } {
          [lindex $load 0] connect $net
        } else {
          lappend far_members $load
        }
      }
      set members $far_members
      if { [llength $members] == 0 } {
        continue
      }
    }
    set x 0.0
    set y 0.0
    foreach load $members {
      set x [expr {$x + [lindex $load 1 0]}]
      set y [expr {$y + [lindex $load 1 1]}]
    }
    set count [llength $members]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]

    # An outer strip is reached only from its ends, so its root stands at
    # the end nearer the tap
    if { $group != "NULL" && [string match array_strip_* [$group getName]] } {
      set box [lindex [[$group getRegion] getBoundaries] 0]
      set strip_low [expr {[ord::dbu_to_microns [$box yMin]] + 1.0}]
      set strip_high [expr {[ord::dbu_to_microns [$box yMax]] - 1.0}]
      set tap_y [lindex $taps $tap]
      set y [expr {abs($tap_y - $strip_low) < abs($tap_y - $strip_high) ? $strip_low : $strip_high}]
    }
    set root [new_buffer $block $buffer_master trunk_${trunk_index}_root$root_index [list $x $y]]
    if { $group != "NULL" } {
      $group addInst $root
    }
    [$root findITerm A] connect [dict get $tap_nets $tap]
    set branch [odb::dbNet_create $block trunk_net_${trunk_index}_root$root_index]
    [$root findITerm Y] connect $branch
    foreach load $members {
      [lindex $load 0] connect $branch
    }
    incr root_index
  }
  set_dont_touch [get_nets [$net getName]]
  dict for {tap tap_net} $tap_nets {
    set_dont_touch [get_nets [$tap_net getName]]
  }
  puts "Trunk $trunk_index: [$net getName], [llength $loads] loads, taps $low_tap to $high_tap from $driver_tap, $root_index roots"
  incr trunk_index
}
global_connect
