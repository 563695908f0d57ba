# Bank pin sides

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# List the ports whose names match one pattern, in bus order
proc ports_like { block pattern } {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] && [$bterm getSigType] == "SIGNAL" } {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

# Find the span of the narrow macros, beside which the array pins go
set low 1e9
set high 0
foreach inst [$block getInsts] {
  if { [string match fakeregfile_* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set low [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
    set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
  }
}
puts "Array pins between y $low and $high"

# Name the bits of each bus map, bit 0 first
proc bus_bits { fields } {
  set bits {}
  foreach {name width} $fields {
    if { $width == 1 } {
      lappend bits $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
  }
  return $bits
}
set crossbar_map [bus_bits {
  xbar_valid 1 xbar_line 33 xbar_member_valid 4 xbar_member_op 8
  xbar_member_source 32 xbar_member_beat 12 xbar_data 128 xbar_be 16 ack_credit 4
}]
set ack_map [bus_bits {ack_valid 4 ack_source 32 xbar_credit 1 init_done 1}]
set miss_map [bus_bits {
  next_miss_valid 1 next_miss_line 33 next_miss_sector 2 next_miss_entry 4 next_fill_ready 1
}]
set fill_map [bus_bits {
  next_fill_valid 1 next_fill_entry 4 next_fill_beat 3 next_fill_data 128 next_miss_ready 1
}]
set north_width [llength [ports_like $block ft_north_in*]]
set south_width [llength [ports_like $block ft_south_in*]]
if { $north_width != [llength $crossbar_map] || $south_width != [llength $fill_map] } {
  utl::error FLW 60 "feedthroughs of $north_width and $south_width bits do not match the bus maps"
}

# Make one column for each pair of pins that meet across the middle
# channel, as {south north}. The bank above is a copy of this one, so a
# north pin faces the south pin of its own bit of the map. The west group
# holds the crossbar and acknowledgement pins, the east group the pins
# that start or end a feedthrough.
set west_columns {}
set east_columns {}
for {set bit 0} {$bit < $north_width} {incr bit} {
  set above [expr {$bit < [llength $miss_map] ? [lindex $miss_map $bit] : ""}]
  lappend west_columns [list [lindex $crossbar_map $bit] "ft_north_out\[$bit\]"]
  lappend east_columns [list "ft_north_in\[$bit\]" $above]
}
for {set bit 0} {$bit < $south_width} {incr bit} {
  set below [expr {$bit < [llength $ack_map] ? [lindex $ack_map $bit] : ""}]
  lappend west_columns [list $below "ft_south_in\[$bit\]"]
  lappend east_columns [list "ft_south_out\[$bit\]" [lindex $fill_map $bit]]
}

# Collect the supply straps that reach the south and north edges on a layer
proc edge_straps { block layer_name die_top } {
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] != $layer_name } {
          continue
        }
        set y1 [ord::dbu_to_microns [$box yMin]]
        set y2 [ord::dbu_to_microns [$box yMax]]
        if { $y1 < 0.5 || $y2 > $die_top - 0.5 } {
          lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        }
      }
    }
  }
  return $spans
}

# Offer every M5 track, clear of the straps. A mirrored copy keeps the
# tracks of only one vertical layer in line with the top's, so every pin of
# the south and north edges goes on M5, the layer that the hops across the
# middle channel take. The line gives the first track, the step, the pin's
# width and length and its clearance from a strap, in um.
set pin_tracks {
  M5 0.012 0.048 0.024 0.084 0.12
}
set edge_margin 0.5
set free_tracks {}
foreach {layer offset step width length clearance} $pin_tracks {
  set straps [edge_straps $block $layer $die_top]
  for {set x [expr {$offset + ceil(($edge_margin - $offset) / $step) * $step}]} {$x < $die_right - $edge_margin} {set x [expr {$x + $step}]} {
    set free 1
    foreach span $straps {
      lassign $span x1 x2
      if { $x > $x1 - $clearance && $x < $x2 + $clearance } {
        set free 0
        break
      }
    }
    if { $free } {
      lappend free_tracks [list [format %.3f $x] $layer $width $length]
    }
  }
}

# Spread the columns over the tracks from the west edge on, the crossbar's
# group first
set columns [concat $west_columns $east_columns]
if { [llength $free_tracks] < [llength $columns] } {
  utl::error FLW 61 "[llength $columns] pin columns need as many M5 tracks, found [llength $free_tracks]"
}
set spread [expr {double([llength $free_tracks]) / [llength $columns]}]
set tracks {}
for {set index 0} {$index < [llength $columns]} {incr index} {
  lappend tracks [lindex $free_tracks [expr {int($index * $spread)}]]
}

# Place both pins of each column on its track, fixed
foreach column $columns track $tracks {
  lassign $track x layer width length
  lassign $column south north
  if { $south != "" } {
    place_pin -pin_name $south -layer $layer -location [list $x [expr {$length / 2}]] -pin_size [list $width $length]
  }
  if { $north != "" } {
    place_pin -pin_name $north -layer $layer -location [list $x [expr {$die_top - $length / 2}]] -pin_size [list $width $length]
  }
}
puts [format "Pin field: %d columns on M5 from x %.3f to %.3f, the crossbar's group up to x %.3f" \
  [llength $columns] [lindex $tracks 0 0] [lindex $tracks end 0] [lindex $tracks [expr {[llength $west_columns] - 1}] 0]]

# Data array on the outer (east) edge
set east [ports_like $block array_*]
set_io_pin_constraint -region right:$low-$high -pin_names $east

# Clock, reset and scan on the inner (west) edge, at the middle of the
# height where the spine's trunk and the chains meet
set west {}
foreach pattern {rst_n scan_*} {
  set west [concat $west [ports_like $block $pattern]]
}
set middle [expr {$die_top / 2.0}]
set_io_pin_constraint -region left:[expr {$middle - 10}]-[expr {$middle + 10}] -pin_names $west

# Put the clock pin at a fixed height between the top's M6 supply straps in
# both the near and the far copy. Placed with the others, it lay in line with
# a strap that ended 0.1 um from it, and the router shorted the clock to the
# strap (run top-34).
place_pin -pin_name clk -layer M6 -location [list 0 $::env(BANK_CLOCK_PIN_Y)] -pin_size {0.069 0.032}
lappend west clk

puts "Pins: [llength $columns] columns on the south and north edges, [llength $east] east, [llength $west] west"
