# Rows and taps

# The kit asks for a well tap within 30 um of every cell. Taps every 25 um, and one at
# each end of a row segment, keep the short rows in the tag pin channels covered.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
