# Top static IR drop at the bumps

# Read the settings
proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out_dir [setting IR_OUT build/top/ir]
set supply [setting IR_SUPPLY_V 0.70]
set limit_pct [setting IR_LIMIT_PCT 1.6]
set bump_pitch [setting IR_BUMP_PITCH 40.0]
set pad_size [setting IR_PAD_SIZE 16.0]
set feed_size [setting IR_FEED_SIZE 1.6]
set bank_logic_mw [setting IR_BANK_LOGIC_MW 15.0]
file mkdir $out_dir

# Load the placed top and its libraries
puts "ir_top: reading [setting IR_DB {}]"
foreach lib [setting IR_LIBS [setting LIB_FILES {}]] {
  read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)

# Set wire resistance. The platform leaves M8 and M9 without a value, so
# both take 0.01 kohm/um, which is 0.4 ohm a square at their 0.04 um
# width and matches the thin M9 of sign-off.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Set macro power from the plan. A partition draws its SRAMs, 4 mW per
# 64x256, 3 mW per 128x64 and 2 mW per 64x64, plus its logic estimate.
set sram_mw [dict create fakeregfile_64x64 2.0 fakeregfile_128x64 3.0 fakeram7_64x256 4.0]
set bank_sram_mw [expr {2 * 4.0 + 3 * 3.0 + 3 * 2.0}]
set block [ord::get_db_block]
set macro_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $sram_mw $master] } {
    set power_mw [dict get $sram_mw $master]
  } elseif { $master == "l2c_bank" } {
    set power_mw [expr {$bank_sram_mw + $bank_logic_mw}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw * 1e-3}]
  set macro_mw [expr {$macro_mw + $power_mw}]
}
set_power_activity -global -activity 0.1
puts [format "ir_top: macro power %.1f mW (partitions %.1f mW each)" \
  $macro_mw [expr {$bank_sram_mw + $bank_logic_mw}]]

# Place the feed points as the sign-off's bump table does. The bumps stand
# in columns on the bump pitch about the die's middle, VSS rows half a pitch
# above VDD rows, and each bump feeds its rail's M9 straps under its pad at
# three points along each strap.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set half [expr {$pad_size / 2}]
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] != "M9" } {
          continue
        }
        dict lappend straps $net [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}
set first_x [dict create VDD [expr {fmod($die_width / 2, $bump_pitch)}]]
dict set first_x VSS [dict get $first_x VDD]
set first_y [dict create VDD [expr {$bump_pitch / 4}] VSS [expr {3 * $bump_pitch / 4}]]
set feeds [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  for { set y [dict get $first_y $net] } { $y + $half <= $die_height } { set y [expr {$y + $bump_pitch}] } {
    for { set x [dict get $first_x $net] } { $x + $half <= $die_width } { set x [expr {$x + $bump_pitch}] } {
      foreach centre [dict get $straps $net] {
        if { abs($centre - $x) > $half } {
          continue
        }
        foreach step {-6.0 0.0 6.0} {
          dict lappend feeds $net [list $centre [expr {$y + $step}]]
        }
      }
    }
  }
  if { [llength [dict get $feeds $net]] == 0 } {
    puts "ir_top: FAIL, no M9 strap of $net lies under a bump"
    exit 1
  }
}

# Solve each rail, fed only over its own pads
set worst_pct 0.0
set results {}
foreach net {VDD VSS} volts [list $supply 0.0] {
  set source_file $out_dir/$net.vsrc
  set stream [open $source_file w]
  foreach feed [dict get $feeds $net] {
    lassign $feed x y
    puts $stream [format "%.3f, %.3f, %.1f, %.3f" $x $y $feed_size $volts]
  }
  close $stream
  puts "ir_top: $net fed at [llength [dict get $feeds $net]] points under its bumps"

  check_power_grid -net $net -error_file $out_dir/$net.connectivity.rpt
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $out_dir/$net.voltage.csv

  # Read the worst node off the voltage file
  set worst_mv 0.0
  set stream [open $out_dir/$net.voltage.csv r]
  gets $stream
  while { [gets $stream line] >= 0 } {
    set fields [split $line ","]
    set node_volts [lindex $fields end]
    set drop_mv [expr {abs($node_volts - $volts) * 1000}]
    if { $drop_mv > $worst_mv } {
      set worst_mv $drop_mv
    }
  }
  close $stream
  set pct [expr {100.0 * $worst_mv / ($supply * 1000)}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  lappend results [format "%-4s %8.2f mV %6.3f %%" $net $worst_mv $pct]
}

# Report against the top's share of the drop
set report [open $out_dir/ir_top.rpt w]
foreach stream [list stdout $report] {
  puts $stream "net  worst drop  of [format %.2f $supply] V"
  foreach line $results {
    puts $stream $line
  }
  puts $stream [format "limit %.2f %%, worst %.3f %%" $limit_pct $worst_pct]
}
close $report
if { $worst_pct > $limit_pct } {
  puts "ir_top: FAIL, drop above the top's share"
  exit 1
}
puts "ir_top: PASS"
