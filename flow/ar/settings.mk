# AREA RECOVERY LEVEL: WHAT DIFFERS FROM THE POWER RECOVERY LEVEL'S SETTINGS
# Read after flow/lp/config.mk, and after flow/lp/backend_config.mk from the clock tree on.

# OUTLINE, ROWS AND PINS
# Generated for the topology by scripts/ar_floorplan.py in the level's build folder, with every
# pin in release 1.3's order (make ar-floorplan-def).
export FLOORPLAN_DEF = $(RPE_AR_FLOORPLAN_DEF)
export MACRO_PLACEMENT_TCL = $(RPE_FLOW)/ar/macro_place.tcl
export RPE_AR_SLOTS := $(RPE_AR_SLOTS)

# HOLD AND SLEW AFTER GLOBAL ROUTING
# From the last repair on global routes to the flow's extraction (make ar-hold-shift), hold
# slack of the endpoints within 40 ps of zero moved by at most -11.4 ps at register data pins,
# -13.1 ps at macro inputs and -5.6 ps at scan inputs (run record "Area recovery", run B1).
# Data and macro inputs take 14 ps, scan inputs keep 12 ps.
export HOLD_SLACK_MARGIN = 14
export SCAN_HOLD_SLACK_MARGIN = 12
export POST_GLOBAL_ROUTE_TCL = $(RPE_FLOW)/ar/global_route_post.tcl
export RPE_LAST_SLEW_MARGIN = 10

# CLOCK TREE
# The power recovery level's tree, with its skew bounded: unbounded, the builder let the
# branches behind clock gates land 34.2 ps apart at sign-off (run record "Area recovery", run B3),
# over the plan's 30 ps target.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx8_ASAP7_75t_L -max_slew 60 -max_skew $(RPE_AR_MAX_SKEW)
RPE_AR_MAX_SKEW ?= 20
