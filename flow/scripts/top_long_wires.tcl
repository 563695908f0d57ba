# Top wires across the partitions

source [file join [file dirname [info script]] top_wire_rc.tcl]

# A wire over a partition can hold no repeater, because the partition has
# every row under it. So each net that reaches further up the die than a
# partition's width, which only a wire over a partition does, gets a strong
# buffer beside its driver, and the net beyond that buffer is left to the
# router.
set block [ord::get_db_block]
set buffer_cell BUFx12f_ASAP7_75t_R
set crossing 300.0

proc pin_place { object } {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set buffered 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net isSpecial] || [$net getName] in {clk scan_en rst_n} } {
    continue
  }
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if { [llength $iterms] + [llength $bterms] > 6 } {
    continue
  }

  # Find the driver and the vertical reach of the net
  set driver ""
  set low 1e12
  set high -1e12
  foreach iterm $iterms {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set place [pin_place $iterm]
    } elseif { [[$iterm getInst] isPlaced] } {
      set place [[$iterm getInst] getLocation]
    } else {
      continue
    }
    if { [$iterm isOutputSignal] } {
      set driver [list $iterm $place]
    }
    set low [expr {min($low, [lindex $place 1])}]
    set high [expr {max($high, [lindex $place 1])}]
  }
  foreach bterm $bterms {
    set place [pin_place $bterm]
    if { [$bterm getIoType] == "INPUT" } {
      set driver [list $bterm $place]
    }
    set low [expr {min($low, [lindex $place 1])}]
    set high [expr {max($high, [lindex $place 1])}]
  }
  if { $driver == "" || [ord::dbu_to_microns [expr {$high - $low}]] < $crossing } {
    continue
  }

  lassign [lindex $driver 1] x y
  set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name cross_buf -net_name cross_net]
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  incr buffered
}
puts "Crossing wires: $buffered buffered with $buffer_cell"
