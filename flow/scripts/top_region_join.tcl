# Top region members

# The placer keeps every cell outside a group out of its region's box. So
# each group takes in the unnamed logic that serves only its members,
# macros and ports, and, once cells are placed, every cell that repair left
# inside the box.
set block [ord::get_db_block]

proc serves_only { inst group } {
  set signal_nets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    incr signal_nets
    if { [llength [$net getITerms]] > 32 } {
      return 0
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour == $inst || [[$neighbour getMaster] isBlock] } {
        continue
      }
      if { [$neighbour getGroup] != $group } {
        return 0
      }
    }
  }
  return [expr {$signal_nets > 0}]
}

proc inside { inst boxes } {
  if { ![$inst isPlaced] } {
    return 0
  }
  lassign [$inst getLocation] x y
  foreach box $boxes {
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      return 1
    }
  }
  return 0
}

foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  set group [lindex [$region getGroups] 0]
  set joined 0
  set added 1
  while { $added > 0 } {
    set added 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$inst getGroup] != "NULL" || [$master getType] != "CORE" } {
        continue
      }
      if { [inside $inst $boxes] || (![$master isSequential] && [serves_only $inst $group]) } {
        $group addInst $inst
        incr added
      }
    }
    incr joined $added
  }
  puts "Region [$region getName]: $joined cells joined"
}
