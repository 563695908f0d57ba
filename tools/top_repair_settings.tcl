# Repair settings of the top

# Go on closing the ends within reach where a few cannot meet, and price
# speed higher than the default, because the top's regions have room and
# one unreachable end otherwise made the repair judge the whole target out
# of reach and keep none of its changes (RSZ-9960, RSZ-9933)
set_opt_config -close_reachable 1 -area_per_period 10
