# Top clock balance

# The partitions' registers are clocked at their pin's arrival plus the
# latency behind the pin that the partition's slow view gives. The top's
# registers fall into groups, each with a driver of its own: those on a
# tap's register root, and those behind its clock gates. A region branch
# gets more stages, one at the middle of its longest leg at a time, while
# even its latest group is early by more than half a stage, and every
# partition branch does while the south region is late on average. Each
# early group then gets stages at its driver, and delay cells trim what is
# left, at most TOP_TRIM_LIMIT ps a group. A late group is reported.
set block [ord::get_db_block]
set db [ord::get_db]
set stage_master [$db findMaster $::env(TOP_TRUNK_BUFFER)]
set delay_master [$db findMaster $::env(TOP_TRUNK_DELAY_BUFFER)]
set step $::env(TOP_TRUNK_STEP)

# Read the latency behind the clock pin at the sharpest slew, the mean of
# its earliest and latest register, from the partition's slow view
proc view_latency { path } {
  set file [open $path]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    set start [string first "values(\"" $text $start]
    if { $start < 0 || ![scan [string range $text [expr {$start + 8}] [expr {$start + 40}]] "%f" value] } {
      utl::error FLW 71 "no $kind in $path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set behind_pin [view_latency $::env(TOP_BANK_ABSTRACT)/l2c_bank_slow.lib]

proc arrival { pin } {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if { $value == "" || $value == "INF" } {
    utl::error FLW 72 "no clock arrival at $pin"
  }
  return $value
}

proc mean_arrival { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if { $value != "" && $value != "INF" } {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if { $count == 0 } {
    return ""
  }
  return [expr {$sum / $count}]
}

# Register clock pins under a driver, found through the tree's buffers,
# inverters and clock gates
proc registers_under { name { output Y } } {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst $name] findITerm $output] getNet]]
  set pins {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match ICG* [$master getName]] || (![$master isSequential] && ![$master isBlock]) } {
        foreach pin [$inst getITerms] {
          if { [$pin isOutputSignal] && [$pin getNet] != "NULL" } {
            lappend nets [$pin getNet]
          }
        }
      } elseif { [$master isSequential] } {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Buffers of a branch, from the branch point to its last one
proc branch_chain { last root } {
  set block [ord::get_db_block]
  set chain [list $last]
  set inst [$block findInst $last]
  while { 1 } {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || [$driver getName] == $root } {
      break
    }
    set chain [linsert $chain 0 [$driver getName]]
    set inst $driver
  }
  return $chain
}

# Put a buffer between a driver's input net and the driver, at a place
proc insert_before { driver_name master prefix { place "" } { pin A } } {
  set block [ord::get_db_block]
  set driver [$block findInst $driver_name]
  set input [$driver findITerm $pin]
  set net [$input getNet]
  set name "${prefix}_$::clock_added"
  incr ::clock_added
  set buffer [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block "${name}_out"]
  $delayed setSigType CLOCK
  set kept [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $input connect $delayed
  $driver setDoNotTouch $kept
  if { $place == "" } {
    $buffer setLocation {*}[$driver getLocation]
  } else {
    $buffer setLocation {*}$place
  }
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  set group [$driver getGroup]
  if { $group != "NULL" } {
    $group addInst $buffer
  }
  return $name
}
set ::clock_added 0

# Add a stage at the middle of a branch's longest leg
proc add_stage { chain root master } {
  set block [ord::get_db_block]
  set from [[$block findInst $root] getLocation]
  set longest -1
  set at ""
  set middle ""
  foreach name $chain {
    set to [[$block findInst $name] getLocation]
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if { $length > $longest } {
      set longest $length
      set at $name
      set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
    }
    set from $to
  }
  insert_before $at $master clock_stage $middle
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branch point: the trunk's last stage
set root ""
foreach inst [$block getInsts] {
  if { [regexp {^clock_trunk_([0-9]+)$} [$inst getName] -> stage] && ($root == "" || $stage > [lindex $root 0]) } {
    set root [list $stage [$inst getName]]
  }
}
set root [lindex $root 1]

# Partition pins, taps, and the groups of each tap: driver, its clock
# input and its registers
set pins {}
set taps [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match clock_pin_* $name] } {
    lappend pins $name
  } elseif { [string match clock_tap_* $name] } {
    set region [string range $name 10 end]
    set groups {}
    set registers_root [$block findInst clock_root_${region}_registers]
    if { $registers_root != "NULL" } {
      lappend groups [list clock_root_${region}_registers A [registers_under clock_root_${region}_registers]]
    }
    set gates_root [$block findInst clock_root_${region}_gates]
    if { $gates_root != "NULL" } {
      lappend groups [list clock_root_${region}_gates A [registers_under clock_root_${region}_gates]]
    }
    dict set taps $name $groups
  }
}

proc target_arrival { pins behind_pin } {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [arrival $pin/Y])}]
  }
  return [expr {$latest + $behind_pin}]
}

proc latest_group { groups } {
  set latest ""
  foreach group $groups {
    set mean [mean_arrival [lindex $group 2]]
    if { $mean != "" && ($latest == "" || $mean > $latest) } {
      set latest $mean
    }
  }
  return $latest
}

proc tap_mean { groups } {
  set registers {}
  foreach group $groups {
    lappend registers {*}[lindex $group 2]
  }
  return [mean_arrival $registers]
}

foreach pin $pins {
  puts [format "Clock balance: before, %s at %.1f ps" $pin [arrival $pin/Y]]
}
dict for {tap groups} $taps {
  puts [format "Clock balance: before, %s, %d groups, at %.1f ps on average, latest group %.1f ps, %d stages" \
    $tap [llength $groups] [tap_mean $groups] [latest_group $groups] [llength [branch_chain $tap $root]]]
}

# Add stages to each region branch whose latest group is early, and to
# every partition branch while the south region is late on average
for {set round 0} {$round < 24} {incr round} {
  set aim [target_arrival $pins $behind_pin]
  set added 0
  set south [dict get $taps clock_tap_south_region]
  set chain [branch_chain clock_tap_south_region $root]
  set per_stage [expr {([arrival clock_tap_south_region/Y] - [arrival $root/Y]) / [llength $chain]}]
  if { [tap_mean $south] - $aim > 0.6 * $per_stage } {
    foreach pin $pins {
      add_stage [branch_chain $pin $root] $root $stage_master
    }
    estimate_parasitics -placement
    continue
  }
  dict for {tap groups} $taps {
    set latest [latest_group $groups]
    set chain [branch_chain $tap $root]
    set per_stage [expr {([arrival $tap/Y] - [arrival $root/Y]) / [llength $chain]}]
    if { $latest != "" && $aim - $latest > 0.6 * $per_stage } {
      add_stage $chain $root $stage_master
      incr added
    }
  }
  if { $added == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Add stages at the driver of each early group
set aim [target_arrival $pins $behind_pin]
for {set round 0} {$round < 12} {incr round} {
  set added 0
  dict for {tap groups} $taps {
    foreach group $groups {
      lassign $group driver pin registers
      set mean [mean_arrival $registers]
      set per_stage [expr {[arrival $tap/Y] - [arrival $root/Y]}]
      set per_stage [expr {$per_stage / [llength [branch_chain $tap $root]]}]
      if { $mean != "" && $aim - $mean > 0.6 * $per_stage } {
        insert_before $driver $stage_master clock_stage "" $pin
        incr added
      }
    }
  }
  if { $added == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Trim with delay cells: the earlier partition pins to the latest, and
# all of them while the south region stays late on average, then
# each early group and each early leaf of the strips. A trim is what an
# arrival moved since the stages were set.
set leaves [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] clock_strip_*_leaf_*]
set ::untrimmed [dict create]
foreach pin $pins {
  dict set ::untrimmed $pin [arrival $pin/Y]
}
foreach leaf $leaves {
  dict set ::untrimmed $leaf [mean_arrival [registers_under $leaf]]
}
dict for {tap groups} $taps {
  foreach group $groups {
    dict set ::untrimmed [lindex $group 0] [mean_arrival [lindex $group 2]]
  }
}
proc room { name now } {
  return [expr {$::env(TOP_TRIM_LIMIT) - ($now - [dict get $::untrimmed $name])}]
}
for {set round 0} {$round < 8} {incr round} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [arrival $pin/Y])}]
  }
  set south_late [expr {[tap_mean [dict get $taps clock_tap_south_region]] - [target_arrival $pins $behind_pin]}]
  set moved 0
  foreach pin $pins {
    set now [arrival $pin/Y]
    if { ($latest - $now > $step || $south_late > $step) && [room $pin $now] > $step } {
      insert_before $pin $delay_master clock_delay
      incr moved
    }
  }
  if { $moved == 0 } {
    break
  }
  estimate_parasitics -placement
}
for {set round 0} {$round < 8} {incr round} {
  set aim [target_arrival $pins $behind_pin]
  set moved 0
  dict for {tap groups} $taps {
    foreach group $groups {
      lassign $group driver pin registers
      set now [mean_arrival $registers]
      if { $now != "" && $aim - $now > $step && [room $driver $now] > $step } {
        insert_before $driver $delay_master clock_delay "" $pin
        incr moved
      }
    }
  }
  foreach leaf $leaves {
    set now [mean_arrival [registers_under $leaf]]
    if { $now != "" && $aim - $now > $step && [room $leaf $now] > $step } {
      insert_before $leaf $delay_master clock_delay
      incr moved
    }
  }
  if { $moved == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Report each branch and group
set aim [target_arrival $pins $behind_pin]
puts [format "Clock balance: target %.1f ps, %.1f ps behind the latest partition pin" $aim $behind_pin]
foreach pin $pins {
  puts [format "Clock balance: %s at %.1f ps, %d stages" $pin [arrival $pin/Y] [llength [branch_chain $pin $root]]]
}
dict for {tap groups} $taps {
  puts [format "Clock balance: %s, %d stages, registers at %.1f ps on average (%+.1f)" \
    $tap [llength [branch_chain $tap $root]] [tap_mean $groups] [expr {[tap_mean $groups] - $aim}]]
  foreach group $groups {
    lassign $group driver pin registers
    set mean [mean_arrival $registers]
    puts [format "Clock balance:   %s, %d registers at %.1f ps (%+.1f)" $driver [llength $registers] $mean [expr {$mean - $aim}]]
  }
}
puts "Clock balance: $::clock_added buffers added"

# Tie the new buffers to the grid
global_connect
