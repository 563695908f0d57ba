# Layers of the top's clock trunk

# Route the trunk up the spine and the wires to the partitions' pins on M7,
# the least resistive layer that the top has, so that its estimate and its
# route agree
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [regexp {^clock_(root|trunk_[0-9_]+|pin_.*)_out$} [$net getName]] } {
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers M7 [get_nets $trunk_nets]
puts "Clock trunk nets on M7: [llength $trunk_nets]"
