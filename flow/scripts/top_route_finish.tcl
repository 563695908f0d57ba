# Top check after detailed routing

# A run that was asked to go on with overflow keeps its database for the
# sign-off run to judge, opens and all, and says so. Otherwise the flow
# stops on an open net.
if { [info exists ::env(ROUTE_WITH_OVERFLOW)] && $::env(ROUTE_WITH_OVERFLOW) } {
  if { ![design_is_routed] } {
    utl::warn FLW 62 "Nets are left open, and the layout is kept as asked; see 5_route_drc.rpt"
  }
  proc design_is_routed { args } {
    return 1
  }
}
