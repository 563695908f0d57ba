# Top region members

# Time with the top's wire estimates
source [file join [file dirname [info script]] top_wire_rc.tcl]

# The placer keeps every cell outside a group out of the group's box. So a
# cell that repair placed inside a region joins that region. Before
# placement, a cell that synthesis left without a group joins the group of
# the cells that drive it, or else that of its loads, a macro counting
# for the region it stands in. Nets of more than
# eight pins, such as the resets and enables, count only in a last round,
# because they reach every region, and there a cell joins the region of its
# net's driver, where the net's trunk starts. Repair buffers outside every
# box stay free, as they serve long nets that belong in the spine. A tie
# cell always joins the region of what it ties, wherever it was placed,
# since the placer put the ties of the FIFO files' mask pins in the spine.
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

# Take the group named most often. A tie goes to the larger group, the south
# region, because the other regions hold only their own registers' logic.
proc most_common { groups } {
  set counts [dict create]
  foreach group $groups {
    dict incr counts $group
  }
  set best "NULL"
  set best_count 0
  set best_size 0
  dict for {group count} $counts {
    set size [llength [$group getInsts]]
    if { $count > $best_count || ($count == $best_count && $size > $best_size) } {
      set best $group
      set best_count $count
      set best_size $size
    }
  }
  return $best
}

# In the strict form a cell waits until every cell that drives it has a
# group, so that groups spread from the registers forward through the logic
proc neighbour_group { inst strict { limit 8 } } {
  set drivers {}
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > $limit } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour == $inst } {
        continue
      }
      set group [$neighbour getGroup]

      # A macro is in no group: take the region it stands in, so that the
      # tie cells of a FIFO file's mask pins stay beside it
      if { [[$neighbour getMaster] isBlock] } {
        set group [region_at $neighbour [[ord::get_db_block] getRegions]]
        if { $group == "NULL" } {
          continue
        }
      }
      if { [$other isOutputSignal] } {
        if { $group == "NULL" && $strict } {
          return "WAIT"
        }
        if { $group != "NULL" } {
          lappend drivers $group
        }
      } elseif { [$iterm isOutputSignal] && $group != "NULL" } {
        lappend loads $group
      }
    }
  }
  if { [llength [lsort -unique $drivers]] == 1 } {
    return [lindex $drivers 0]
  }
  if { [llength $drivers] == 0 && [llength [lsort -unique $loads]] == 1 } {
    return [lindex $loads 0]
  }
  return [most_common $drivers]
}

# A repair buffer that stands in a region joins it only if a cell or port
# on its nets belongs there too. Repair put a buffer between two spine
# cells into the west strip, and the router could then cross the partition
# only on M6, which the partition holds (two shorts in run top-39).
proc touches_group { inst group regions } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour == $inst } {
        continue
      }
      set other_group [$neighbour getGroup]
      if { $other_group == "NULL" } {
        set other_group [region_at $neighbour $regions]
      }
      if { $other_group == $group } {
        return 1
      }
    }
  }
  return 0
}

set regions [$block getRegions]
set joined [dict create]
foreach {strict limit} {1 8 0 8 0 100000} {
  set added 1
  while { $added > 0 } {
    set added 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$inst getGroup] != "NULL" || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
        continue
      }
      if { [$inst isPlaced] && ![string match TIE* [$master getName]] } {
        set group [region_at $inst $regions]
        if { $group != "NULL" && [regexp {^(load_slew|rebuffer|split|max_length|max_cap|wire|fanout)[0-9]+$} [$inst getName]]
             && ![touches_group $inst $group $regions] } {
          set group "NULL"
        }
      } elseif { ![$master isSequential] } {
        set group [neighbour_group $inst $strict $limit]
      } else {
        set group "NULL"
      }
      if { $group != "NULL" && $group != "WAIT" } {
        $group addInst $inst
        dict incr joined [$group getName]
        incr added
      }
    }
  }
}
dict for {name count} $joined {
  puts "Region $name: $count cells joined"
}
