# Top clock tree

# The trunk runs unbranched from the clock port up the spine to the branch
# point in the middle channel. From there a branch goes to each partition
# pin and to a tap in each of the top's regions, its buffers evenly along
# its wire, so that branches of one length keep one delay at every corner.
# Each tap drives one root for its registers and one for its clock gates,
# and top_clock_balance.tcl later adds the stages that meet the partitions'
# registers.
set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set trunk_master [$db findMaster $::env(TOP_TRUNK_BUFFER)]
set width [ord::dbu_to_microns [$trunk_master getWidth]]
set pitch $::env(TOP_TRUNK_PITCH)

proc clock_buffer { name master x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $output
}

proc move_sink { iterm net } {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Points at even steps along a path of corners, both ends included
proc points_along { corners count } {
  set legs {}
  set total 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $length]
    set total [expr {$total + $length}]
  }
  if { $count == 1 } {
    return [list [lindex $corners end]]
  }
  set points {}
  for {set step 0} {$step < $count} {incr step} {
    set distance [expr {$total * $step / ($count - 1)}]
    foreach leg $legs {
      lassign $leg from to length
      if { $distance <= $length + 1e-6 || $leg == [lindex $legs end] } {
        set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
        lappend points [list \
          [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share}] \
          [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share}]]
        break
      }
      set distance [expr {$distance - $length}]
    }
  }
  return $points
}

proc path_length { corners } {
  set total 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $total
}

# Find the partitions, the spine between the columns and the regions
set partitions {}
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set west_edge 0.0
set east_edge $die_width
set bottoms [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "l2c_bank" } {
    continue
  }
  lappend partitions $inst
  set box [$inst getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  if { $x1 < $die_width / 2 } {
    set west_edge [expr {max($west_edge, $x2)}]
  } else {
    set east_edge [expr {min($east_edge, $x1)}]
  }
  dict set bottoms [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
set near_low [lindex [lsort -real [dict keys $bottoms]] 0]
set near_high [dict get $bottoms $near_low]
set far_low [lindex [lsort -real [dict keys $bottoms]] end]
set spine_x [expr {($west_edge + $east_edge) / 2 - $width / 2}]
set branch_y [expr {($near_high + $far_low) / 2}]

# Split each clock gate's registers into compact groups of at most
# TOP_CLOCK_GATE_FLOPS, and give every group a copy of the gate at its
# middle. With one gate for 200 registers, the tree under the gate took
# 150 to 180 ps at the slow corner, on top of the gate itself. A group
# whose registers spread further than a span (width plus height, um) is
# split again, because an ICGx3 drove 12 registers spread over 119 um with
# a clock slew of 72 ps at TT in run top-37, against 60 ps. Three groups
# spread over 60 um there, and 52 over 30 um.
proc split_group { sinks size { span 0 } } {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set spread [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  set count [llength $sinks]
  if { $count <= $size && ($span == 0 || $count == 1 || $spread <= [ord::microns_to_dbu $span]) } {
    return [list $sinks]
  }
  set index [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {(int(ceil(double($count) / $size)) / 2) * $size}]
  if { $half == 0 } {
    set half [expr {$count / 2}]
  }
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_group [lrange $sorted $half end] $size $span]]
}
set gate_master [$db findMaster $::env(TOP_GATE_CELL)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_copies 0
set enable_master [$db findMaster $::env(TOP_GATE_ENABLE_BUFFER)]
set enable_buffers 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] || [string match *_copy_* [$gate getName]] } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set kept [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  $gate swapMaster $gate_master
  $gate setDoNotTouch $kept
  if { $gated == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set copy 0
  set twins {}
  foreach group [split_group $sinks $::env(TOP_CLOCK_GATE_FLOPS) $::env(TOP_CLOCK_GATE_SPAN)] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])) - [$gate_master getWidth] / 2}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    set y [expr {$y - $y % $row_height}]

    # The first group keeps the gate itself
    if { $copy == 0 } {
      set twin $gate
    } else {
      set twin [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$copy"]
      foreach pin {CLK ENA SE} {
        [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set twin_net [odb::dbNet_create $block "[$gated getName]_copy_$copy"]
      $twin_net setSigType CLOCK
      [$twin findITerm GCLK] connect $twin_net
      foreach sink $group {
        move_sink [lindex $sink 0] $twin_net
      }
      if { [$gate getGroup] != "NULL" } {
        [$gate getGroup] addInst $twin
      }
      incr gate_copies
    }
    set kept [$twin isDoNotTouch]
    $twin setDoNotTouch 0
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    $twin setDoNotTouch $kept
    lappend twins [list $twin $x $y]
    incr copy
  }

  # Drive the enable and scan enable of every few copies from a buffer
  # among them. Unbuffered, one enable reached up to 20 copies along
  # 170 um of a strip, and the copies' scan enables joined the local
  # scan-enable nets, which left 340 pins over the slew limit in run top-30.
  if { [llength $twins] > $::env(TOP_GATE_ENABLE_COPIES) } {
    foreach pin {ENA SE} {
      set shared [[$gate findITerm $pin] getNet]
      if { $shared == "NULL" } {
        continue
      }
      set cluster_index 0
      foreach cluster [split_group $twins $::env(TOP_GATE_ENABLE_COPIES)] {
        set name "[$gate getName]_${pin}_buffer_$cluster_index"
        set buffer [odb::dbInst_create $block $enable_master $name]
        set local [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm A] connect $shared
        [$buffer findITerm Y] connect $local
        foreach member $cluster {
          move_sink [[lindex $member 0] findITerm $pin] $local
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap member $cluster {lindex $member 1}]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap member $cluster {lindex $member 2}]] / double([llength $cluster]))}]
        $buffer setLocation $x [expr {$y - $y % $row_height}]
        $buffer setPlacementStatus PLACED
        if { [$gate getGroup] != "NULL" } {
          [$gate getGroup] addInst $buffer
        }
        incr cluster_index
        incr enable_buffers
      }
    }
  }
}
utl::info FLW 79 "Clock gates: $enable_buffers enable buffers for every $::env(TOP_GATE_ENABLE_COPIES) copies"
utl::info FLW 78 "Clock gates: $gate_copies copies for groups of at most $::env(TOP_CLOCK_GATE_FLOPS) registers"

# Collect the sinks by the region they stand in. A sink in no region, or
# in the middle channel, joins the middle tap.
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] == "l2c_bank" } {
    continue
  }
  set group [$inst getGroup]
  set tap middle
  if { $group != "NULL" && [$group getName] != "middle_channel" } {
    set tap [$group getName]
  }
  dict lappend sinks $tap $iterm
}

# Mean place of a tap's sinks
proc sink_centre { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Trunk up the spine to the branch point, with repeaters at most a pitch
# apart
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set trunk_path [list [list $port_x 0.0] [list $spine_x 1.0] [list $spine_x $branch_y]]
set trunk_stages [expr {int(ceil([path_length $trunk_path] / $pitch))}]
set trunk_net $clock_net
set stage 0
foreach point [lrange [points_along $trunk_path [expr {$trunk_stages + 1}]] 1 end] {
  incr stage
  set trunk_net [clock_buffer clock_trunk_$stage $trunk_master {*}$point $trunk_net]
}
set branch_net $trunk_net
utl::info FLW 76 [format "Clock trunk: %d stages over %.1f um to the branch point at %.1f %.1f" \
  $trunk_stages [path_length $trunk_path] $spine_x $branch_y]

# Branches: each a path from the branch point, its first buffer beside
# the branch point and its last at its end, with a buffer at least every
# pitch. Branch buffers are named after the trunk's last stage, so that
# they keep the trunk's routing layers.
set branches {}
foreach inst $partitions {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {$pin_x < $spine_x + $width ? $pin_x + 0.5 : $pin_x - 0.5 - $width}]
  lappend branches [list [$inst getName] [list [list $spine_x $branch_y] [list $spine_x $pin_y] [list $x $pin_y]] [list $pin]]
}
dict for {tap iterms} $sinks {
  lassign [sink_centre $iterms] x y
  switch -glob -- $tap {
    array_strip_* {
      set path [list [list $spine_x $branch_y] [list $x $branch_y] [list $x $y]]
    }
    middle {
      set path [list [list $spine_x $branch_y]]
    }
    default {
      set path [list [list $spine_x $branch_y] [list $spine_x $y]]
    }
  }
  lappend branches [list $tap $path $iterms]
}

# Match the wire of the partition and region branches to the longest of
# them: a shorter one runs on past its end along the spine and comes back.
# The strips' branches keep their own length, and the stages that stand
# for the partition's own tree are added to them later.
proc matched { path length } {
  set extra [expr {$length - [path_length $path]}]
  if { $extra <= 0 || [llength $path] < 2 } {
    return $path
  }
  lassign [lindex $path 0] x0 y0
  lassign [lindex $path 1] x1 y1
  set direction [expr {$y1 < $y0 ? -1 : 1}]
  return [linsert $path 1 [list $x1 [expr {$y1 + $direction * $extra / 2}]]]
}
set longest 0.0
foreach branch $branches {
  lassign $branch name path loads
  if { ![string match array_strip_* $name] } {
    set longest [expr {max($longest, [path_length $path])}]
  }
}
set matched_stages [expr {int(ceil($longest / $pitch)) + 1}]
set tap_nets {}
set index 0
foreach branch $branches {
  lassign $branch name path loads
  set is_pin [expr {[llength $loads] == 1 && [[[$loads getInst] getMaster] getName] == "l2c_bank"}]
  if { $name == "middle" } {
    set count 1
  } elseif { [string match array_strip_* $name] } {
    set count [expr {int(ceil([path_length $path] / $pitch)) + 1}]
  } else {
    set path [matched $path $longest]
    set count $matched_stages
  }
  set net $branch_net
  set points [points_along $path $count]
  for {set stage 1} {$stage < $count} {incr stage} {
    set net [clock_buffer clock_trunk_${trunk_stages}_${index}_$stage $trunk_master \
      {*}[lindex $points [expr {$stage - 1}]] $net]
  }
  if { $is_pin } {
    set net [clock_buffer clock_pin_$name $trunk_master {*}[lindex $points end] $net]
    set inst [$loads getInst]
    $inst setDoNotTouch 0
    $loads disconnect
    $loads connect $net
    $inst setDoNotTouch 1
  } else {
    set net [clock_buffer clock_tap_$name $trunk_master {*}[lindex $points end] $net]
    set registers {}
    set gates {}
    foreach iterm $loads {
      if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        lappend gates $iterm
      } else {
        lappend registers $iterm
      }
    }
    foreach kind {registers gates} {
      if { [llength [set $kind]] == 0 } {
        continue
      }
      set root [clock_buffer clock_root_${name}_$kind $trunk_master {*}[lindex $points end] $net]
      foreach iterm [set $kind] {
        move_sink $iterm $root
      }
      lappend tap_nets [$root getName]
    }
  }
  utl::info FLW 73 [format "Clock branch %d, %s: %d stages over %.1f um, %d sinks" \
    $index $name $count [path_length $path] [llength $loads]]
  incr index
}

# Keep the trunk on its layer, where the layout program can be told one
if { [info exists ::env(TOP_TRUNK_LAYERS_TCL)] } {
  source $::env(TOP_TRUNK_LAYERS_TCL)
}

# Clock the outer strips by hand: a strip is a few microns wide, and the
# tree builder could not reach the root of a clock gate's net there. Each
# strip root gets repeaters up and down the strip from its driver, and a
# leaf buffer for each run of registers or gates, at the run's middle.
proc strip_tree { block net master leaf_master run pitch } {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 1] $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set index [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_strip_*]]
  lassign [lmap v [$driver getLocation] {ord::dbu_to_microns $v}] x driver_y

  # Repeat the net along the strip, up and down from its driver
  set root [clock_buffer clock_strip_${index} $master $x $driver_y $net]
  set nodes [list [list $driver_y $root]]
  set low [ord::dbu_to_microns [lindex $loads 0 0]]
  set high [ord::dbu_to_microns [lindex $loads end 0]]
  foreach direction {1 -1} {
    set node $root
    set y $driver_y
    while { ($direction > 0 && $y + $pitch / 2 < $high) || ($direction < 0 && $y - $pitch / 2 > $low) } {
      set y [expr {$y + $direction * $pitch}]
      set node [clock_buffer clock_strip_${index}_[llength $nodes] $master $x $y $node]
      lappend nodes [list $y $node]
    }
  }

  # Drive each run of registers from a leaf buffer at its middle, fed by
  # the nearest repeater
  for {set first 0} {$first < [llength $loads]} {incr first $run} {
    set group [lrange $loads $first [expr {$first + $run - 1}]]
    set middle [lindex $group [expr {[llength $group] / 2}]]
    set place [lmap v [[[lindex $middle 1] getInst] getLocation] {ord::dbu_to_microns $v}]
    set feed [lindex [lsort -real -index 0 [lmap node $nodes {list [expr {abs([lindex $node 0] - [lindex $place 1])}] [lindex $node 1]}]] 0 1]
    set leaf [clock_buffer clock_strip_${index}_leaf_[expr {$first / $run}] $leaf_master {*}$place $feed]
    foreach load $group {
      move_sink [lindex $load 1] $leaf
    }
  }
}
set leaf_master [$db findMaster $::env(TOP_STRIP_LEAF_BUFFER)]
set strip_nets 0
foreach tap_name $tap_nets {
  if { [string match clock_root_array_strip_* $tap_name] } {
    strip_tree $block [$block findNet $tap_name] $trunk_master $leaf_master $::env(TOP_STRIP_LEAF_SINKS) $::env(TOP_STRIP_PITCH)
    incr strip_nets
  }
}
set tap_nets [lsearch -all -inline -not $tap_nets clock_root_array_strip_*]

# Build trees on the other taps. Each gate drives its own few registers
# without a tree.
set tree_nets $tap_nets
utl::info FLW 70 "Clock tree: [llength $partitions] partition pins, [llength $tap_nets] taps, [llength $tree_nets] nets for the tree builder, $strip_nets strip nets by hand"

# Open the regions to other cells while the tree is built. The tree
# builder puts its cells in no region, and with the regions closed it
# legalized them outside the boxes, far from their registers.
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
}

# Hold the hand-built tree where it stands while the tree builder runs,
# since it otherwise moves those buffers to places of its own, and let
# the flow legalize them after
set held {}
foreach inst [$block getInsts] {
  if { [regexp {^clock_(trunk_|pin_|tap_|root_|strip_)} [$inst getName]] } {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set_dont_use $::env(DONT_USE_CELLS)
set_cts_config -buf_list $::env(TOP_CLOCK_BUFFERS)
clock_tree_synthesis {*}$::env(TOP_TREE_ARGS) -clk_nets $tree_nets
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Move each of the tree builder's buffers to the middle of its loads,
# leaves first, so that it stands in its registers' region and joins it
# below. The builder left 116 of its 154 buffers in the spine above the
# south region and beside the near partitions in run top-25, up to 187 um
# from their registers, with 270 ps of slew at the clock gates.
set tree_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]
for { set pass 0 } { $pass < 6 } { incr pass } {
  foreach name $tree_buffers {
    set inst [$block findInst $name]
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm getIoType] == "INPUT" } {
        set load [$iterm getInst]
        if { $load != $inst } {
          lassign [$load getLocation] load_x load_y
          incr x $load_x
          incr y $load_y
          incr count
        }
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}
puts "Tree buffers moved to their loads: [llength $tree_buffers]"

# Put the tree's cells into the regions they stand in, and close the
# regions again
source [file join [file dirname [info script]] top_region_join.tcl]
foreach region [$block getRegions] {
  $region setRegionType EXCLUSIVE
}
