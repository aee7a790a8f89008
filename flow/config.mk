# DESIGN
export DESIGN_NAME = rpe
export DESIGN_NICKNAME = rpe
export PLATFORM = asap7
export RPE_FLOW = $(RPE_ROOT)/flow

# SYNTHESIS
# The netlist comes from the project's own synthesis step, and is only copied in here.
export SYNTH_NETLIST_FILES = $(RPE_NETLIST)
export SDC_FILE = $(RPE_ROOT)/constraints/rpe_func.sdc
# The flow times scan_en free, so that shift paths get their hold repair too.
export RPE_SCAN_FREE = 1
export ASAP7_USE_VT ?= RVT LVT

# CORNERS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
# The memories' Liberty comes from run-time copies with the clock energy of the stated SRAM
# power (scripts/scale_macro_power.py, make macro-libs); their timing tables are the kit's.
export ADDITIONAL_LIBS = $(RPE_ROOT)/build/lib/fakeram_256x128.lib $(RPE_ROOT)/build/lib/fakeregfile_64x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The frozen block keeps release 1.0's die, core rows and pins, which the SoC's floorplan and
# the integration notes' pin map hold. They come from grade/floorplan.def, written from the
# change order's final layout of release 1.0, whose die, rows and pins are the frozen block's,
# so the outline is not sized from the cell area and the pin placer does not run. With the
# changed netlist of release 1.5 the pin placer moved 717 pins. flow/outline.tcl and
# flow/pins.tcl, which made the floorplan first, stay in the tree and run at release 1.0's
# commit (c2d3d60). The first global placement, which the scan stitching needs, then runs in
# its hook, as for the grade.
export FLOORPLAN_DEF = $(RPE_ROOT)/grade/floorplan.def
export PRE_FLOORPLAN_TCL =
export IO_CONSTRAINTS =
export POST_FLOORPLAN_TCL = $(RPE_FLOW)/grade/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(RPE_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export PRE_TAPCELL_TCL = $(RPE_FLOW)/keepout.tcl
export TAPCELL_TCL = $(RPE_FLOW)/tapcell.tcl
export PDN_TCL = $(RPE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RPE_FLOW)/grade/skip_io_post.tcl
export POST_GLOBAL_PLACE_TCL = $(RPE_FLOW)/global_place_post.tcl
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(RPE_FLOW)/resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(RPE_FLOW)/detail_place_post.tcl
