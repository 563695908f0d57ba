# Top region members

source [file join [file dirname [info script]] top_wire_rc.tcl]

# The placer keeps every cell outside a group out of the group's box. So a
# cell that repair placed inside a region joins that region. Before
# placement, a cell that synthesis left without a group joins the group of
# the cells that drive it, or else that of most of its loads. Nets of more
# than eight pins, such as the resets and enables, are not counted, because
# they reach every region. Repair buffers outside every box stay free, as
# they serve long nets that belong in the spine.
set block [ord::get_db_block]

proc region_at { inst regions } {
  if { ![$inst isPlaced] } {
    return "NULL"
  }
  lassign [$inst getLocation] x y
  foreach region $regions {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return "NULL"
}

proc most_common { groups } {
  set counts [dict create]
  foreach group $groups {
    dict incr counts $group
  }
  set best "NULL"
  set best_count 0
  dict for {group count} $counts {
    if { $count > $best_count } {
      set best $group
      set best_count $count
    }
  }
  return $best
}

proc neighbour_group { inst } {
  set drivers {}
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 8 } {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if { [$other getInst] == $inst || $group == "NULL" } {
        continue
      }
      if { [$other isOutputSignal] } {
        lappend drivers $group
      } elseif { [$iterm isOutputSignal] } {
        lappend loads $group
      }
    }
  }
  if { [llength $drivers] > 0 } {
    return [most_common $drivers]
  }
  return [most_common $loads]
}

set regions [$block getRegions]
set joined [dict create]
set added 1
while { $added > 0 } {
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$inst getGroup] != "NULL" || [$master getType] != "CORE" } {
      continue
    }
    if { [$inst isPlaced] } {
      set group [region_at $inst $regions]
    } elseif { ![$master isSequential] } {
      set group [neighbour_group $inst]
    } else {
      set group "NULL"
    }
    if { $group != "NULL" } {
      $group addInst $inst
      dict incr joined [$group getName]
      incr added
    }
  }
}
dict for {name count} $joined {
  puts "Region $name: $count cells joined"
}
