# FIRST GLOBAL PLACEMENT
# The pins are fixed, so the stock step placed nothing. The scan stitching orders each chain by
# the cells' places, so they are placed here first, with the stock step's settings.
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join [file dirname [info script]] .. scan_stitch.tcl]
