# Metal-only respin change

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESPIN_INPUT).odb $::env(RESPIN_INPUT).sdc

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set change [file rootname [file tail $::env(RESPIN_CHANGE)]]

# Read the taps found in this database, then the change: respin_gates
# lists each spare gate as name, kind and input pins with their drivers,
# respin_flops each spare flop as name and D driver, respin_loads the base
# pins that move onto a new output. A driver is a base pin
# (INSTANCE/PIN), a port or a gate of the change. respin_late names the
# base nets, by driver, that a late output of the change gates past a load.
set respin_gates {}
set respin_flops {}
set respin_loads {}
set respin_late {}
set respin_beside {}
if { [info exists ::env(RESPIN_TAPS)] } {
  source $::env(RESPIN_TAPS)
}
source $::env(RESPIN_CHANGE)

proc respin_iterm { reference } {
  set split [string last / $reference]
  if { $split < 0 } {
    return ""
  }
  set inst_name [string range $reference 0 [expr {$split - 1}]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 120 "Respin: no instance $inst_name in the database."
  }
  set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
  if { $iterm == "NULL" } {
    utl::error FLW 121 "Respin: no pin $reference in the database."
  }
  return $iterm
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set unread_ports [dict create]

# Collect the new cells: gates by kind, flops as SDFH
set new_cells [dict create]
foreach {name kind inputs} $respin_gates {
  dict set new_cells $name [list $kind $inputs]
}
foreach {name driver} $respin_flops {
  dict set new_cells $name [list SDFH [list D $driver]]
}
set new_names [dict keys $new_cells]

# Find each base driver and load, and the points that pull each new cell
set driver_nets [dict create]
set anchors [dict create]
foreach name $new_names {
  dict set anchors $name {}
}
dict for {name cell} $new_cells {
  foreach {pin driver} [lindex $cell 1] {
    if { $driver in $new_names } {
      continue
    }
    set iterm [respin_iterm $driver]
    if { $iterm != "" } {
      set net [$iterm getNet]
      set point [center_of [$iterm getInst]]
    } else {
      set bterm [$block findBTerm $driver]
      if { $bterm == "NULL" } {
        utl::error FLW 122 "Respin: no port $driver in the database."
      }
      set net [$bterm getNet]
      # An input that the base leaves unread gets its net once the
      # incremental route has started
      if { $net == "NULL" } {
        dict set unread_ports $driver $bterm
        set net $driver
      }
      set box [$bterm getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if { $net == "NULL" } {
      utl::error FLW 123 "Respin: $driver is on no net."
    }
    dict set driver_nets $driver $net
    dict lappend anchors $name $point
  }
}
set load_iterms {}
foreach {reference name} $respin_loads {
  if { $name ni $new_names } {
    utl::error FLW 124 "Respin: load $reference names no new cell $name."
  }
  set iterm [respin_iterm $reference]
  lappend load_iterms $iterm $name
  dict lappend anchors $name [center_of [$iterm getInst]]
}

# Give a cell that touches only other new cells the mean of their points
proc mean_point { points } {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
# A flop goes beside the gates that read it, since its output carries the
# change's late paths, and not towards the logic of its next state
set neighbours [dict create]
dict for {name cell} $new_cells {
  foreach {pin driver} [lindex $cell 1] {
    if { $driver in $new_names } {
      if { [lindex [dict get $new_cells $name] 0] != "SDFH" } {
        dict lappend neighbours $name $driver
      }
      dict lappend neighbours $driver $name
    }
  }
}
set targets [dict create]
foreach name $new_names {
  if { [llength [dict get $anchors $name]] > 0 } {
    dict set targets $name [mean_point [dict get $anchors $name]]
  }
}
for {set round 0} {$round < [llength $new_names] && [dict size $targets] < [llength $new_names]} {incr round} {
  foreach name $new_names {
    if { [dict exists $targets $name] || ![dict exists $neighbours $name] } {
      continue
    }
    set points {}
    foreach other [dict get $neighbours $name] {
      if { [dict exists $targets $other] } {
        lappend points [dict get $targets $other]
      }
    }
    if { [llength $points] > 0 } {
      dict set targets $name [mean_point $points]
    }
  }
}
foreach name $new_names {
  if { ![dict exists $targets $name] } {
    utl::error FLW 125 "Respin: $name connects to nothing in the base."
  }
}
# Connected new cells pull each other: each target becomes the mean of the
# cell's base points and its new neighbours' targets, so that a gate and
# the gate that it drives do not settle at the two ends of their net
proc pulled_point { name anchors neighbours places } {
  set points [dict get $anchors $name]
  if { [dict exists $neighbours $name] } {
    foreach other [dict get $neighbours $name] {
      lappend points [dict get $places $other]
    }
  }
  return [mean_point $points]
}
for {set round 0} {$round < 20} {incr round} {
  set pulled [dict create]
  foreach name $new_names {
    dict set pulled $name [pulled_point $name $anchors $neighbours $targets]
  }
  set targets $pulled
}
# A cell that the change sets beside a base pin (a gate on a late path,
# whose delay the path cannot spare) takes that pin's place as its target
# and its spare first; the cells that it connects to then follow it. A cell
# set beside another new cell takes its spare right after that cell's, as
# near to it as a free one stands.
set beside_names {}
set beside_new [dict create]
dict for {name reference} $respin_beside {
  if { $name ni $new_names } {
    utl::error FLW 132 "Respin: $name, set beside $reference, is no new cell."
  }
  if { $reference in $new_names } {
    dict lappend beside_new $reference $name
    continue
  }
  dict set targets $name [center_of [[respin_iterm $reference] getInst]]
  lappend beside_names $name
}
set place_order {}
foreach name [concat $beside_names $new_names] {
  if { $name in $place_order || ([dict exists $respin_beside $name] && $name ni $beside_names) } {
    continue
  }
  lappend place_order $name
  if { [dict exists $beside_new $name] } {
    lappend place_order {*}[dict get $beside_new $name]
  }
}

# Free spares by kind. A gate is free while its output is on no net, a
# flop while a tie cell drives its D.
set free [dict create]
set spare_count [dict create]
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { [regexp {^(NAND2|NOR2|INV|AOI22|OAI22|XOR2|BUF)x[0-9]+_} $master -> kind] } {
    dict incr spare_count $kind
    if { [[$inst findITerm Y] getNet] == "NULL" } {
      dict lappend free $kind $inst
    }
  } elseif { [string match SDFH* $master] } {
    dict incr spare_count SDFH
    set net [[$inst findITerm D] getNet]
    if { $net != "NULL" } {
      foreach iterm [$net getITerms] {
        if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
          dict lappend free SDFH $inst
          break
        }
      }
    }
  }
}

# Take the nearest free spare of each kind, in the order of the change. A
# cell whose new neighbours already have their spares is pulled to those
# spares rather than to the neighbours' targets.
set spares [dict create]
foreach name $place_order {
  set kind [lindex [dict get $new_cells $name] 0]
  set places $targets
  dict for {other inst} $spares {
    dict set places $other [center_of $inst]
  }
  if { $name in $beside_names } {
    lassign [dict get $targets $name] target_x target_y
  } elseif { [dict exists $respin_beside $name] } {
    lassign [center_of [dict get $spares [dict get $respin_beside $name]]] target_x target_y
  } else {
    lassign [pulled_point $name $anchors $neighbours $places] target_x target_y
  }
  set best ""
  set best_distance 0
  foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
    lassign [center_of $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if { $best == "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 126 "Respin: no free $kind spare for $name."
  }
  dict set spares $name $best
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
}

# Note every cell's master and place before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Give the unread ports that the change reads their nets
dict for {name bterm} $unread_ports {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  $bterm connect $net
  dict set driver_nets $name $net
  utl::info FLW 131 "Respin: port $name gets a net."
}

# Give each new cell an output net
set touched [dict create]
set output_nets [dict create]
foreach name $new_names {
  set inst [dict get $spares $name]
  $inst setDoNotTouch 0
  set output [expr {[lindex [dict get $new_cells $name] 0] == "SDFH" ? "QN" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block respin_${change}_$name]
    [$inst findITerm $output] connect $net
  }
  dict set output_nets $name $net
  dict set touched [$net getName] $net
}

# Move each input from its tie onto its driver
foreach name $new_names {
  set inst [dict get $spares $name]
  foreach {pin driver} [lindex [dict get $new_cells $name] 1] {
    set iterm [$inst findITerm $pin]
    set tie_net [$iterm getNet]
    if { $tie_net != "NULL" } {
      dict set touched [$tie_net getName] $tie_net
      set keep [$tie_net isDoNotTouch]
      $tie_net setDoNotTouch 0
      $iterm disconnect
      $tie_net setDoNotTouch $keep
    }
    if { $driver in $new_names } {
      set net [dict get $output_nets $driver]
    } else {
      set net [dict get $driver_nets $driver]
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}

# Move the loads onto the new outputs
foreach {iterm name} $load_iterms {
  set old_net [$iterm getNet]
  if { $old_net != "NULL" } {
    dict set touched [$old_net getName] $old_net
    $iterm disconnect
  }
  $iterm connect [dict get $output_nets $name]
}

# Check that no cell moved, changed or was added
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name]
       || [dict get $before $name] != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    lappend moved $name
  }
}
if { [llength $moved] > 0 || [dict size $before] != [llength [$block getInsts]] } {
  utl::error FLW 127 "Respin: cells changed: [lrange $moved 0 9]"
}

# Destroy the wires of the touched nets and route them again, M1 left as it is
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 128 "Respin reroutes [dict size $touched] nets."
global_route -end_incremental
set route_args [list -output_drc $reports/respin_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set route_violations [detailed_route_num_drvs]

# Write the report: each new cell, the spares used of each kind, the nets
set report [open $reports/respin.rpt w]
puts $report "change $change"
set used [dict create]
foreach name $new_names {
  set inst [dict get $spares $name]
  set kind [lindex [dict get $new_cells $name] 0]
  dict incr used $kind
  lassign [center_of $inst] x y
  puts $report [format "cell %-20s %-6s %-28s %-24s at (%.2f, %.2f) um" $name $kind [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
foreach kind [lsort [dict keys $spare_count]] {
  set count [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
  puts $report [format "spares %-6s used %3d of %4d" $kind $count [dict get $spare_count $kind]]
}
set gate_count [expr {[llength $respin_gates] / 3}]
puts $report "gates $gate_count"
puts $report "flops [llength [dict keys $respin_flops]]"
puts $report "rerouted nets [dict size $touched]"
puts $report "router violations $route_violations"
close $report
puts "Respin $change: $gate_count gates, [llength [dict keys $respin_flops]] flops, [dict size $touched] nets rerouted, $route_violations router violations"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

if { $route_violations != 0 } {
  utl::error FLW 129 "Respin left $route_violations router violations."
}
