# Bank pin sides

set block [ord::get_db_block]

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

# Crossbar and acknowledgements on the south edge, next level on the north
set south [concat [ports_like $block xbar_*] [ports_like $block ack_*]]
set north [ports_like $block next_*]
set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -region top:* -pin_names $north

# Data array on the outer (east) edge
set east [ports_like $block array_*]
set_io_pin_constraint -region right:$low-$high -pin_names $east

# Clock, reset, scan and status on the inner (west) edge, at the middle of
# the height where the spine's trunk and the chains meet
set west {}
foreach pattern {clk rst_n scan_* init_done} {
  set west [concat $west [ports_like $block $pattern]]
}
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set middle [expr {$die_top / 2.0}]
set_io_pin_constraint -region left:[expr {$middle - 10}]-[expr {$middle + 10}] -pin_names $west

puts "Pins: [llength $south] south, [llength $north] north, [llength $east] east, [llength $west] west"
