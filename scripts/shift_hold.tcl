# Scan shift timing with scan_en free

# The shift mode's SDC is read and scan_en is then freed. Held at 1, it
# stops every clock gate's edge in the timer, so the flops behind gates lose
# their clock, and held at 0 it turns the SI checks off.
set top $::env(SHIFT_TOP)
set corner $::env(SHIFT_CORNER)
set process [dict get {slow SS fast FF} $corner]
set netlist $::env(SHIFT_NETLIST)
set names [list CORNER $corner PROCESS $process]
set spef [string map $names $::env(SHIFT_SPEF)]
set sdc_file $::env(SHIFT_SDC)
set table_file $::env(SHIFT_TABLE)
set platform $::env(FLOW_HOME)/platforms/asap7

proc optional { name } {
  expr {[info exists ::env($name)] ? $::env($name) : {}}
}
set views [string map $names [optional SHIFT_VIEWS]]
set keep_scan_en [expr {[optional SHIFT_KEEP_SCAN_EN] eq "1"}]

proc give_up { text } {
  puts "shift_hold: FAIL $::corner: $text"
  exit 1
}

# Check every input before reading any
foreach file [concat [list $netlist $spef $sdc_file] $views] {
  if { ![file readable $file] || [file size $file] == 0 } {
    give_up "missing $file"
  }
}

# Libraries of the corner, the SRAMs' single view and the partitions' views
set libraries {}
foreach kind {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${process}_nldm_2201*.lib* \
                 $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${process}_nldm_2111*.lib*]
    if { [llength $found] == 0 } {
      give_up "no $kind $vt library at $process"
    }
    lappend libraries [lindex [lsort $found] 0]
  }
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach view $views {
  if { [file extension $view] eq ".lib" } {
    lappend libraries $view
  }
}
puts "shift_hold: $corner, reading [llength $libraries] libraries"
foreach library $libraries {
  read_liberty $library
}

# Cell views for the link
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach view $views {
  if { [file extension $view] eq ".lef" } {
    read_lef $view
  }
}

# Final netlist and its parasitics
puts "shift_hold: reading $netlist"
read_verilog $netlist
link_design $top
puts "shift_hold: parasitics from $spef"
read_spef $spef

# Shift constraints with the tree built
set ::clock_tree_built 1
puts "shift_hold: constraints from $sdc_file"
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Read the parasitics again, because the SDC's set_load leaves the nets
# timed without them
read_spef $spef
report_parasitic_annotation

# Find the scan cells: flops with an SI pin and the lockup latches
set scan_in_pins [get_pins -quiet -hierarchical */SI]
set latches [get_cells -quiet -hierarchical -filter "ref_name =~ DLL*"]
set scan_cells [concat [get_cells -quiet -of_objects $scan_in_pins] $latches]
if { [llength $scan_in_pins] == 0 } {
  give_up "no scan flop found in $netlist"
}
puts [format "shift_hold: %s %d scan flops, %d lockup latches" $corner [llength $scan_in_pins] [llength $latches]]
set clock_pins {}
foreach cell $scan_cells {
  set clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]
  if { [llength $clock_pin] == 0 } {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  lappend clock_pins $clock_pin
}

proc unclocked_cells {} {
  set names {}
  foreach cell $::scan_cells clock_pin $::clock_pins {
    set arrival [get_property $clock_pin arrival_max_rise]
    if { $arrival eq {} || $arrival eq "INF" || abs($arrival) > 1e20 } {
      lappend names [get_full_name $cell]
    }
  }
  return $names
}

# Count the cells that the shift mode as written leaves without a clock
set held_count [llength [unclocked_cells]]
puts "shift_hold: $corner $held_count scan cells without a clock with scan_en as the shift mode sets it"

# Free scan_en, unless the mode is to be timed as written
if { $keep_scan_en } {
  puts "shift_hold: scan_en kept as the shift mode sets it"
} else {
  puts "shift_hold: scan_en freed"
  unset_case_analysis [get_ports scan_en]
}

# Count scan cells whose clock pin no clock reaches
set unclocked [unclocked_cells]
puts "shift_hold: $corner [llength $unclocked] scan cells without a clock"
foreach name [lrange $unclocked 0 9] {
  puts "shift_hold: $corner no clock at $name"
}

# Chain ends: lockup latch inputs, the partitions' scan inputs and the
# level's scan outputs
set chain_end_pins [concat \
  [get_pins -quiet -of_objects $latches -filter "lib_pin_name == D"] \
  [get_pins -quiet -hierarchical -filter "direction == input" */scan_in*] \
  [get_ports -quiet scan_out*]]

# Slack of every shift endpoint, with a table of them all. An endpoint
# with no check at all counts as untimed.
set table [open $table_file w]
puts $table "endpoint setup_ps hold_ps"
proc endpoint_slacks { group pins } {
  set worst [dict create max 1e30 min 1e30]
  set failing [dict create max 0 min 0]
  set untimed 0
  foreach pin $pins {
    set row [list [get_full_name $pin]]
    set timed 0
    foreach delay {max min} {
      set slack [get_property $pin slack_$delay]
      if { $slack eq {} || $slack eq "INF" || abs($slack) > 1e20 } {
        lappend row -
        continue
      }
      set timed 1
      lappend row [format %.1f $slack]
      if { $slack < [dict get $worst $delay] } {
        dict set worst $delay $slack
      }
      if { $slack < 0 } {
        dict incr failing $delay
      }
    }
    if { !$timed } {
      incr untimed
    }
    puts $::table [join $row " "]
  }
  return [list $group [llength $pins] $untimed $worst $failing]
}
set results {}
lappend results [endpoint_slacks "scan hop" $scan_in_pins]
if { [llength $chain_end_pins] > 0 } {
  lappend results [endpoint_slacks "chain end" $chain_end_pins]
}
close $table

# Worst paths from scan_en, which reaches every SE pin and clock gate
set scan_en_worst [dict create max 1e30 min 1e30]
set scan_en_failing [dict create max 0 min 0]
foreach delay {max min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max 0]
  dict set scan_en_failing $delay [llength $paths]
  set path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
  if { [llength $path] > 0 } {
    dict set scan_en_worst $delay [get_property [lindex $path 0] slack]
  }
}
lappend results [list "scan enable" {} 0 $scan_en_worst $scan_en_failing]

# Worst shift paths in full
set shift_endpoints [concat $scan_in_pins $chain_end_pins]
report_checks -to $shift_endpoints -path_delay min -digits 1 -fields {slew cap fanout}
report_checks -to $shift_endpoints -path_delay max -digits 1
report_checks -from [get_ports scan_en] -path_delay min -digits 1

# One line a group, then the verdict
set failures {}
if { [llength $unclocked] > 0 } {
  lappend failures "[llength $unclocked] scan cells without a clock"
}
foreach result $results {
  lassign $result group count untimed worst failing
  set figures {}
  foreach delay {max min} name {setup hold} {
    set slack [dict get $worst $delay]
    if { $slack >= 1e29 } {
      lappend figures "$name none"
      if { $group eq "scan hop" || ($group eq "scan enable" && !$keep_scan_en) } {
        lappend failures "no $name check on any $group path"
      }
    } else {
      lappend figures [format "%s %.1f ps (%d negative)" $name $slack [dict get $failing $delay]]
    }
    if { [dict get $failing $delay] > 0 } {
      lappend failures "$group $name slack negative"
    }
  }
  if { $count eq {} } {
    puts "shift_hold: $corner $group paths: [join $figures {, }]"
    continue
  }
  puts "shift_hold: $corner $group, $count endpoints, $untimed untimed: [join $figures {, }]"
  if { $untimed > 0 } {
    lappend failures "$untimed $group endpoints untimed"
  }
}
puts "shift_hold: endpoint table in $table_file"
if { [llength $failures] > 0 } {
  puts "shift_hold: FAIL $corner: [join $failures {, }]"
  exit 1
}
puts "shift_hold: PASS $corner"
