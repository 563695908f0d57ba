# IR drop split between the partition and the top

# Usage: tclsh check_ir_split.tcl PARTITION_IR_DIR TOP_IR_DIR
# Each folder holds NET.voltage.csv for every rail, as the power grid
# analysis writes it (voltage in the last column).
# Shares of the supply (the Karaganda-L2C architecture, section Power)
set supply_v 0.70
set limits {partition 0.4 top 1.6 sum 2.0}
set rails {VDD VSS}

lassign $argv partition_dir top_dir
set failures 0

proc verdict { ok text } {
  if { $ok } {
    puts "check_ir_split: pass  $text"
  } else {
    puts "check_ir_split: FAIL  $text"
    incr ::failures
  }
}

# Worst drop of a rail in percent of the supply: below the supply on a
# power rail, above zero on a ground rail
proc worst_drop_pct { path rail } {
  if { ![file readable $path] || [file size $path] == 0 } {
    puts "check_ir_split: FAIL missing $path"
    exit 1
  }
  set handle [open $path]
  gets $handle header
  if { ![string match -nocase "*voltage*" $header] } {
    puts "check_ir_split: FAIL no voltage column in $path"
    exit 1
  }
  set lowest ""
  set highest ""
  set count 0
  while { [gets $handle line] >= 0 } {
    if { $line eq "" } {
      continue
    }
    set volts [lindex [split $line ","] end]
    if { ![string is double -strict $volts] } {
      puts "check_ir_split: FAIL unparsed line in $path: $line"
      exit 1
    }
    if { $lowest eq "" || $volts < $lowest } {
      set lowest $volts
    }
    if { $highest eq "" || $volts > $highest } {
      set highest $volts
    }
    incr count
  }
  close $handle
  if { $count == 0 } {
    puts "check_ir_split: FAIL no nodes in $path"
    exit 1
  }
  if { [string match -nocase "VSS*" $rail] || [string match -nocase "GND*" $rail] } {
    set drop $highest
  } else {
    set drop [expr {$::supply_v - $lowest}]
  }
  puts [format "check_ir_split: %s %s %.2f mV over %d nodes" $path $rail [expr {1000 * $drop}] $count]
  return [expr {100 * $drop / $::supply_v}]
}

foreach rail $rails {
  set partition [worst_drop_pct $partition_dir/$rail.voltage.csv $rail]
  set top [worst_drop_pct $top_dir/$rail.voltage.csv $rail]
  set sum [expr {$partition + $top}]
  foreach {level value} [list partition $partition top $top sum $sum] {
    set limit [dict get $limits $level]
    verdict [expr {$value <= $limit}] [format "%s %s drop %.3f%% (at most %.1f%%)" $rail $level $value $limit]
  }
}

if { $failures > 0 } {
  puts "check_ir_split: FAIL $failures of the checks"
  exit 1
}
puts "check_ir_split: PASS"
