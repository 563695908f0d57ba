# ECO settings of the top

# Keep every cell where it stands during repair, so that only new and
# resized cells need legalizing and rerouting, and go on closing the ends
# within reach as the top's repair after the tree does
set ::eco_repair_options {-skip_cell_moves}
set_opt_config -close_reachable 1 -area_per_period 10
