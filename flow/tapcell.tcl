source [file join [file dirname [info script]] plan.tcl]

# TAPS AND END CAPS
# Row pieces under 14 um beside macros would get no tap, so tapcell drops them.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::rpe_row_halo \
  -halo_width_y $::rpe_row_halo \
  -row_min_width $::rpe_row_min
