# Tap and end cells

source $::env(FLOW_DIR)/open.tcl

# The horizontal halo is half a channel, so the channels keep no rows at all.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

source $::env(FLOW_DIR)/save.tcl
