TOP := rpe
BUILD ?= build/flow
STAMPS := $(BUILD)/stamps
THREADS := 4

# VARIANT
# A speed grade builds in a folder of its own with its own constraints and layout settings
# (mk/grade.mk). The defaults are the frozen block's.
FUNC_SDC ?= constraints/rpe_func.sdc
FLOW_CONFIG ?= flow/config.mk
BACKEND_CONFIG ?= flow/backend_config.mk
# Further files that a variant's layout settings read, hashed into every layout stage. The
# frozen block reads release 1.0's floorplan and the grade's floorplan hooks.
FLOW_EXTRA_INPUTS ?= grade/floorplan.def flow/grade/floorplan_post.tcl flow/grade/skip_io_post.tcl

# RTL
# The package comes first. The behavioural clock gate of the RTL is replaced by
# flow/rpe_clock_gate.sv, which instantiates the kit's integrated clock gate.
RTL_DIR ?= rtl
RTL_FILES ?= $(wildcard $(RTL_DIR)/*_pkg.sv) $(sort $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
GATE_RTL := $(shell grep -l -E '^\s*module\s+rpe_clock_gate\b' $(RTL_FILES) /dev/null)
SYNTH_RTL := $(filter-out $(GATE_RTL),$(RTL_FILES)) flow/rpe_clock_gate.sv
ifneq ($(words $(GATE_RTL)) $(shell cat $(GATE_RTL) /dev/null | grep -c -E '^\s*module\b'),1 1)
$(error rpe_clock_gate must stand alone in one RTL file, found in '$(GATE_RTL)')
endif

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
# Synthesis maps to RVT and LVT only. The layout's repair may also take SLVT on late paths,
# and the placement check holds SLVT to at most 35% of the cells.
SYNTH_THRESHOLDS ?= RVT LVT
THRESHOLDS := $(SYNTH_THRESHOLDS) $(filter-out $(SYNTH_THRESHOLDS),SLVT)
slow_libs = $(foreach vt,$(1),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SYNTH_LIBS := $(call slow_libs,$(SYNTH_THRESHOLDS))
SLOW_LIBS := $(call slow_libs,$(THRESHOLDS))
MACROS := fakeram_256x128 fakeregfile_64x64
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(patsubst %VT,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_%_1x_220121a.lef,$(THRESHOLDS))
MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
# DFFHQx4 has no scan twin, so flip-flops map to DFFHQN, which the layout swaps for SDFH.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# STAGE RESULTS
NETLIST := $(BUILD)/synth/$(TOP)_synth.v
SOURCES := $(BUILD)/synth/rtl
ORFS_HOME := $(BUILD)/orfs
RESULTS := $(ORFS_HOME)/results/asap7/$(TOP)/base
REPORTS := $(ORFS_HOME)/reports/asap7/$(TOP)/base
DEF_DIR := $(BUILD)/def
FLOORPLAN_STEPS := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STEPS := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
PLACED_ODB := $(RESULTS)/3_5_place_dp.odb
PLACED_DEF := $(DEF_DIR)/3_5_place_dp.def
PLACED_NETLIST := $(BUILD)/3_5_place_dp.v
PICTURE := $(BUILD)/$(TOP)_placed.png
PICTURE_SMALL := $(BUILD)/$(TOP)_placed_small.png

.PHONY: all synth floorplan place picture equivalence early check-floorplan ci clean FORCE
all: place picture check-floorplan

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.done
place: $(BUILD)/place.done
picture: $(PICTURE)
check-floorplan: $(BUILD)/check_floorplan.log

# HASH STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage is redone when the content of its inputs changes, not their dates.
hash_of = $(shell cat $(1) | sha256sum | cut -c1-64)
define stamp
	@mkdir -p $(@D)
	@echo "$(call hash_of,$(1)) $(2)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# SYNTH_LIKE: the choices of an earlier synthesis, which a small change of the text is built like
SYNTH_LIKE ?=
SYNTH_INPUTS = $(SYNTH_RTL) $(GATE_RTL) $(FUNC_SDC) tools/synth.tcl tools/flow.mk $(SYNTH_LIKE)
FLOORPLAN_INPUTS = $(NETLIST) $(FUNC_SDC) $(FLOW_CONFIG) $(FLOW_EXTRA_INPUTS) \
  $(addprefix flow/,plan.tcl scan_swap.tcl macro_place.tcl keepout.tcl tapcell.tcl pdn.tcl)
PLACE_INPUTS = $(DEF_DIR)/2_4_floorplan_pdn.def $(FUNC_SDC) $(FLOW_CONFIG) $(FLOW_EXTRA_INPUTS) \
  $(addprefix flow/,scan_stitch.tcl scan_enable_tree.tcl spare_cells.tcl clear_blockages.tcl global_place_post.tcl check_place.tcl \
  resize_post.tcl detail_place_post.tcl report_timing.tcl)

$(STAMPS)/synth.hash: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE) $(THREADS))
$(STAMPS)/floorplan.hash: $(NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(THRESHOLDS) $(DONT_USE))
$(STAMPS)/place.hash: $(BUILD)/floorplan.done FORCE
	$(call stamp,$(PLACE_INPUTS),$(THRESHOLDS) $(DONT_USE))
$(STAMPS)/picture.hash: $(BUILD)/place.done FORCE
	$(call stamp,$(PLACED_DEF) flow/picture.tcl scripts/shrink_png.py,)
$(STAMPS)/check_floorplan.hash: $(BUILD)/place.done FORCE
	$(call stamp,$(PLACED_DEF) scripts/check_floorplan.tcl flow/config.mk,)

# The tool commands, and which tool runs each step: tools/flow.mk, tools/README.rst
include tools/flow.mk
include tools/backend.mk
include tools/sim.mk
include mk/signoff.mk
include mk/picture.mk
include mk/views.mk
include tools/views.mk
include mk/eco.mk
include mk/eco_layout.mk
include tools/eco.mk
include mk/grade.mk
include mk/ovf.mk
include tools/ovf.mk
include mk/lp.mk
include mk/lp_rtl.mk
include mk/ar.mk
include mk/power.mk
include mk/scan_en.mk
include mk/reproduce.mk

clean:
	rm -rf $(BUILD)/synth $(ORFS_HOME) $(DEF_DIR) $(STAMPS) $(BUILD)/*.done $(BUILD)/*.log $(PICTURE) $(PICTURE_SMALL)

# PICTURE
$(PICTURE): $(STAMPS)/picture.hash
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(CURDIR)/$@ openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1
	python3 scripts/shrink_png.py $@ $(PICTURE_SMALL) 2
	@ls -l $@ $(PICTURE_SMALL)

# FLOORPLAN AND SCAN TARGETS
$(BUILD)/check_floorplan.log: $(STAMPS)/check_floorplan.hash
	CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' CHECK_DEF=$(PLACED_DEF) CHECK_CONFIG=flow/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $@.tmp
	@mv $@.tmp $@

# CONSTRAINTS AND TAPS BEFORE ROUTING
early: $(BUILD)/place.done
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

# CONTINUOUS INTEGRATION
# Function checks of the sign-off, then the layout through placement and its checks, then the
# change order's level, the speed grade's, the overflow report's, the power recovery level's and
# the area recovery level's.
ci:
	python3 model/gen_cases.py --check
	$(MAKE) macro-libs
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) latency-sim status-sim status-sim-fault
	$(MAKE) place check-floorplan equivalence early
	$(MAKE) ci-eco
	$(MAKE) ci-grade
	$(MAKE) ci-ovf
	$(MAKE) ci-lp
	$(MAKE) ci-ar

# The change order's level: its patched copy's function checks and its constraints on the
# synthesized netlist of the patched RTL.
.PHONY: ci-eco
ci-eco: build/eco/flow/synth/$(TOP)_synth.v
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench --out build/signoff/ci_eco
	signoff run signoff/$(TOP)_eco.toml --early build/eco/flow/synth/$(TOP)_synth.v --out build/signoff/ci_eco_early

# The speed grade's lock, design and bench checks, its constraint files, its first-hit latency,
# and its constraints and taps on its placed design.
.PHONY: ci-grade
ci-grade: build/eco/src.done
	signoff run signoff/$(TOP)_1g2.toml --only lock,design,bench --out build/signoff/ci_1g2
	$(MAKE) grade-check-constraints grade-latency-sim
	$(MAKE) grade-status-sim STATUS_CLK_PS=833
	$(MAKE) grade-place grade-check-floorplan
	signoff run signoff/$(TOP)_1g2.toml --early build/1g2/flow/def/3_5_place_dp.def --out build/signoff/ci_1g2_early

# The overflow report's lock, design and bench checks, the proof of the PROPOSALS wrap, and its
# constraints on the synthesized netlist of its patched RTL. Its layout needs the grade's whole
# layout, which only make signoff builds.
.PHONY: ci-ovf
ci-ovf: build/ovf/flow/synth/$(TOP)_synth.v
	signoff run signoff/$(TOP)_1g2_ovf.toml --only lock,design,bench --out build/signoff/ci_ovf
	$(MAKE) ovf-wrap-test
	$(MAKE) status-sim $(OVF_BENCH_VARS) STATUS_CLK_PS=833
	signoff run signoff/$(TOP)_1g2_ovf.toml --early build/ovf/flow/synth/$(TOP)_synth.v --out build/signoff/ci_ovf_early

# The power recovery level's lock, design and bench checks, its constraint files, its first-hit
# latency, the trace comparison of its RTL change with its planted fault, and its constraints on
# the synthesized netlist of its RTL; then the tests of the sign-off summary and of the power
# analysis on planted faults. The proof of the RTL change runs with make signoff.
.PHONY: ci-lp
ci-lp: build/lp/src.done
	signoff run signoff/$(TOP)_lp.toml --only lock,design,bench --out build/signoff/ci_lp
	$(MAKE) lp-check-constraints lp-latency-sim lp-status-sim lp-trace-compare lp-trace-fault
	$(MAKE) lp-synth
	signoff run signoff/$(TOP)_lp.toml --early build/lp/flow/synth/$(TOP)_synth.v --out build/signoff/ci_lp_early
	$(MAKE) signoff-summary-test power-classes-test
