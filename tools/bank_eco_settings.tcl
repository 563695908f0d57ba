# ECO settings of the bank

# Keep every cell where it stands during repair, so that only new and
# resized cells need legalizing and rerouting
set ::eco_repair_options {-skip_cell_moves}
