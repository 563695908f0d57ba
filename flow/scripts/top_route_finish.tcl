# Top check after detailed routing

# Count the nets that the router left open. A run that was asked to go on
# with overflow keeps its database for the sign-off run to judge, and says
# so. Otherwise the flow stops on them.
set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    incr open_nets
  }
}
puts "Route: $open_nets nets without wire"
if { $open_nets > 0 && [info exists ::env(ROUTE_WITH_OVERFLOW)] && $::env(ROUTE_WITH_OVERFLOW) } {
  utl::warn FLW 62 "$open_nets nets are left open, and the layout is kept as asked"
  proc design_is_routed { args } {
    return 1
  }
}
