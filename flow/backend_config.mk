include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# Timing repair after the tree runs in the last hook, once the constraints have been read
# again with the tree in place. The step no longer has SDC_FILE, so the path comes as RPE_SDC.
# Margins are in ps, the unit of the SDC.
# The tree is built from the north-edge entry (plan, Clock tree) in low-Vt buffers, a 24x
# buffer at the root and 12x buffers below it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(RPE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(RPE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RPE_SDC = $(RPE_ROOT)/constraints/rpe_func.sdc
# The first sign-off run found a 1 ps hold miss at FF on a scan input with a 10 ps margin,
# because the repair's wire estimate differs from extraction, so the margin is 20 ps.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(RPE_FLOW)/global_route_post.tcl

# FILL
# Filler cells only, one pair for each threshold in use: decap cells placed after routing can
# break spacing to the wires. The platform appends the decap cells of every further threshold,
# which override stops.
override export FILL_CELLS = $(foreach vt,$(patsubst %VT,%,$(ASAP7_USE_VT)),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# FINAL
export PRE_FINAL_REPORT_TCL = $(RPE_FLOW)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(RPE_FLOW)/final_post.tcl
# Neither memory has a layout, so both stay empty cells in the GDS.
export GDS_ALLOW_EMPTY = fake.*
