source $::env(FLOW_DIR)/open.tcl

# rows are cut back from every macro by its halo, which keeps cells off its pins
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO_Y)

source $::env(FLOW_DIR)/save.tcl
