# Partition utilization and channel check

# Targets of the top floorplan (the Karaganda-L2C requirements, section
# Targets, and the architecture, section Floorplan)
set utilization_max 0.54
set channel_max_um 10.0
set partition_master l2c_bank

set bank_def $::env(CHECK_BANK_DEF)
set top_def $::env(CHECK_TOP_DEF)
set failures 0

proc verdict { ok text } {
  if { $ok } {
    puts "check_channels: pass  $text"
  } else {
    puts "check_channels: FAIL  $text"
    incr ::failures
  }
}

foreach file [list $bank_def $top_def] {
  if { ![file readable $file] || [file size $file] == 0 } {
    puts "check_channels: FAIL missing $file"
    exit 1
  }
}

# Load the partition
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/$macro.lef
}
puts "check_channels: reading $bank_def"
read_def $bank_def
set block [ord::get_db_block]
proc um { value } {
  return [ord::dbu_to_microns $value]
}

# Utilization: cells and taps without fill and decap, plus macros, over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
verdict [expr {$utilization <= $utilization_max}] \
  [format "partition utilization %.1f%% of %.0f um2 (at most %.0f%%)" [expr {100 * $utilization}] $core_area [expr {100 * $utilization_max}]]
set die [$block getDieArea]
set bank_width [um [$die dx]]
set bank_height [um [$die dy]]
puts [format "check_channels: partition outline %.2f x %.2f um" $bank_width $bank_height]

# Read the partitions' places from the top DEF
puts "check_channels: reading $top_def"
set handle [open $top_def]
set dbu ""
set entries {}
set inside 0
set entry ""
while { [gets $handle line] >= 0 } {
  if { !$inside } {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu
    if { [regexp {^\s*COMPONENTS\s+\d+} $line] } {
      set inside 1
    }
    continue
  }
  if { [regexp {^\s*END\s+COMPONENTS} $line] } {
    break
  }
  append entry " $line"
  if { [string first ";" $line] >= 0 } {
    lappend entries $entry
    set entry ""
  }
}
close $handle
if { $dbu eq "" || !$inside } {
  puts "check_channels: FAIL no units or no components in $top_def"
  exit 1
}
set boxes [dict create]
foreach entry $entries {
  if { ![regexp {^\s*-\s+(\S+)\s+(\S+)\s} $entry -> name master] || $master ne $partition_master } {
    continue
  }
  if { ![regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> x y orient] } {
    verdict 0 "$name is not placed"
    continue
  }
  # A turned partition swaps its sides
  if { $orient in {E W FE FW} } {
    lassign [list $bank_height $bank_width] width height
  } else {
    lassign [list $bank_width $bank_height] width height
  }
  set x0 [expr {double($x) / $dbu}]
  set y0 [expr {double($y) / $dbu}]
  dict set boxes $name [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
  puts [format "check_channels: %s %s at (%.2f, %.2f) to (%.2f, %.2f)" $name $orient $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}
if { [dict size $boxes] < 2 } {
  puts "check_channels: FAIL [dict size $boxes] partitions placed in $top_def"
  exit 1
}

# Channels: every pair of partitions that face each other along a side
set names [lsort [dict keys $boxes]]
set channels 0
foreach first $names {
  foreach second $names {
    if { [string compare $first $second] >= 0 } {
      continue
    }
    lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $second] bx0 by0 bx1 by1
    set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if { $x_overlap > 0 && $y_overlap > 0 } {
      verdict 0 "$first and $second overlap"
      continue
    }
    if { $y_overlap > 0 } {
      set gap [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
      set kind "vertical channel"
    } elseif { $x_overlap > 0 } {
      set gap [expr {max($ay0, $by0) - min($ay1, $by1)}]
      set kind "horizontal channel"
    } else {
      continue
    }
    incr channels
    verdict [expr {$gap <= $channel_max_um}] [format "%s between %s and %s %.2f um (at most %.0f um)" $kind $first $second $gap $channel_max_um]
  }
}
if { $channels == 0 } {
  verdict 0 "no two partitions face each other"
}

if { $failures > 0 } {
  puts "check_channels: FAIL $failures of the checks"
  exit 1
}
puts "check_channels: PASS"
