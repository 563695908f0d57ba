# Top pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Ports whose names match a pattern, in name order
proc ports_matching { block pattern } {
  set found {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

# Confine ports to a stretch of an edge, each bus in bit order. A group must
# fit on one layer, so the buses, not whole interfaces, are grouped.
proc keep_together { edge from to names { grouped 1 } } {
  set_io_pin_constraint -region "$edge:$from-$to" -pin_names $names
  if { !$grouped } {
    return
  }
  set buses [dict create]
  foreach name $names {
    dict lappend buses [regsub {\[\d+\]$} $name ""] $name
  }
  dict for {bus bits} $buses {
    if { [llength $bits] > 1 } {
      set_io_pin_constraint -group -order -pin_names $bits
    }
  }
}

# South edge: network ports 0 and 1 to the west, 2 and 3 to the east, with
# clock, reset, scan and AHB-Lite between them. The clock pin sits on the
# spine at the middle of the edge. The network buses stay ungrouped,
# because at three tracks between pins a 128-bit bus found no run on one
# layer between the straps.
set middle [expr {$die_width / 2}]
set port_span 24.0
set edge_margin 0.5
set x $edge_margin
foreach port {0 1} {
  keep_together bottom $x [expr {$x + $port_span}] [ports_matching $block "net${port}_*"] 0
  set x [expr {$x + $port_span}]
}
keep_together bottom $x [expr {$middle - 1.0}] \
  [concat [ports_matching $block "ahb_*"] [ports_matching $block "rst_n"]]
set_io_pin_constraint -region "bottom:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]" -pin_names {clk}
set x [expr {$die_width - $edge_margin - 2 * $port_span}]
keep_together bottom [expr {$middle + 1.0}] $x \
  [concat [ports_matching $block "scan_*"]]
foreach port {2 3} {
  keep_together bottom $x [expr {$x + $port_span}] [ports_matching $block "net${port}_*"] 0
  set x [expr {$x + $port_span}]
}

# North edge: next-level ports in bank order, west to east
set bank_span [expr {($die_width - 2 * $edge_margin) / 4}]
for { set bank 0 } { $bank < 4 } { incr bank } {
  set from [expr {$edge_margin + $bank * $bank_span}]
  keep_together top $from [expr {$from + $bank_span}] [ports_matching $block "next${bank}_*"]
}

# Long edges: each data-array port beside its bank's own array pins, on
# the die edge that the bank's data-array edge faces
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "l2c_bank" } {
    continue
  }
  regexp {(\d+)} [$inst getName] -> bank
  set low $die_height
  set high 0.0
  foreach iterm [$inst getITerms] {
    if { [string match "array_*" [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      set low [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
      set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
  set box [$inst getBBox]
  set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set edge [expr {$centre < $die_width / 2 ? "left" : "right"}]

  # Widen a short stretch to 0.5 um a pin. Buses are not grouped on the
  # long edges, because the pin placer found no run of free slots on one
  # layer there for a 128-bit bus, even over 200 um.
  set names [ports_matching $block "array${bank}_*"]
  set shortfall [expr {0.5 * [llength $names] - ($high - $low)}]
  if { $shortfall > 0 } {
    set low [expr {$low - $shortfall / 2}]
    set high [expr {$high + $shortfall / 2}]
  }
  set_io_pin_constraint -region "$edge:$low-$high" -pin_names $names
  puts "Data-array port $bank on the $edge edge, y $low to $high"
}
