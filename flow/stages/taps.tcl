source [file join [file dirname [info script]] load.tcl]

load_stage

# ROWS AND TAPS
tapcell \
  -distance $setup(tap_distance) \
  -tapcell_master $setup(tap_cell) \
  -endcap_master $setup(tap_cell) \
  -halo_width_x 1.0 \
  -halo_width_y 1.0

save_stage
