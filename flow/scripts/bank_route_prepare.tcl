# Bank global routing set-up

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep a quarter of M2 for detailed routing, but nothing of M3 to M6. The
# tag macros' 523 pins lie on M4 along their west edge at about 11 a
# micron, and the gcells on that edge have no more M4 tracks than pins to
# reach. The vertical wires from the south edge to the registers north of
# the tags share the 15 um of rows beside them on M3 and M5. The detailed
# router clears both with its own margin (no violations left).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M6 0.0

# Remove the congestion maps of an earlier route, because the router writes
# a map only where it leaves overflow
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]

# Hold the miss-status loop to its margin in the repair after global
# routing, as in placement; the check after routing takes it off again
read_sdc $::env(BANK_T3_MARGIN_SDC)
