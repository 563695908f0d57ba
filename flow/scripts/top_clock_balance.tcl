# Top clock balance

# Delay each tap of the top's tree, or the partitions' trunk, until the
# top's registers are clocked when the partitions' registers are: at the
# latest partition pin's arrival plus the latency behind the pin that the
# partition's slow timing view gives. The near pins are first delayed to
# the far ones. Each step adds one buffer and times the clock again.
set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster $::env(TOP_TRUNK_DELAY_BUFFER)]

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

proc partition_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "l2c_bank" } {
      lappend pins [$inst getName]/clk
    }
  }
  return $pins
}

# Register clock pins under each tap, found through the tree's buffers,
# inverters and clock gates
proc tap_registers { tap { output Y } } {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst $tap] findITerm $output] getNet]]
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
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } elseif { [$master isSequential] } {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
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

# Registers on a leaf buffer's own net, and the strip leaves below a root
proc leaf_registers { leaf } {
  set pins {}
  foreach iterm [[[[[ord::get_db_block] findInst $leaf] findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]] } {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc strip_leaves { root { output Y } } {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst $root] findITerm $output] getNet]]
  set leaves {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] } {
        continue
      }
      if { [string match clock_strip_*_leaf_* [$inst getName]] } {
        lappend leaves [$inst getName]
      }
      if { ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]] } {
        foreach output_pin [$inst getITerms] {
          if { [$output_pin isOutputSignal] && [$output_pin getNet] != "NULL" } {
            lappend nets [$output_pin getNet]
          }
        }
      }
    }
  }
  return $leaves
}

# Latest mean among a strip's leaves
proc latest_leaf { leaves } {
  set latest ""
  foreach leaf $leaves {
    set mean [mean_arrival [leaf_registers $leaf]]
    if { $mean != "" && ($latest == "" || $mean > $latest) } {
      set latest $mean
    }
  }
  return $latest
}

# Put a buffer between a driver's input net and the driver
proc delay_before { driver_name { pin A } } {
  set block [ord::get_db_block]
  set driver [$block findInst $driver_name]
  set input [$driver findITerm $pin]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block $::delay_master "clock_delay_$::delay_count"]
  set delayed [odb::dbNet_create $block "clock_delay_${::delay_count}_out"]
  incr ::delay_count
  $delayed setSigType CLOCK
  set kept [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $input connect $delayed
  $driver setDoNotTouch $kept
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  set group [$driver getGroup]
  if { $group != "NULL" } {
    $group addInst $buffer
  }
}
set ::delay_count 0
set ::delay_master $delay_master

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the earlier partition pins to the latest
set partition_pins [partition_pins]
for {set step 0} {$step < 40} {incr step} {
  set latest 0.0
  foreach pin $partition_pins {
    set latest [expr {max($latest, [arrival $pin])}]
  }
  set moved 0
  foreach pin $partition_pins {
    if { $latest - [arrival $pin] > $::env(TOP_TRUNK_STEP) } {
      delay_before clock_pin_[lindex [split $pin /] 0]
      incr moved
    }
  }
  if { $moved == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Then delay the partitions' pins while the south region, which holds most
# of the top's registers, is later than their registers, and then each
# tap that is earlier. A tap that stays later is reported, not chased.
set taps {}
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match clock_tap_*_gates $name] } {
    continue
  }
  if { [string match clock_tap_* $name] } {
    set registers [tap_registers $name]
    if { [llength $registers] > 0 } {
      dict set taps $name $registers
    }
  }
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set group [$inst getGroup]
    if { $group == "NULL" || ![string match array_strip_* [$group getName]] } {
      dict set gates [$inst getName] [tap_registers [$inst getName] GCLK]
    }
  }
}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  if { [regexp {^clock_(trunk_[0-9]+|pin_.*|tap_.*)$} $inst] } {
    set cell [$block findInst $inst]
    puts [format "Clock balance: before, %s at %.1f %.1f um, output at %.1f ps" $inst \
      {*}[lmap v [$cell getLocation] {ord::dbu_to_microns $v}] [arrival $inst/Y]]
  }
}
foreach pin $partition_pins {
  puts [format "Clock balance: before, %s at %.1f ps" $pin [arrival $pin]]
}
dict for {tap registers} $taps {
  puts [format "Clock balance: before, %s, %d registers at %.1f ps on average" $tap [llength $registers] [mean_arrival $registers]]
}

proc target_of { partition_pins behind_pin } {
  set latest 0.0
  foreach pin $partition_pins {
    set latest [expr {max($latest, [arrival $pin])}]
  }
  return [expr {$latest + $behind_pin}]
}
set south [dict get $taps clock_tap_south_region]
for {set step 0} {$step < 40} {incr step} {
  if { [mean_arrival $south] <= [target_of $partition_pins $behind_pin] + $::env(TOP_TRUNK_STEP) } {
    break
  }
  foreach pin $partition_pins {
    delay_before clock_pin_[lindex [split $pin /] 0]
  }
  estimate_parasitics -placement
}
for {set step 0} {$step < 80} {incr step} {
  set target [target_of $partition_pins $behind_pin]
  set moved 0
  dict for {tap registers} $taps {
    set mean [mean_arrival $registers]
    if { [string match clock_tap_array_strip_* $tap] } {
      set mean [latest_leaf [strip_leaves $tap]]
    }
    if { $mean != "" && $mean < $target - $::env(TOP_TRUNK_STEP) } {
      delay_before $tap
      incr moved
    }
  }
  dict for {gate registers} $gates {
    set mean [mean_arrival $registers]
    if { $mean != "" && $mean < $target - $::env(TOP_TRUNK_STEP) } {
      delay_before $gate CLK
      incr moved
    }
  }
  if { $moved == 0 } {
    break
  }
  estimate_parasitics -placement
}
# Delay each early leaf of the outer strips, whose repeaters up the strip
# leave the near end earlier than the far end
set strip_leaf_list [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] clock_strip_*_leaf_*]
for {set step 0} {$step < 40} {incr step} {
  set target [target_of $partition_pins $behind_pin]
  set moved 0
  foreach leaf $strip_leaf_list {
    set mean [mean_arrival [leaf_registers $leaf]]
    if { $mean != "" && $mean < $target - $::env(TOP_TRUNK_STEP) } {
      delay_before $leaf
      incr moved
    }
  }
  if { $moved == 0 } {
    break
  }
  estimate_parasitics -placement
}

foreach pin $partition_pins {
  puts [format "Clock balance: %s at %.1f ps, its registers at about %.1f ps" $pin [arrival $pin] [expr {[arrival $pin] + $behind_pin}]]
}
dict for {tap registers} $taps {
  puts [format "Clock balance: %s, %d registers at %.1f ps on average" $tap [llength $registers] [mean_arrival $registers]]
}
dict for {gate registers} $gates {
  set mean [mean_arrival $registers]
  if { $mean != "" } {
    puts [format "Clock balance: %s, %d registers at %.1f ps on average" $gate [llength $registers] $mean]
  }
}
puts "Clock balance: $::delay_count delay buffers"
