# Spare cell check of a level

# Targets of the spare groups (the Karaganda-L2C requirements, section
# Targets, and architecture, section Clock, scan and spare cells)
set share_min 0.03
set reach_max_um 30
set kinds {NAND2 NOR2 INV AOI22 OAI22 XOR2 BUF SDFH}

set failures 0
proc verdict { ok text } {
  if { $ok } {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# Load the layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/$macro.lef
}
foreach lef [expr {[info exists ::env(CHECK_BLOCK_LEFS)] ? $::env(CHECK_BLOCK_LEFS) : ""}] {
  read_lef $lef
}
puts "Reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# A spare is used once a metal change has wired it: an input of a gate, or
# the D input of a flop, on a net that no tie cell drives
proc tied { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return 1
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}
proc used { inst } {
  set master [$inst getMaster]
  if { [string match TIE* [$master getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] || [lsearch {CLK SE SI} $name] >= 0 } {
      continue
    }
    if { ![tied $iterm] } {
      return 1
    }
  }
  return 0
}

# Sort the cells into spare groups and the rest; taps, fill and decap are
# not cells here, and a used spare counts as a cell of the design
set cell_area 0.0
set spare_area 0.0
set used_spares 0
set used_kinds [dict create]
set groups [dict create]
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  if { [regexp {^spare_([0-9]+)_} [$inst getName] -> group] && [used $inst] } {
    incr used_spares
    puts "Used spare: [$inst getName] ([$master getName])"
    foreach kind $kinds {
      if { [string match ${kind}x* $name] } {
        dict lappend used_kinds $group $kind
      }
    }
  }
  if { [regexp {^spare_([0-9]+)_} [$inst getName] -> group] && ![used $inst] } {
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group $inst
  } else {
    lappend others [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] [$inst getName]]
  }
}
puts [format "Cells: %d, %.1f um2; spares: %d groups, %.1f um2; used spares: %d" \
  [llength $others] $cell_area [dict size $groups] $spare_area $used_spares]

# Check the share of the cell area
set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0}]
verdict [expr {$share >= $share_min}] [format "spare share %.2f%% of cell area (at least %.0f%%)" [expr {100 * $share}] [expr {100 * $share_min}]]

# Check that each group has every kind, flops on a clock leaf and a chain
set boxes {}
dict for {group members} $groups {
  set found {}
  set x_low 1e12
  set y_low 1e12
  set x_high -1e12
  set y_high -1e12
  foreach inst $members {
    set box [$inst getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
    set master_name [[$inst getMaster] getName]
    foreach kind $kinds {
      if { [string match ${kind}x* $master_name] } {
        lappend found $kind
      }
    }
    if { [string match SDFH* $master_name] } {
      set clock [[$inst findITerm CLK] getNet]
      set chain [[$inst findITerm SI] getNet]
      verdict [expr {$clock != "NULL" && [$clock getName] != "clk" && $chain != "NULL"}] \
        "[$inst getName] on a clock leaf and a scan chain"
    }
  }
  # A kind that a change has used up counts as held
  set missing {}
  set spent {}
  foreach kind $kinds {
    if { [lsearch $found $kind] >= 0 } {
      continue
    }
    if { [dict exists $used_kinds $group] && [lsearch [dict get $used_kinds $group] $kind] >= 0 } {
      lappend spent $kind
    } else {
      lappend missing $kind
    }
  }
  if { [llength $spent] > 0 } {
    puts "Note: group $group has no $spent left after the change"
  }
  verdict [expr {[llength $missing] == 0}] "group $group holds every kind[expr {[llength $missing] ? " (missing $missing)" : ""}]"
  lappend boxes [list $x_low $y_low $x_high $y_high]
}

# Check that every other cell lies within reach of a group
set far 0
set farthest 0.0
set farthest_name ""
foreach cell $others {
  lassign $cell x y name
  set nearest 1e12
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    set dx [expr {max(0, max($x_low - $x, $x - $x_high))}]
    set dy [expr {max(0, max($y_low - $y, $y - $y_high))}]
    set nearest [expr {min($nearest, hypot($dx, $dy) / $micron)}]
  }
  if { $nearest > $farthest } {
    set farthest $nearest
    set farthest_name $name
  }
  if { $nearest > $reach_max_um } {
    incr far
    if { $far <= 5 } {
      puts [format "Far: %s at (%.1f, %.1f) um, %.1f um from a group" $name [expr {$x / $micron}] [expr {$y / $micron}] $nearest]
    }
  }
}
puts [format "Farthest cell from a group: %s at %.1f um" $farthest_name $farthest]
verdict [expr {$far == 0}] "$far cells farther than $reach_max_um um from a spare group"

if { $failures > 0 } {
  puts "Spare check: $failures failures"
  exit 1
}
puts "Spare check: passed"
