# SPEED GRADE 1.2 GHZ (rpe_1g2)
# The change order's sources (build/eco/src) at 833 ps in the change order's die and pins, built
# in a folder of its own with its own constraints and layout settings. Any target of this
# Makefile runs for the grade as grade-TARGET, for example grade-place or grade-final.
# GRADE_TRIAL=1 builds the trial of the frozen flow at 833 ps, in build/1g2/trial.
GRADE_TRIAL ?= 0
GRADE_BUILD ?= $(if $(filter 1,$(GRADE_TRIAL)),build/1g2/trial,build/1g2/flow)
GRADE_SYNTH_THRESHOLDS ?= RVT LVT
GRADE_FILES = constraints/rpe_1g2_func.sdc flow/config.mk flow/backend_config.mk grade/floorplan.def \
  $(wildcard $(addprefix flow/grade/,config.mk backend_config.mk settings.mk hold.mk floorplan_post.tcl \
  skip_io_post.tcl cts_post.tcl scan_reorder.tcl))
GRADE_VARS = BUILD=$(GRADE_BUILD) RTL_DIR=build/eco/src/rtl FUNC_SDC=constraints/rpe_1g2_func.sdc \
  FLOW_CONFIG=flow/grade/config.mk BACKEND_CONFIG=flow/grade/backend_config.mk \
  FLOW_EXTRA_INPUTS='$(GRADE_FILES)' SYNTH_THRESHOLDS='$(GRADE_SYNTH_THRESHOLDS)' \
  RPE_GRADE_TRIAL=$(GRADE_TRIAL) BENCH_DESIGN=grade/design.json BENCH_DIR=build/eco/src/tb

.PHONY: grade-check-constraints
grade-%: build/eco/src.done $(POWER_LIBS) FORCE
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# The period stands once in each of the grade's constraint files and in its design file, and
# the three must agree.
grade-check-constraints:
	@func=$$(sed -n 's/^set clk_period \([0-9.]*\)$$/\1/p' constraints/rpe_1g2_func.sdc); \
	shift=$$(sed -n 's/^set clk_period \([0-9.]*\)$$/\1/p' constraints/rpe_1g2_shift.sdc); \
	design=$$(python3 -c 'import json; print(round(1000 * [c for c in json.load(open("grade/design.json"))["clocks"] if c["port"] == "clk"][0]["period_ns"]))'); \
	echo "clk period: func $$func ps, shift $$shift ps, design $$design ps"; \
	[ -n "$$func" ] && [ "$$func" = "$$shift" ] && [ "$$func" = "$$design" ] || { echo "grade-check-constraints: FAIL"; exit 1; }; \
	echo "grade-check-constraints: PASS"

# WORST PATH BY CLASS
# make grade-path-classes CLASS_STAGE=3_5_place_dp (or 4_cts, 6_final): functional mode at SS,
# propagated clocks from the tree on, the extraction at 6_final.
CLASS_STAGE ?= 6_final
CLASS_OUT = $(BUILD)/path_classes_$(CLASS_STAGE).txt

.PHONY: path-classes
path-classes:
	CLASS_ODB=$(CURDIR)/$(RESULTS)/$(CLASS_STAGE).odb \
	CLASS_SPEF=$(if $(filter 6_final,$(CLASS_STAGE)),$(CURDIR)/$(RESULTS)/6_final.spef) \
	CLASS_PROPAGATED=$(if $(filter 4_% 5_% 6_%,$(CLASS_STAGE)),1,0) CLASS_OUT=$(CURDIR)/$(CLASS_OUT) \
	  $(BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/grade/path_classes.tcl RUN_LOG_NAME_STEM=path_classes_$(CLASS_STAGE) \
	  > /dev/null || { tail -20 $(BACKEND_LOGS)/path_classes_$(CLASS_STAGE).log; exit 1; }
	@cat $(CLASS_OUT)

# CLOCK ARRIVALS BY BRANCH
# make grade-skew-trace: the final layout in functional mode at SS, with the arrivals at the
# register clock pins grouped by clock gate, tree depth, unit and region, the clock paths of
# the earliest and the latest register, and the skew on the worst paths. The sign-off reads
# its register skew on its own extraction, which SKEW_SPEF=build/signoff/rpe_1g2/parasitics/SS.spef
# gives here.
SKEW_SPEF ?= $(RESULTS)/6_final.spef
SKEW_OUT = $(BUILD)/skew_trace.txt

.PHONY: skew-trace
skew-trace:
	SKEW_ODB=$(CURDIR)/$(RESULTS)/6_final.odb SKEW_PARASITICS=$(abspath $(SKEW_SPEF)) SKEW_OUT=$(CURDIR)/$(SKEW_OUT) \
	  $(BACKEND) run RUN_SCRIPT=$(CURDIR)/scripts/clock_skew_trace.tcl RUN_LOG_NAME_STEM=skew_trace \
	  > /dev/null || { tail -20 $(BACKEND_LOGS)/skew_trace.log; exit 1; }
	@cat $(SKEW_OUT)

# FLOORPLAN AND SCAN TARGETS ON THE FINAL LAYOUT
.PHONY: check-floorplan-final
check-floorplan-final: $(BUILD)/final.done
	CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' CHECK_DEF=$(FINAL_DEF) CHECK_CONFIG=flow/config.mk CHECK_SPARE_GROUPS=$(CHECK_SPARE_GROUPS) \
	  openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan_final.log.tmp
	@grep -q "Floorplan check: all items passed" $(BUILD)/check_floorplan_final.log.tmp
	@mv $(BUILD)/check_floorplan_final.log.tmp $(BUILD)/check_floorplan_final.log

# HOLD BUFFERS BY ENDPOINT CLASS
# make hold-buffers for a level's final netlist (grade-hold-buffers for the grade)
.PHONY: hold-buffers
hold-buffers: $(BUILD)/final.done
	python3 scripts/hold_buffers.py $(FINAL_NETLIST) --cells $(KIT_MODELS) --macros $(MACRO_MODELS) | tee $(BUILD)/hold_buffers.txt
