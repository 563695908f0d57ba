# Bank feedthrough figures

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 2_floorplan.sdc
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Route globally with the flow's layer settings where asked, else time on
# the placement
set routed [expr {[info exists ::env(REPORT_GLOBAL_ROUTE)] && $::env(REPORT_GLOBAL_ROUTE)}]
set stem $::env(REPORT_STAGE)_feedthrough[expr {$routed ? "_routed" : ""}]
if { $routed } {
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment M2 0.25
  set_global_routing_layer_adjustment M3-M6 0.0
  file delete -force $reports/${stem}_congestion.rpt
  global_route -allow_congestion -congestion_report_file $reports/${stem}_congestion.rpt
  estimate_parasitics -global_routing
  set overflow 0
  if { [file exists $reports/${stem}_congestion.rpt] } {
    set map [open $reports/${stem}_congestion.rpt]
    set overflow [regexp -all {bbox = } [read $map]]
    close $map
  }
  puts "Feedthrough: $overflow gcells overflow after global routing"
} else {
  estimate_parasitics -placement
}

# Gather the feedthrough nets: every net of a port buffer or repeater
set nets {}
foreach inst [$block getInsts] {
  if { [regexp {^ft_(north|south)_[0-9]+_} [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        dict set nets [$net getName] $net
      }
    }
  }
}
if { [dict size $nets] == 0 } {
  utl::error FLW 80 "no feedthrough repeaters in $::env(REPORT_STAGE)"
}

# Measure each net from pin to pin (routed length where routed)
proc box_center { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set route_lengths [dict create]
if { $routed } {
  report_wire_length -net [get_nets [dict keys $nets]] -global_route -file $reports/${stem}_lengths.rpt
  set lengths [open $reports/${stem}_lengths.rpt]
  foreach line [split [read $lengths] "\n"] {
    if { [regexp {^grt: (\S+) ([0-9.]+) } $line -> name length] && [dict exists $nets $name] } {
      dict set route_lengths $name $length
    }
  }
  close $lengths
  if { [dict size $route_lengths] != [dict size $nets] } {
    utl::error FLW 82 "[dict size $route_lengths] of [dict size $nets] feedthrough nets have a global route length"
  }
}
set longest 0.0
set longest_net ""
set over 0
foreach {name net} $nets {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [box_center [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    lappend points [box_center [$bterm getBBox]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set length [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  if { $routed && [dict exists $route_lengths $name] } {
    set length [expr {max($length, [dict get $route_lengths $name])}]
  }
  if { $length > 120.0 } {
    incr over
  }
  if { $length > $longest } {
    set longest $length
    set longest_net $name
  }
}
puts [format "Feedthrough: %d nets, longest %.1f um (%s), %d over 120 um" [dict size $nets] $longest $longest_net $over]

# Find the worst slew on every feedthrough pin at the slow corner
set worst_slew 0.0
set worst_pin ""
foreach {name net} $nets {
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "Feedthrough: worst slew %.1f ps at %s" $worst_slew $worst_pin]

# Time each path from its input pin to its output pin
set outputs [get_ports {ft_north_out* ft_south_out*}]
set worst_delay 0.0
set worst_path ""
set lines {}
foreach port $outputs {
  set path [find_timing_paths -to $port -path_delay max]
  set start [get_full_name [get_property $path startpoint]]
  if { ![string match ft_* $start] } {
    utl::error FLW 81 "[get_full_name $port] is reached from $start"
  }
  set points [get_property $path points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  lappend lines [format "%-20s %-20s %7.1f" $start [get_full_name $port] $delay]
  if { $delay > $worst_delay } {
    set worst_delay $delay
    set worst_path "$start to [get_full_name $port]"
  }
}
set table [open $reports/${stem}_delays.rpt w]
puts $table [join [lsort -real -decreasing -index 2 $lines] "\n"]
close $table
puts [format "Feedthrough: worst delay %.1f ps, %s (%d paths)" $worst_delay $worst_path [llength $lines]]
report_worst_slack -max
report_checks -path_delay max -through [lindex $outputs 0] -fields {slew cap} -digits 1 > $reports/${stem}_path.rpt
