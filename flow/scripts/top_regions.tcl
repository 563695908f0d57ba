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
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set near_banks {}
foreach bank $banks {
  if { [lindex $bank 2] < $die_top / 2 } {
    lappend near_banks [lindex $bank 0]
  }
}
set channel_low 0.0
set channel_high $die_top
set north_low 0.0
foreach bank $banks {
  lassign $bank index x1 y1 x2 y2
  if { $index in $near_banks } {
    set channel_low [expr {max($channel_low, $y2)}]
  } else {
    set channel_high [expr {min($channel_high, $y1)}]
    set north_low [expr {max($north_low, $y2)}]
  }
}

# Last reset stage of each partition beside its rst_n pin in the spine, so
# that its wire to the pin stays short (the partition's rst_n budget counts
# on a register within about 20 um). The region holds only that flop and
# leaves the space open to other cells.
foreach bank $banks {
  lassign $bank index x1 y1 x2 y2
  set pin_box [[[$block findInst u_bank$index] findITerm rst_n] getBBox]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if { $x1 < $die_right - $x2 } {
    set box [list $x2 [expr {$pin_y - 10}] [expr {$x2 + 4.5}] [expr {$pin_y + 10}]]
  } else {
    set box [list [expr {$x1 - 4.5}] [expr {$pin_y - 10}] $x1 [expr {$pin_y + 10}]]
  }
  lassign $box bx1 by1 bx2 by2
  set region [odb::dbRegion_create $block bank_reset_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $bx1] [ord::microns_to_dbu $by1] \
    [ord::microns_to_dbu $bx2] [ord::microns_to_dbu $by2]
  set group [odb::dbGroup_create $region bank_reset_$index]
  foreach inst [$block getInsts] {
    if { [string match "g_bank_link\\\[$index\\\].u_bank_reset.*" [string map {\\ ""} [$inst getName]]] } {
      $group addInst $inst
      puts [format "Reset stage %s beside u_bank%d/rst_n at y %.1f" [$inst getName] $index $pin_y]
    }
  }
}

# Middle channel: the far banks' reset stages. North region: every
# next-level slice.
set channel_cells {}
set north_cells {}
foreach bank $banks {
  lassign $bank index x1 y1 x2 y2
  lappend north_cells "u_next$index.*"
  if { $index ni $near_banks } {
    lappend channel_cells "g_bank_link\\\[$index\\\].*"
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
set south_top $die_top
foreach bank $banks {
  set south_top [expr {min($south_top, [lindex $bank 2])}]
}
fence $block south_region [list 0.0 0.0 $die_right $south_top] [list "*.*" "*\$_*"] [list "g_scan*"]

# Give each tied feedthrough input its own tie cell beside its pin, just
# outside the partition, in the region that the spot falls in. The tie cells
# were placed before the partitions, so they stand anywhere until here.
proc region_group_at { block x y } {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return "NULL"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ties 0
set tied_regions [dict create]
foreach bank $banks {
  set inst [$block findInst u_bank[lindex $bank 0]]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { ![string match ft_*_in* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set tie ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]] } {
        set tie [$other getInst]
      }
    }
    if { $tie == "" } {
      continue
    }

    # Split off a tie cell of its own where the net has other loads
    if { [llength [$net getITerms]] > 2 } {
      set new_tie [odb::dbInst_create $block [$tie getMaster] "ft_tie_$ties"]
      set new_net [odb::dbNet_create $block "ft_tie_${ties}_net"]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $new_net
      $inst setDoNotTouch $kept
      foreach pin [$new_tie getITerms] {
        if { [$pin isOutputSignal] } {
          $pin connect $new_net
        }
      }
      set tie $new_tie
    }

    # Stand on the row next to the pin's edge
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set tie_width [[$tie getMaster] getWidth]
    if { [$pin_box yMin] <= [$box yMin] } {
      set y [expr {[$box yMin] - $row_height}]
    } elseif { [$pin_box yMax] >= [$box yMax] } {
      set y [$box yMax]
    } elseif { [$pin_box xMin] <= [$box xMin] } {
      set x [expr {[$box xMin] - $tie_width - $site_width}]
      set y [expr {$y / $row_height * $row_height}]
    } else {
      set x [expr {[$box xMax] + $site_width}]
      set y [expr {$y / $row_height * $row_height}]
    }
    set x [expr {$x / $site_width * $site_width}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set group [region_group_at $block $x $y]
    if { $group != "NULL" } {
      if { [$tie getGroup] != "NULL" } {
        [$tie getGroup] removeInst $tie
      }
      $group addInst $tie
      dict incr tied_regions [$group getName]
    } else {
      dict incr tied_regions spine
    }
    incr ties
  }
}
dict for {name count} $tied_regions {
  puts "Feedthrough ties beside their pins, $name: $count"
}

# Add the logic between the named cells
source [file join [file dirname [info script]] top_region_join.tcl]
