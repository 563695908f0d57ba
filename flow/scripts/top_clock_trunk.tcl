# Top clock trunk

# A trunk of strong buffers runs up the spine from the clock port. It
# drives a buffer beside each partition's clock pin, and a tap in each of
# the top's regions: the south region, the middle channel, the north
# region, each outer strip from the region at its foot, and the spine's
# own spare flops. The tree builder then works on the taps and the clock
# gates' nets alone, so that no tree wire has to find its way over a
# partition, and leaves the trunk as placed. The flow's own tree step then
# keeps this tree. After the tree each tap is
# delayed until its registers meet the partitions' (top_clock_balance.tcl).
set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set trunk_master [$db findMaster $::env(TOP_TRUNK_BUFFER)]
set width [ord::dbu_to_microns [$trunk_master getWidth]]

proc trunk_buffer { name master x y input } {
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

# Find the partitions, the spine between the columns and the heights of
# the regions
set partitions {}
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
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
set far_low [lindex [lsort -real [dict keys $bottoms]] end]
set near_high [dict get $bottoms $near_low]
set far_high [dict get $bottoms $far_low]
set spine_x [expr {($west_edge + $east_edge) / 2 - $width / 2}]
set south_y [expr {$near_low / 2}]
set middle_y [expr {($near_high + $far_low) / 2}]
set north_y [expr {($far_high + $die_top) / 2}]

# Collect the sinks on the clock net by the region they stand in. A cell
# in no region stands in the spine, and joins the spine tap of its half.
# A region's clock gates get a tap of their own, so that each gate can be
# delayed apart from the region's other registers.
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] == "l2c_bank" } {
    continue
  }
  set group [$inst getGroup]
  if { $group != "NULL" } {
    set tap [$group getName]
    if { [string match ICG* [[$inst getMaster] getName]] && ![string match array_strip_* $tap] } {
      set tap ${tap}_gates
    }
  } else {
    set y [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
    set tap [expr {$y < $middle_y ? "spine_near" : "spine_far"}]
  }
  dict lappend sinks $tap $iterm
}

# Trunk up the spine, stopping at each region's height and each pair of
# partition pins, with repeaters between at most a pitch apart
set pin_heights [dict create]
foreach inst $partitions {
  set box [[$inst findITerm clk] getBBox]
  dict lappend pin_heights [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $inst
}
set stops [lsort -real [list 1.0 $south_y $middle_y $north_y {*}[dict keys $pin_heights]]]
set trunk_net $clock_net
set trunk_at [dict create]
set last_y 0.0
set level 0
set pitch $::env(TOP_TRUNK_PITCH)
foreach y $stops {
  set legs [expr {int(ceil(($y - $last_y) / $pitch))}]
  for {set leg 1} {$leg < $legs} {incr leg} {
    set trunk_net [trunk_buffer clock_trunk_${level}_$leg $trunk_master $spine_x \
      [expr {$last_y + ($y - $last_y) * $leg / $legs}] $trunk_net]
  }
  set trunk_net [trunk_buffer clock_trunk_$level $trunk_master $spine_x $y $trunk_net]
  dict set trunk_at $y $trunk_net
  set last_y $y
  incr level
}

# Drive each partition pin from a buffer beside it
dict for {y insts} $pin_heights {
  foreach inst $insts {
    set pin [$inst findITerm clk]
    set pin_x [ord::dbu_to_microns [[$pin getBBox] xMin]]
    set x [expr {$pin_x < $spine_x + $width ? $pin_x + 0.5 : $pin_x - 0.5 - $width}]
    set pin_net [trunk_buffer clock_pin_[$inst getName] $trunk_master $x $y [dict get $trunk_at $y]]
    $inst setDoNotTouch 0
    $pin disconnect
    $pin connect $pin_net
    $inst setDoNotTouch 1
  }
}

# Keep the trunk on its layer, where the layout program can be told one
if { [info exists ::env(TOP_TRUNK_LAYERS_TCL)] } {
  source $::env(TOP_TRUNK_LAYERS_TCL)
}

# Place the taps: the regions on the trunk, each outer strip at its foot
# in the region below it, the spine's halves at their partition pins
proc strip_foot { block name } {
  foreach region [$block getRegions] {
    if { [$region getName] == $name } {
      set box [lindex [$region getBoundaries] 0]
      return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
    }
  }
  return ""
}
set pin_list [lsort -real [dict keys $pin_heights]]
set tap_nets {}
dict for {tap iterms} $sinks {
  switch -glob -- $tap {
    south_region* { set place [list $spine_x $south_y]; set feed [dict get $trunk_at $south_y] }
    middle_channel* { set place [list $spine_x $middle_y]; set feed [dict get $trunk_at $middle_y] }
    north_region* { set place [list $spine_x $north_y]; set feed [dict get $trunk_at $north_y] }
    spine_near { set place [list $spine_x [lindex $pin_list 0]]; set feed [dict get $trunk_at [lindex $pin_list 0]] }
    spine_far { set place [list $spine_x [lindex $pin_list end]]; set feed [dict get $trunk_at [lindex $pin_list end]] }
    default {
      lassign [strip_foot $block $tap] x1 x2 y1
      set x [expr {$x1 < $spine_x ? $x1 : $x2 - $width}]
      set place [list $x [expr {$y1 - 1.0}]]
      set feed [dict get $trunk_at [expr {$y1 < $middle_y ? $south_y : $middle_y}]]
    }
  }
  set tap_net [trunk_buffer clock_tap_$tap $trunk_master {*}$place $feed]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tap_net
    $inst setDoNotTouch $kept
  }
  lappend tap_nets [$tap_net getName]
  utl::info FLW 73 "Clock tap $tap: [llength $iterms] sinks"
}

# Clock the outer strips by hand. A strip is two microns wide, and the tree
# builder could not reach the root of a clock gate's net there.
# Each strip net gets a strong buffer at its driver and a leaf buffer for
# each run of registers along the strip, at the run's middle.
proc in_strip { block inst } {
  set group [$inst getGroup]
  return [expr {$group != "NULL" && [string match array_strip_* [$group getName]]}]
}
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
  set root [trunk_buffer clock_strip_${index} $master $x $driver_y $net]
  set nodes [list [list $driver_y $root]]
  set low [ord::dbu_to_microns [lindex $loads 0 0]]
  set high [ord::dbu_to_microns [lindex $loads end 0]]
  foreach direction {1 -1} {
    set node $root
    set y $driver_y
    while { ($direction > 0 && $y + $pitch / 2 < $high) || ($direction < 0 && $y - $pitch / 2 > $low) } {
      set y [expr {$y + $direction * $pitch}]
      set node [trunk_buffer clock_strip_${index}_[llength $nodes] $master $x $y $node]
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
    set leaf [trunk_buffer clock_strip_${index}_leaf_[expr {$first / $run}] $leaf_master {*}$place $feed]
    foreach load $group {
      set iterm [lindex $load 1]
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $leaf
      $inst setDoNotTouch $kept
    }
  }
}
set leaf_master [$db findMaster $::env(TOP_STRIP_LEAF_BUFFER)]
set strip_nets 0
foreach tap_name $tap_nets {
  if { [string match clock_tap_array_strip_* $tap_name] } {
    strip_tree $block [$block findNet $tap_name] $trunk_master $leaf_master $::env(TOP_STRIP_LEAF_SINKS) $pitch
    incr strip_nets
  }
}
set tap_nets [lsearch -all -inline -not $tap_nets clock_tap_array_strip_*]

# Build trees on the other taps and on every other clock gate's output
set tree_nets $tap_nets
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated == "NULL" } {
      continue
    }
    if { [in_strip $block $inst] } {
      strip_tree $block $gated $trunk_master $leaf_master $::env(TOP_STRIP_LEAF_SINKS) $pitch
      incr strip_nets
    } else {
      lappend tree_nets [$gated getName]
    }
  }
}
utl::info FLW 70 "Clock trunk: [llength $partitions] partition pins, [llength $tap_nets] taps, [llength $tree_nets] nets for the tree builder, $strip_nets strip nets by hand"
# Open the regions to other cells while the tree is built. The tree
# builder puts its cells in no region, and with the regions closed it
# legalized them outside the boxes, far from their registers.
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
}

# Hold the trunk where it stands while the tree is built, since the tree
# builder otherwise moves it to places of its own, and let the flow
# legalize it after
set held {}
foreach inst [$block getInsts] {
  if { [regexp {^clock_(root|trunk_|pin_|tap_|strip_)} [$inst getName]] } {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(TOP_TREE_ARGS) -clk_nets $tree_nets
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Put the tree's cells into the regions they stand in, and close the
# regions again
source [file join [file dirname [info script]] top_region_join.tcl]
foreach region [$block getRegions] {
  $region setRegionType EXCLUSIVE
}
