# Clock at the port registers

# Limit at the registers on port paths: the sign-off rule for ASAP7 allows
# 5% of the period or 30 ps about their mean, whichever is larger
set period_ps 1000.0
set skew_limit_ps [expr {max(0.05 * $period_ps, 30.0)}]
set corner $::env(PORT_CLOCK_CORNER)
set database $::env(PORT_CLOCK_DB)

# Load one corner, the layout and its constraints with the tree built
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
puts "Port clock: reading $database at the $corner corner"
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PORT_CLOCK_SDC)
set_propagated_clock [all_clocks]
if { [regexp {^[56]_} [file tail $database]] } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# Collect the clock pins of the registers and SRAMs that ports feed, and of
# those that feed ports
set clock_pins [dict create]
proc note_clock_pins { cells } {
  foreach cell $cells {
    set pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if { [llength $pins] == 0 && [string match fake* [get_property $cell ref_name]] } {
      set pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    }
    foreach pin $pins {
      dict set ::clock_pins [get_full_name $pin] 1
    }
  }
}
foreach port [get_ports -filter "direction == input"] {
  if { [get_full_name $port] ni {clk scan_en} } {
    note_clock_pins [get_fanout -from $port -endpoints_only -flat -only_cells]
  }
}
foreach port [get_ports -filter "direction == output"] {
  note_clock_pins [get_fanin -to $port -startpoints_only -flat -only_cells]
}

# Read each one's clock arrival, latest and earliest
set late {}
set early {}
set untimed 0
set sram_pins 0
foreach name [dict keys $clock_pins] {
  set pin [get_pins $name]
  if { ![string match */CLK $name] } {
    incr sram_pins
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || $arrival == "INF" } {
    incr untimed
    continue
  }
  lappend late [list $arrival $name]
  lappend early [get_property $pin arrival_min_rise]
}
set count [llength $late]
if { $count == 0 } {
  puts "FAIL  no port register has a timed clock pin"
  exit 1
}

# Report insertion delay and skew about the mean
set sum 0.0
foreach entry $late {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / $count}]
set sorted [lsort -real -index 0 $late]
lassign [lindex $sorted 0] first first_pin
lassign [lindex $sorted end] last last_pin
set spread [expr {max($last - $mean, $mean - $first)}]
set earliest [tcl::mathfunc::min {*}$early]
puts [format "Port registers: %d clock pins (%d of SRAMs), %d untimed" $count $sram_pins $untimed]
puts [format "Insertion delay: mean %.1f ps, latest %.1f ps (%s), earliest %.1f ps (%s), early minimum %.1f ps" \
  $mean $last $last_pin $first $first_pin $earliest]
puts [format "Skew: %.1f ps from first to last, %.1f ps at most from the mean (limit %.1f)" \
  [expr {$last - $first}] $spread $skew_limit_ps]

# Fail where no tree was built, or where a register lies too far off the mean
set failures 0
set root_sinks [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]] -filter "is_register_clock == 1"]
if { [llength $root_sinks] > 0 } {
  puts "FAIL  no clock tree: [llength $root_sinks] registers hang on the clock port's own net"
  incr failures
}
if { $untimed > 0 } {
  puts "FAIL  $untimed port register clock pins have no clock arrival"
  incr failures
}
if { $spread > $skew_limit_ps } {
  puts "FAIL  port register skew [format %.1f $spread] ps from the mean, over $skew_limit_ps ps"
  incr failures
}
if { $failures > 0 } {
  exit 1
}
puts "Port clock: passed"
