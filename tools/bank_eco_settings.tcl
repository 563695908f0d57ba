# ECO settings of the bank

# Keep every cell where it stands during repair, so that only new and
# resized cells need legalizing and rerouting, and repair setup by sizing
# and buffering alone
set ::eco_repair_options {-skip_cell_moves}
set ::eco_setup_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}
