# POWER RECOVERY LEVEL: WHAT DIFFERS FROM THE FROZEN BLOCK'S SETTINGS
# Read after flow/config.mk, and after flow/backend_config.mk from the clock tree on.

# CONSTRAINTS
export SDC_FILE = $(RPE_ROOT)/constraints/rpe_lp_func.sdc
export RPE_SDC = $(RPE_ROOT)/constraints/rpe_lp_func.sdc

# FIXED FLOORPLAN
# Die, core rows and every pin come from the change order's final layout, as for the grade.
export FLOORPLAN_DEF = $(RPE_ROOT)/grade/floorplan.def
export PRE_FLOORPLAN_TCL =
export IO_CONSTRAINTS =
export POST_FLOORPLAN_TCL = $(RPE_FLOW)/grade/floorplan_post.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RPE_FLOW)/grade/skip_io_post.tcl

# SPARE CELLS
export RPE_SPARE_GROUPS = $(RPE_FLOW)/lp/spare_groups.tcl

# PLACEMENT
# Switching on wires is a third of the standard cells' power. A target density of 0.70 in
# place of 0.60 shortened the global routes by 1.6% and saved 0.04 mW at the same tree and
# margins, with no gcell edge short of tracks (run record "Power recovery", run 3c).
export PLACE_DENSITY = 0.70
