# POWER RECOVERY LEVEL (rpe_lp)
# Release 1.2's function, the overflow report's patched copy with the RTL change of lp/ on top,
# laid out anew at 937 ps in the change order's die and pins. Any target of this Makefile
# runs for the level as lp-TARGET, for example lp-place or lp-final.
LP_DIR := build/lp
LP_SRC := $(LP_DIR)/src
# LP_PATCHES= on the command line builds the level without the RTL change. The trace patch of
# the testbench (lp/trace.patch) is only applied to the trace comparison's own copy, because the
# level's bench writes no file.
LP_PATCHES ?= lp/rtl.patch
LP_INPUTS = $(sort $(shell find $(addprefix $(OVF_SRC)/,$(OVF_COPY)) -type f 2>/dev/null)) $(LP_PATCHES) mk/lp.mk

.PHONY: lp-src
lp-src: $(LP_DIR)/src.done

$(LP_DIR)/stamps/src.hash: $(OVF_DIR)/src.done FORCE
	$(call stamp,$(LP_INPUTS),)

$(LP_DIR)/src.done: $(LP_DIR)/stamps/src.hash
	@rm -rf $(LP_SRC) $@ && mkdir -p $(LP_SRC)
	cp -r $(addprefix $(OVF_SRC)/,$(OVF_COPY)) $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(LP_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch > $(LP_DIR)/patch.log 2>&1 || { cat $(LP_DIR)/patch.log; echo "lp-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# LAYOUT VARIANT
LP_BUILD ?= build/lp/flow
LP_FILES = constraints/rpe_lp_func.sdc grade/floorplan.def $(addprefix flow/lp/,config.mk settings.mk spare_groups.tcl) \
  $(addprefix flow/grade/,floorplan_post.tcl skip_io_post.tcl)
LP_BACKEND_FILES = $(addprefix flow/lp/,backend_config.mk power.mk cts_post.tcl global_route_post.tcl) flow/grade/scan_reorder.tcl
LP_VARS = BUILD=$(LP_BUILD) RTL_DIR=$(LP_SRC)/rtl FUNC_SDC=constraints/rpe_lp_func.sdc \
  FLOW_CONFIG=flow/lp/config.mk BACKEND_CONFIG=flow/lp/backend_config.mk \
  FLOW_EXTRA_INPUTS='$(LP_FILES)' BACKEND_EXTRA_INPUTS='$(LP_BACKEND_FILES)' \
  BENCH_DESIGN=lp/design.json BENCH_DIR=$(LP_SRC)/tb CHECK_SPARE_GROUPS=flow/lp/spare_groups.tcl

lp-%: $(LP_DIR)/src.done $(POWER_LIBS) FORCE
	$(MAKE) --no-print-directory $* $(LP_VARS)

# The period stands once in each constraint file of the level and in its design file
.PHONY: lp-check-constraints
lp-check-constraints:
	@func=$$(sed -n 's/^set clk_period \([0-9.]*\)$$/\1/p' constraints/rpe_lp_func.sdc); \
	shift=$$(sed -n 's/^set clk_period \([0-9.]*\)$$/\1/p' constraints/rpe_lp_shift.sdc); \
	design=$$(python3 -c 'import json; print(round(1000 * [c for c in json.load(open("lp/design.json"))["clocks"] if c["port"] == "clk"][0]["period_ns"]))'); \
	echo "clk period: func $$func ps, shift $$shift ps, design $$design ps"; \
	[ -n "$$func" ] && [ "$$func" = "$$shift" ] && [ "$$func" = "$$design" ] || { echo "lp-check-constraints: FAIL"; exit 1; }; \
	echo "lp-check-constraints: PASS"

# HOLD SLACK SHIFT BY ENDPOINT CLASS
# make lp-hold-shift: each hold endpoint's slack after the last repair (global routes) and on
# the flow's extraction, and how far it moved, which the level's hold margins follow.
SHIFT_DIR = $(BUILD)/hold_shift
shift_run = SHIFT_ODB=$(CURDIR)/$(RESULTS)/$(1).odb SHIFT_SPEF=$(2) SHIFT_OUT=$(CURDIR)/$(SHIFT_DIR)/$(1).txt \
  $(BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/lp/hold_shift.tcl RUN_LOG_NAME_STEM=hold_shift_$(1) > /dev/null || \
  { tail -20 $(BACKEND_LOGS)/hold_shift_$(1).log; exit 1; }

.PHONY: hold-shift
hold-shift:
	@mkdir -p $(SHIFT_DIR)
	$(call shift_run,5_1_grt,)
	$(call shift_run,6_final,$(CURDIR)/$(RESULTS)/6_final.spef)
	python3 scripts/hold_shift.py $(SHIFT_DIR)/5_1_grt.txt $(SHIFT_DIR)/6_final.txt | tee $(SHIFT_DIR)/shift.txt

# SETUP SLACK BY UNIT
# make setup-units SETUP_RUNS='build/signoff/lp_run3 build/signoff/rpe_lp': the worst setup
# slack of each unit in functional mode at SS, from each sign-off run's timing table, side by side.
SETUP_RUNS ?= build/signoff/$(TOP)_lp
SETUP_OUT ?= build/setup_units.txt

.PHONY: setup-units
setup-units:
	@mkdir -p $(dir $(SETUP_OUT))
	python3 scripts/setup_units.py $(SETUP_RUNS:%=%/timing/func/SS/sta.tsv) | tee $(SETUP_OUT)
