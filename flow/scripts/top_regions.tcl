# Top placement regions

set block [ord::get_db_block]
set die [$block getDieArea]

# Fence a set of registers and clock gates, found by the name of their RTL
# instance, into one box
proc fence { block name box patterns { free {} } } {
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$inst getGroup] != "NULL" || [$master getType] != "CORE" } {
      continue
    }
    set plain [string map {\\ ""} [$inst getName]]
    set kept_free 0
    foreach pattern $free {
      if { [string match $pattern $plain] } {
        set kept_free 1
      }
    }
    if { $kept_free } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $plain] } {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "Region %-16s %4d named cells in %.2f %.2f %.2f %.2f" $name $members $x1 $y1 $x2 $y2]
}

# Find the partitions and tell near from far by their height on the die
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "l2c_bank" } {
    regexp {(\d+)} [$inst getName] -> index
    set box [$inst getBBox]
    lappend banks [list $index \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set lowest [lindex [lsort -real -index 2 $banks] 0 2]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set channel_low 0.0
set channel_high $die_top
set north_low 0.0
foreach bank $banks {
  lassign $bank index x1 y1 x2 y2
  if { $y1 == $lowest } {
    set channel_low [expr {max($channel_low, $y2)}]
  } else {
    set channel_high [expr {min($channel_high, $y1)}]
    set north_low [expr {max($north_low, $y2)}]
  }
}

# Middle channel: the far banks' second lane and return registers, and the
# near banks' next-level slices. North region: the far banks' slices.
set channel_cells {}
set north_cells {}
foreach bank $banks {
  lassign $bank index x1 y1 x2 y2
  if { $y1 == $lowest } {
    lappend channel_cells "u_next$index.*"
  } else {
    lappend channel_cells "g_bank_link\\\[$index\\\].*"
    lappend north_cells "u_next$index.*"
  }
}
fence $block middle_channel [list 0.0 $channel_low $die_right $channel_high] $channel_cells
fence $block north_region [list 0.0 $north_low $die_right $die_top] $north_cells

# Outer strips: each bank's data-array port registers beside the bank, on
# the die edge that its data-array edge faces
foreach bank $banks {
  lassign $bank index x1 y1 x2 y2
  if { $x1 < $die_right - $x2 } {
    set strip [list 0.0 $y1 $x1 $y2]
  } else {
    set strip [list $x2 $y1 $die_right $y2]
  }
  fence $block array_strip_$index $strip [list "u_array$index.*"]
}

# South region: every other cell that has an RTL name, but for the lockup
# latches, which stand between a partition's scan output and the next one's
# input
fence $block south_region [list 0.0 0.0 $die_right $lowest] [list "*.*" "*\$_*"] [list "g_scan*"]

# Add the logic between the named cells
source [file join [file dirname [info script]] top_region_join.tcl]
