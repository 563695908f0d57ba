# Top scan stitching by location

# Add the spare groups first, so that their flops join the chains
source [file join [file dirname [info script]] top_spares.tcl]

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set micron [$block getDbUnitsPerMicron]

# Find the near partition whose chains follow the top's own flops
set first_bank [$block findInst $::env(TOP_SCAN_FIRST_BANK)]
if { $first_bank == "NULL" } {
  utl::error FLW 60 "no partition $::env(TOP_SCAN_FIRST_BANK)"
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the design's scan flops with their centers, and the spare flops
# by group
set flops {}
set spare_flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [regexp {^spare_([0-9]+)_flop_} [$inst getName] -> group] } {
    dict lappend spare_flops $group $inst
  } else {
    lappend flops [list $inst {*}[center_of $inst]]
  }
}
set total [llength $flops]
if { $total < $chain_count } {
  utl::error FLW 61 "$total scan flops for $chain_count chains"
}

# Find the heights of the middle channel and the north region
set channel_low 0
set channel_high 0
set north_low 0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  switch [$region getName] {
    middle_channel {
      set channel_low [$box yMin]
      set channel_high [$box yMax]
    }
    north_region {
      set north_low [$box yMin]
    }
  }
}
if { $channel_high == 0 || $north_low == 0 } {
  utl::error FLW 63 "no middle_channel or north_region fence"
}

# Find the spine between the partition columns
set die_area [$block getDieArea]
set spine_low [$die_area xMin]
set spine_high [$die_area xMax]
set middle_x [expr {([$die_area xMin] + [$die_area xMax]) / 2}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != [[$first_bank getMaster] getName] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < $middle_x } {
    set spine_low [expr {max($spine_low, [$box xMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box xMin])}]
  }
}

# Sort the flops into the south region and the west and east columns. The
# south is taken in bands of ten rows that snake east and west. A column
# runs from its near strip through the channel and its far strip to the
# north region. A flop in the spine beside the partitions joins the south
# region's tour if it stands beside the near ones, else the channel's, so
# that no link crosses a partition between the spine and a strip: one such
# link from a partition's reset stage into the east strip missed setup by
# 41 ps (run top-39).
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set south_top [[$first_bank getBBox] yMin]
set south {}
set west {}
set east {}
foreach flop $flops {
  lassign $flop inst x y
  set row_band [expr {$y / $band}]
  set along [expr {$row_band % 2 ? -$x : $x}]
  set in_spine [expr {$x > $spine_low && $x < $spine_high}]
  if { $y < $south_top || ($in_spine && $y < $channel_low) } {
    lappend south [list 0 $row_band $along $inst $x]
    continue
  }
  if { $in_spine && $y >= $channel_high && $y < $north_low } {
    set entry [list 1 $row_band $along $inst $x]
  } elseif { $y < $channel_low } {
    set entry [list 0 $y 0 $inst $x]
  } elseif { $y < $channel_high } {
    set entry [list 1 $row_band $along $inst $x]
  } elseif { $y < $north_low } {
    set entry [list 2 $y 0 $inst $x]
  } else {
    set entry [list 3 $row_band $along $inst $x]
  }
  if { $x < $middle_x } {
    lappend west $entry
  } else {
    lappend east $entry
  }
}
proc tour_order { entries } {
  return [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $entries]]]
}
set south [tour_order $south]

# Give each column two chains, which take its flops in turn. Each chain
# runs up its column on every other flop of its own and comes back down on
# the rest, so that both of its ends stay near the south region and no scan
# wire runs the length of a partition.
set members [dict create]
set column_chains [list west [list [expr {$chain_count - 2}] [expr {$chain_count - 1}]] \
                        east [list [expr {$chain_count - 4}] [expr {$chain_count - 3}]]]
foreach {side chains} $column_chains {
  set ordered [tour_order [set $side]]
  foreach chain $chains offset {0 1} {
    set up {}
    set down {}
    set rank 0
    foreach entry [lrange $ordered $offset end] {
      if { $rank % 4 == 0 } {
        lappend up [lindex $entry 3]
      } elseif { $rank % 4 == 2 } {
        lappend down [lindex $entry 3]
      }
      incr rank
    }
    dict set members $chain [concat $up [lreverse $down]]
  }
}

# The south chains share the lower bands evenly, and the column chains take
# the upper bands on their own side ahead of their columns
set south_chains [expr {$chain_count - 4}]
set target [expr {($total / $chain_count) & ~1}]
set upper {}
set index 0
for {set chain 0} {$chain < $south_chains} {incr chain} {
  set flops_here {}
  foreach entry [lrange $south $index [expr {$index + $target - 1}]] {
    lappend flops_here [lindex $entry 3]
  }
  dict set members $chain $flops_here
  incr index $target
}
set lead [dict create]
set turn [dict create west 0 east 0]
foreach entry [lrange $south $index end] {
  set side [expr {[lindex $entry 4] < $middle_x ? "west" : "east"}]
  set chain [lindex [dict get $column_chains $side] [dict get $turn $side]]
  dict set turn $side [expr {1 - [dict get $turn $side]}]
  dict lappend lead $chain [lindex $entry 3]
}
dict for {chain lead_flops} $lead {
  dict set members $chain [concat $lead_flops [dict get $members $chain]]
}

# Stitch each segment between the scan input's net and the partition's scan
# input, which the RTL joins directly
set inverter_master [[ord::get_db] findMaster $::env(SCAN_INVERTER)]
set enable_net [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bank_pin [$first_bank findITerm "scan_in\[$chain\]"]
  if { $bank_pin == "NULL" || [$bank_pin getNet] == "NULL" } {
    utl::error FLW 62 "[$first_bank getName] has no connected scan_in\[$chain\]"
  }
  set previous [$bank_pin getNet]
  $bank_pin disconnect

  set chain_flops [dict get $members $chain]
  set length [llength $chain_flops]
  foreach inst $chain_flops {
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous
    if { [[$inst findITerm SE] getNet] == "NULL" } {
      [$inst findITerm SE] connect $enable_net
    }
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Close an odd segment with an inverter
  if { $length % 2 } {
    set inverter [odb::dbInst_create $block $inverter_master "top_scan_inverter_$chain"]
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block "top_scan_inverted_$chain"]
    [$inverter findITerm Y] connect $previous
  }
  $bank_pin connect $previous
  puts "Top scan chain $chain: $length flops ahead of [$first_bank getName]/scan_in\[$chain\][expr {$length % 2 ? ", inverter at the end" : ""}]"
}
puts "Top scan stitch: $total flops in $chain_count chains"

# Stitch each spare group's flops into the chain ahead of the nearest chain
# flop, as an even number, so that the chain keeps its polarity. That flop
# stands in the group's own region or straight above or below the group,
# because a scan wire across a partition can take no repeater.
proc region_name { inst } {
  set group [$inst getGroup]
  return [expr {$group == "NULL" ? "spine" : [$group getName]}]
}
set aligned [expr {10 * $micron}]
dict for {group members} $spare_flops {
  set members [lsort -dictionary $members]
  lassign [center_of [lindex $members 0]] center_x center_y
  set region [region_name [lindex $members 0]]
  set nearest ""
  set nearest_distance 0
  foreach entry $flops {
    lassign $entry inst x y
    if { abs($x - $center_x) > $aligned && [region_name $inst] != $region } {
      continue
    }
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if { $nearest == "" } {
    utl::error FLW 64 "no chain flop for spare group $group"
  }
  set next_si [$nearest findITerm SI]
  set chain_net [$next_si getNet]
  $next_si disconnect
  foreach flop $members {
    [$flop findITerm SI] connect $chain_net
    set chain_net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    [$flop findITerm QN] connect $chain_net
  }
  $next_si connect $chain_net
  puts "Top scan spare group $group in $region: [llength $members] flops ahead of [$nearest getName]"
}

# Buffer scan_en at the flops: one buffer for each run of flops along the
# tour in each region, and in each 120 um of the spine, whose spare flops
# belong to no region (one buffer over the whole spine gave 2.7 ns of slew
# in run top-16). The trunk step then drives these buffers up the spine.
set enable_master [[ord::get_db] findMaster $::env(TOP_SCAN_ENABLE_BUFFER)]
set enable_fanout $::env(TOP_SCAN_ENABLE_FANOUT)
set by_group [dict create]
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  set group [$inst getGroup]
  lassign [center_of $inst] x y
  set key [expr {$group == "NULL" ? "spine_[expr {$y / [ord::microns_to_dbu 120.0]}]" : [$group getName]}]
  set row_band [expr {$y / $band}]
  dict lappend by_group $key [list $row_band [expr {$row_band % 2 ? -$x : $x}] $iterm $x $y]
}
set enable_buffers 0
dict for {key loads} $by_group {
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first $enable_fanout} {
    set run [lrange $loads $first [expr {$first + $enable_fanout - 1}]]
    set buffer [odb::dbInst_create $block $enable_master "scan_enable_buffer_$enable_buffers"]
    set local [odb::dbNet_create $block "scan_enable_local_$enable_buffers"]
    set sum_x 0
    set sum_y 0
    foreach load $run {
      lassign $load row_band along iterm x y
      $iterm disconnect
      $iterm connect $local
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $local
    $buffer setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
    $buffer setPlacementStatus PLACED
    if { ![string match spine_* $key] } {
      [$block findGroup $key] addInst $buffer
    }
    incr enable_buffers
  }
}
global_connect
puts "Top scan enable: $enable_buffers buffers of up to $enable_fanout flops"
