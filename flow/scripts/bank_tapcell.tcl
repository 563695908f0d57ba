# Bank taps

# Place taps every 25 um, so every cell lies within the kit's 30 um of one.
# The rows beside the tag macros are 14.7 um wide and get end taps on both
# sides, which keeps them inside that distance too.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
