# Top taps

# Place taps every 25 um, so every cell lies within the kit's 30 um of one.
# The spine, the middle channel and the 2 um outer strips are narrow rows
# that keep only their end taps, which also serve that distance.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
