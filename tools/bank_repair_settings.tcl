# Repair settings of the bank

# Go on closing the ends within reach where a few cannot meet, because one
# unreachable end otherwise made the repair keep none of its changes
set_opt_config -close_reachable 1
