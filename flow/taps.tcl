# Well taps and end caps

# The end caps are tap cells too, so row pieces as narrow as the channels
# between lanes keep a tap at each end and may take repeaters.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
