# Top global routing set-up

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep a quarter of M2 for detailed routing, as in the partition
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.0

# Remove the congestion maps of an earlier route, because the router writes
# a map only where it leaves overflow
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]

# Keep the wires over the partitions on M7, the only layer the top has
# there, so that the router does not crowd them into the spine's lower
# layers at its foot
if { [info exists ::env(TOP_CROSSING_LAYERS_TCL)] } {
  source $::env(TOP_CROSSING_LAYERS_TCL)
}
