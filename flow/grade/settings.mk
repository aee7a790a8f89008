# SPEED GRADE 1.2 GHZ: WHAT DIFFERS FROM THE FROZEN BLOCK'S SETTINGS
# Read after flow/config.mk, and after flow/backend_config.mk from the clock tree on.

# CONSTRAINTS
export SDC_FILE = $(RPE_ROOT)/constraints/rpe_1g2_func.sdc
export RPE_SDC = $(RPE_ROOT)/constraints/rpe_1g2_func.sdc

ifneq ($(RPE_GRADE_TRIAL),1)
# FIXED FLOORPLAN
# Die, core rows and every pin come from the change order's final layout (grade/floorplan.def,
# written by scripts/grade_floorplan.py), so the outline is not sized from the cell area and
# the pin placer does not run. The utilization is reported after the floorplan.
export FLOORPLAN_DEF = $(RPE_ROOT)/grade/floorplan.def
export PRE_FLOORPLAN_TCL =
export IO_CONSTRAINTS =
export POST_FLOORPLAN_TCL = $(RPE_FLOW)/grade/floorplan_post.tcl
# With the pins fixed the flow skips its first global placement, which the scan stitching by
# location needs, so the hook places the cells first.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RPE_FLOW)/grade/skip_io_post.tcl

# CLOCK TREE AND HOLD
include $(GRADE_FLOW)hold.mk
endif
