# Routing again where the router left violations

# Route the nets of the violations again. A repair buffer
# whose net the router ran over a partition, and which sits in a region's
# group that neither its input's driver nor its loads belong to, as repair
# can leave one in an outer strip across a partition from both, first
# leaves the group and moves to their middle, and its input net is routed
# again too.
proc violating_nets { report } {
  set names {}
  set crossing {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*srcs:} $line] } {
      set nets {}
      set over_block 0
      foreach word [lrange $line 1 end] {
        if { [string match net:* $word] } {
          lappend nets [string range $word 4 end]
        } elseif { [string match inst:* $word] } {
          set over_block 1
        }
      }
      set names [concat $names $nets]
      if { $over_block } {
        set crossing [concat $crossing $nets]
      }
    }
  }
  close $stream
  return [list [lsort -unique $names] [lsort -unique $crossing]]
}
proc net_pins { net skip } {
  set points {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] != $skip } {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}
# Take up to retries more routes of a routed block, each after moving the
# stray buffers, and return the violations left and the nets routed again
proc route_again { report route_args retries } {
  set block [ord::get_db_block]
  set route_violations [detailed_route_num_drvs]
  set touched [dict create]
  for { set retry 1 } { $retry <= $retries && $route_violations > 0 } { incr retry } {
    global_route -start_incremental
    set again [dict create]
    set shifted {}
    lassign [violating_nets $report] names crossing
    foreach name $names {
      set net [$block findNet $name]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      dict set again $name $net
      if { [lsearch -exact $crossing $name] < 0 } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { ![$iterm isOutputSignal] || [$inst isDoNotTouch] || [$inst getPlacementStatus] != "PLACED"
             || ![regexp {^(BUF|INV)x} [$master getName]]
             || ![regexp {^(load_slew|rebuffer|split|max_cap|wire|fanout)[0-9]+$} [$inst getName]] } {
          continue
        }
        set input [[$inst findITerm A] getNet]
        set group [$inst getGroup]
        if { $input == "NULL" || $group == "NULL" } {
          continue
        }
        set stray 1
        foreach other [concat [$input getITerms] [$net getITerms]] {
          if { [$other getInst] != $inst && [[$other getInst] getGroup] == $group } {
            set stray 0
          }
        }
        if { !$stray } {
          continue
        }
        set points [concat [net_pins $net $inst] [net_pins $input $inst]]
        if { [llength $points] == 0 } {
          continue
        }
        set x 0
        set y 0
        foreach point $points {
          incr x [lindex $point 0]
          incr y [lindex $point 1]
        }
        set x [expr {$x / [llength $points]}]
        set y [expr {$y / [llength $points]}]
        set box [$inst getBBox]
        set distance [ord::dbu_to_microns [expr {round(hypot($x - ([$box xMin] + [$box xMax]) / 2, $y - ([$box yMin] + [$box yMax]) / 2))}]]
        if { $distance > 20 } {
          utl::info FLW 141 [format "%s moves %.1f um to the middle of its nets %s and %s." \
            [$inst getName] $distance [$input getName] $name]
          $group removeInst $inst
          $inst setLocation $x $y
          lappend shifted $inst
          dict set again [$input getName] $input
        }
      }
    }
    if { [llength $shifted] > 0 } {
      set locked {}
      foreach inst [$block getInsts] {
        if { [lsearch -exact $shifted $inst] < 0 && [$inst getPlacementStatus] == "PLACED" } {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
    }
    foreach net [dict values $again] {
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
      dict set touched [$net getName] $net
    }
    utl::info FLW 142 "Route $retry again for $route_violations violations, on [dict size $again] nets, [llength $shifted] cells moved."
    global_route -end_incremental
    detailed_route {*}$route_args
    set route_violations [detailed_route_num_drvs]
  }
  return [list $route_violations $touched]
}
