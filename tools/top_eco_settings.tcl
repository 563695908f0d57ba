# ECO settings of the top

# Keep every cell where it stands during repair, so that only resized
# cells need legalizing and rerouting, repair setup by sizing alone, and
# close the ends within reach as the top's repair after the tree does.
# Allowed to buffer, the repair added 406 buffers on top-37 with the views
# of bank-35, and the router left 10 to 43 violations behind them.
set ::eco_repair_options {-skip_cell_moves}
set ::eco_setup_options {-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp}
set_opt_config -close_reachable 1 -area_per_period 10
