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

# Route again where the router left violations, as the ECO does, since
# extraction refuses a layout with shorts between nets (the release run of
# 2c2b4ce, repeated on 95d621c, left five after the top's detailed route)
source [file join [file dirname [info script]] route_retry.tcl]
if { [info exists ::env(TOP_ROUTE_RETRIES)] && $::env(TOP_ROUTE_RETRIES) > 0 } {
  lassign [route_again $::env(REPORTS_DIR)/5_route_drc.rpt $::all_args $::env(TOP_ROUTE_RETRIES)] left retried
  utl::info FLW 143 "Route: [dict size $retried] nets routed again, $left violations left."
}
