# ECO settings of the top

# Keep every cell where it stands during repair, so that only new and
# changed cells need legalizing and rerouting, and close the ends within
# reach as the top's repair after the tree does. Setup repair may also swap
# pins, copy gates and take its last steps: by sizing alone the ECO of
# top-37 stopped 0.6 ps over zero, which sign-off read as -0.7 ps on a far
# bank's ack credit.
set ::eco_repair_options {-skip_cell_moves}
set ::eco_setup_options {-skip_buffer_removal}
set_opt_config -close_reachable 1 -area_per_period 10
