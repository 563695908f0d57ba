# Top clock arrival by branch

# Load one corner, the layout and its constraints with the tree built
set corner $::env(CLOCK_REPORT_CORNER)
set database $::env(CLOCK_REPORT_DB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
puts "Clock report: reading $database at the $corner corner"
read_db $database
source [file join [file dirname [info script]] top_wire_rc.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
source [file join [file dirname [info script]] top_wire_rc.tcl]
set_propagated_clock [all_clocks]
if { [regexp {^[56]_} [file tail $database]] } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Latency behind the partitions' clock pin, from the view of this corner
set view [open $::env(TOP_BANK_ABSTRACT)/l2c_bank_$corner.lib]
set text [read $view]
close $view
set values {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set start [string first "values(\"" $text [string first "timing_type : $kind;" $text]]
  if { $start < 0 || ![scan [string range $text [expr {$start + 8}] [expr {$start + 40}]] "%f" value] } {
    puts "FAIL  no $kind in the $corner view"
    exit 1
  }
  lappend values $value
}
set behind_pin [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]

# Register clock pins under a driver, through buffers, inverters and gates
proc registers_under { name } {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst $name] findITerm Y] getNet]]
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

proc late_arrival { pin } {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if { $value == "" || $value == "INF" } {
    return ""
  }
  return $value
}

# Partition pins and the registers behind them
set failures 0
set latest 0.0
foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  if { [[[$block findInst $inst] getMaster] getName] != "l2c_bank" } {
    continue
  }
  set arrival [late_arrival $inst/clk]
  if { $arrival == "" } {
    puts "FAIL  no clock arrival at $inst/clk"
    incr failures
    continue
  }
  set latest [expr {max($latest, $arrival)}]
  puts [format "Partition %s: pin at %.1f ps, registers at about %.1f ps" $inst $arrival [expr {$arrival + $behind_pin}]]
}
set aim [expr {$latest + $behind_pin}]
puts [format "Aim: %.1f ps, %.1f ps behind the latest partition pin" $aim $behind_pin]

# Each tap's registers
set taps [lsort [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] clock_tap_*]]
if { [llength $taps] == 0 } {
  puts "FAIL  no clock tree taps in $database"
  incr failures
}
foreach tap $taps {
  set times {}
  foreach pin [registers_under $tap] {
    set arrival [late_arrival $pin]
    if { $arrival != "" } {
      lappend times $arrival
    }
  }
  if { [llength $times] == 0 } {
    puts "FAIL  no timed register under $tap"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "Branch %s: %d registers, mean %.1f ps (%+.1f), %.1f to %.1f ps" \
    [string range $tap 10 end] [llength $times] $mean [expr {$mean - $aim}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
if { $failures > 0 } {
  exit 1
}
