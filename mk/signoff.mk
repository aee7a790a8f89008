# MACRO POWER VIEWS
# The kit's macro Liberty charges far more clock energy than the SRAM budget allows, and the
# sign-off can only add to it. The flow and the sign-off read these copies instead.
POWER_LIB_DIR ?= build/lib
POWER_LIBS := $(MACROS:%=$(POWER_LIB_DIR)/%.lib)

.PHONY: macro-libs bump-sources signoff
macro-libs: $(POWER_LIBS)

$(POWER_LIBS) &: scripts/scale_macro_power.py $(MACRO_LIBS)
	python3 scripts/scale_macro_power.py --kit $(LIB_DIR) --out $(POWER_LIB_DIR)

# The layout reads the copies from the floorplan on, and the early sign-off times with them.
$(STAMPS)/floorplan.hash: | $(POWER_LIBS)
early: | $(POWER_LIBS)

# BUMP SOURCES
# Feed points of the supply bumps on the top straps, for the IR check. The fragment is
# committed, and the sign-off target fails if the final layout's straps no longer give it.
BUMP_SOURCES := signoff/$(TOP)_bumps.toml

bump-sources: $(BUILD)/final.done
	python3 scripts/bump_sources.py $(FINAL_DEF) --out $(BUMP_SOURCES)

# SIGN-OFF
# The layout is built first. Every check after it runs even when an earlier one fails, so that
# one run shows all that is open, and each failure is noted in a list. The target passes only
# if that list stays empty and the verdict is SIGNOFF PASS: an open verdict exits 0 from the
# sign-off, but it is no sign-off.
SIGNOFF_OUT := build/signoff/$(TOP)
SIGNOFF_FAILED := $(SIGNOFF_OUT).failed
SIGNOFF_ARGS ?=
# The sign-off's own jobs; its results do not depend on them, unlike the layout's threads
SIGNOFF_JOBS ?= 8
verdict_of = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(1) 2>/dev/null || echo none

# LEVELS
# make signoff takes the frozen block, its change order, the speed grade, the overflow report
# on the grade, the power recovery level and the area recovery level in turn, and LEVEL (frozen,
# eco, 1g2, ovf, lp or ar) on the command line takes one. It fails unless every released level
# gives SIGNOFF PASS and passes the project's scripts. The area recovery level passes its
# scripts too, and its sign-off may also be SIGNOFF OPEN, where every failed item is a row of
# signoff/pending. That verdict is reported apart.
SIGNOFF_LEVELS := $(if $(filter command line,$(origin LEVEL)),$(LEVEL),frozen eco 1g2 ovf lp ar)
SIGNOFF_SUMMARY := build/signoff/levels.txt

ifneq ($(filter signoff signoff-frozen,$(MAKECMDGOALS)),)
ifneq ($(BUILD),build/flow)
$(error the sign-off configuration reads the layout under build/flow, not $(BUILD))
endif
ifneq ($(filter-out frozen eco 1g2 ovf lp ar,$(SIGNOFF_LEVELS)),)
$(error LEVEL is frozen, eco, 1g2, ovf, lp or ar, not '$(LEVEL)')
endif
endif

.PHONY: signoff-frozen signoff-1g2 signoff-ovf signoff-lp signoff-ar signoff-summary
signoff: $(POWER_LIBS)
	@mkdir -p $(dir $(SIGNOFF_SUMMARY)) && rm -f $(SIGNOFF_SUMMARY)
	@$(foreach level,$(SIGNOFF_LEVELS),$(MAKE) --no-print-directory signoff-$(level); \
	  echo "$(level) $$? $(call level_run,$(level))/report.json" >> $(SIGNOFF_SUMMARY);)
	@$(MAKE) --no-print-directory signoff-summary

# The summary reads each level's target status and sign-off report, and passes only if every
# released level gave SIGNOFF PASS and the area recovery level PASS or OPEN, each with its
# target passed.
level_run = $(if $(filter frozen,$(1)),$(SIGNOFF_OUT),$(if $(filter eco,$(1)),$(ECO_SIGNOFF_OUT),$(if $(filter 1g2,$(1)),$(GRADE_SIGNOFF_OUT),$(if $(filter ovf,$(1)),$(OVF_SIGNOFF_OUT),$(if $(filter lp,$(1)),$(LP_SIGNOFF_OUT),$(AR_SIGNOFF_OUT))))))
signoff-summary:
	python3 scripts/signoff_levels.py $(SIGNOFF_SUMMARY) --open-allowed ar

signoff-frozen: $(BUILD)/final.done $(POWER_LIBS)
	@mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED) $(SIGNOFF_OUT)/report.json
	$(MAKE) --no-print-directory check-floorplan || echo check-floorplan >> $(SIGNOFF_FAILED)
	python3 scripts/bump_sources.py $(FINAL_DEF) --check $(BUMP_SOURCES) || echo bump-sources >> $(SIGNOFF_FAILED)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || echo signoff >> $(SIGNOFF_FAILED)
	@verdict=$$($(call verdict_of,$(SIGNOFF_OUT)/report.json)); echo "sign-off verdict: $$verdict"; \
	  [ "$$verdict" = PASS ] || echo "verdict $$verdict" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory scan-sim SIM_NETLIST=$(FINAL_NETLIST) || echo scan-sim >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory reset-sim SIM_NETLIST=$(FINAL_NETLIST) || echo reset-sim >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory status-sim || echo status-sim >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory status-sim-fault || echo status-sim-fault >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory scan-en-window SCAN_EN_RUN=$(SIGNOFF_OUT) || echo scan-en-window >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory scan-en-window-fault SCAN_EN_RUN=$(SIGNOFF_OUT) || echo scan-en-window-fault >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "frozen block sign-off failed:" $$(cat $(SIGNOFF_FAILED) | paste -sd, -); exit 1; fi
	@echo "make signoff-frozen: every part passed"

# SIGN-OFF OF THE CHANGE ORDER
# The change order is applied to the frozen final layout above and judged on its own, with the
# project's scripts on its final netlist and layout.
ECO_SIGNOFF_OUT := build/signoff/$(TOP)_eco
ECO_SIGNOFF_FAILED := $(ECO_SIGNOFF_OUT).failed
ECO_FINAL_DEF := build/eco/final/$(TOP)_final.def
ECO_FINAL_NETLIST := build/eco/final/$(TOP)_final.v

.PHONY: signoff-eco eco-check-floorplan
signoff-eco: build/eco/final.done $(POWER_LIBS)
	@mkdir -p $(dir $(ECO_SIGNOFF_FAILED)) && rm -f $(ECO_SIGNOFF_FAILED) $(ECO_SIGNOFF_OUT)/report.json
	$(MAKE) --no-print-directory eco-check-floorplan || echo check-floorplan >> $(ECO_SIGNOFF_FAILED)
	python3 scripts/bump_sources.py $(ECO_FINAL_DEF) --check $(BUMP_SOURCES) || echo bump-sources >> $(ECO_SIGNOFF_FAILED)
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || echo signoff >> $(ECO_SIGNOFF_FAILED)
	@verdict=$$($(call verdict_of,$(ECO_SIGNOFF_OUT)/report.json)); echo "change order sign-off verdict: $$verdict"; \
	  [ "$$verdict" = PASS ] || echo "verdict $$verdict" >> $(ECO_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory scan-sim SIM_NETLIST=$(ECO_FINAL_NETLIST) SIM_DIR=build/eco/sim SIM_STITCH_REPORT= \
	  || echo scan-sim >> $(ECO_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory reset-sim SIM_NETLIST=$(ECO_FINAL_NETLIST) SIM_DIR=build/eco/sim RTL_DIR=build/eco/src/rtl \
	  || echo reset-sim >> $(ECO_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory status-sim SIM_DIR=build/eco/sim RTL_DIR=build/eco/src/rtl || echo status-sim >> $(ECO_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory scan-en-window SCAN_EN_RUN=$(ECO_SIGNOFF_OUT) || echo scan-en-window >> $(ECO_SIGNOFF_FAILED)
	@if [ -s $(ECO_SIGNOFF_FAILED) ]; then echo "change order sign-off failed:" $$(cat $(ECO_SIGNOFF_FAILED) | paste -sd, -); exit 1; fi
	@echo "make signoff-eco: every part passed"

eco-check-floorplan: build/eco/final.done
	CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' CHECK_DEF=$(ECO_FINAL_DEF) CHECK_CONFIG=flow/config.mk CHECK_LEVEL=eco \
	  openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee build/eco/check_floorplan.log.tmp
	@grep -q "Floorplan check: all items passed" build/eco/check_floorplan.log.tmp
	@mv build/eco/check_floorplan.log.tmp build/eco/check_floorplan.log

# SIGN-OFF OF THE SPEED GRADE
# The grade is laid out anew in the change order's die and pins, and judged with the same
# scripts.
GRADE_SIGNOFF_OUT := build/signoff/$(TOP)_1g2
GRADE_SIGNOFF_FAILED := $(GRADE_SIGNOFF_OUT).failed
GRADE_FINAL := build/1g2/flow/final
GRADE_FINAL_DEF := $(GRADE_FINAL)/$(TOP)_final.def
GRADE_FINAL_NETLIST := $(GRADE_FINAL)/$(TOP)_final.v

signoff-1g2: build/eco/final.done $(POWER_LIBS)
	@mkdir -p $(dir $(GRADE_SIGNOFF_FAILED)) && rm -f $(GRADE_SIGNOFF_FAILED) $(GRADE_SIGNOFF_OUT)/report.json
	$(MAKE) --no-print-directory grade-final || echo layout >> $(GRADE_SIGNOFF_FAILED)
	python3 scripts/grade_floorplan.py $(ECO_FINAL_DEF) --check grade/floorplan.def || echo floorplan-def >> $(GRADE_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory grade-check-constraints || echo constraints >> $(GRADE_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory grade-latency-sim || echo latency-sim >> $(GRADE_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory grade-check-floorplan-final || echo check-floorplan >> $(GRADE_SIGNOFF_FAILED)
	python3 scripts/bump_sources.py $(GRADE_FINAL_DEF) --check $(BUMP_SOURCES) || echo bump-sources >> $(GRADE_SIGNOFF_FAILED)
	signoff run signoff/$(TOP)_1g2.toml -j $(SIGNOFF_JOBS) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_ARGS) || echo signoff >> $(GRADE_SIGNOFF_FAILED)
	@verdict=$$($(call verdict_of,$(GRADE_SIGNOFF_OUT)/report.json)); echo "speed grade sign-off verdict: $$verdict"; \
	  [ "$$verdict" = PASS ] || echo "verdict $$verdict" >> $(GRADE_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory grade-scan-sim SIM_NETLIST=$(GRADE_FINAL_NETLIST) \
	  || echo scan-sim >> $(GRADE_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory grade-reset-sim SIM_NETLIST=$(GRADE_FINAL_NETLIST) || echo reset-sim >> $(GRADE_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory grade-status-sim STATUS_CLK_PS=833 || echo status-sim >> $(GRADE_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory scan-en-window SCAN_EN_RUN=$(GRADE_SIGNOFF_OUT) SCAN_EN_SDC=constraints/$(TOP)_1g2_shift.sdc \
	  || echo scan-en-window >> $(GRADE_SIGNOFF_FAILED)
	@if [ -s $(GRADE_SIGNOFF_FAILED) ]; then echo "speed grade sign-off failed:" $$(cat $(GRADE_SIGNOFF_FAILED) | paste -sd, -); exit 1; fi
	@echo "make signoff-1g2: every part passed"

# SIGN-OFF OF THE OVERFLOW REPORT
# The metal-only change on the grade's final layout, at the grade's limits. Its layout stage
# first holds the grade's final layout to the hashes of release 1.1.
OVF_SIGNOFF_OUT := build/signoff/$(TOP)_1g2_ovf
OVF_SIGNOFF_FAILED := $(OVF_SIGNOFF_OUT).failed
OVF_FINAL_DEF := build/ovf/final/$(TOP)_final.def
OVF_FINAL_NETLIST := build/ovf/final/$(TOP)_final.v
OVF_BENCH_VARS := BENCH_DESIGN=ovf/design.json BENCH_DIR=build/ovf/src/tb RTL_DIR=build/ovf/src/rtl SIM_DIR=build/ovf/sim

signoff-ovf: build/eco/final.done $(POWER_LIBS)
	@mkdir -p $(dir $(OVF_SIGNOFF_FAILED)) && rm -f $(OVF_SIGNOFF_FAILED) $(OVF_SIGNOFF_OUT)/report.json
	$(MAKE) --no-print-directory ovf-final || echo layout >> $(OVF_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory grade-check-constraints || echo constraints >> $(OVF_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory ovf-wrap-test || echo wrap-test >> $(OVF_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory latency-sim $(OVF_BENCH_VARS) || echo latency-sim >> $(OVF_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory ovf-check-floorplan || echo check-floorplan >> $(OVF_SIGNOFF_FAILED)
	python3 scripts/bump_sources.py $(OVF_FINAL_DEF) --check $(BUMP_SOURCES) || echo bump-sources >> $(OVF_SIGNOFF_FAILED)
	signoff run signoff/$(TOP)_1g2_ovf.toml -j $(SIGNOFF_JOBS) --out $(OVF_SIGNOFF_OUT) $(SIGNOFF_ARGS) || echo signoff >> $(OVF_SIGNOFF_FAILED)
	@verdict=$$($(call verdict_of,$(OVF_SIGNOFF_OUT)/report.json)); echo "overflow report sign-off verdict: $$verdict"; \
	  [ "$$verdict" = PASS ] || echo "verdict $$verdict" >> $(OVF_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory scan-sim SIM_NETLIST=$(OVF_FINAL_NETLIST) SIM_DIR=build/ovf/sim SIM_STITCH_REPORT= \
	  || echo scan-sim >> $(OVF_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory reset-sim SIM_NETLIST=$(OVF_FINAL_NETLIST) SIM_DIR=build/ovf/sim RTL_DIR=build/ovf/src/rtl \
	  || echo reset-sim >> $(OVF_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory status-sim $(OVF_BENCH_VARS) STATUS_CLK_PS=833 || echo status-sim >> $(OVF_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory scan-en-window SCAN_EN_RUN=$(OVF_SIGNOFF_OUT) SCAN_EN_SDC=constraints/$(TOP)_1g2_shift.sdc \
	  || echo scan-en-window >> $(OVF_SIGNOFF_FAILED)
	@if [ -s $(OVF_SIGNOFF_FAILED) ]; then echo "overflow report sign-off failed:" $$(cat $(OVF_SIGNOFF_FAILED) | paste -sd, -); exit 1; fi
	@echo "make signoff-ovf: every part passed"

# SIGN-OFF OF THE POWER RECOVERY LEVEL
# Laid out anew in the change order's die and pins, and judged with the grade's scripts and the
# RTL change's trace comparison and proof against release 1.2's RTL, each with its planted fault.
LP_SIGNOFF_OUT := build/signoff/$(TOP)_lp
LP_SIGNOFF_FAILED := $(LP_SIGNOFF_OUT).failed
LP_FINAL := build/lp/flow/final
LP_FINAL_DEF := $(LP_FINAL)/$(TOP)_final.def
LP_FINAL_NETLIST := $(LP_FINAL)/$(TOP)_final.v

signoff-lp: build/eco/final.done $(POWER_LIBS)
	@mkdir -p $(dir $(LP_SIGNOFF_FAILED)) && rm -f $(LP_SIGNOFF_FAILED) $(LP_SIGNOFF_OUT)/report.json
	$(MAKE) --no-print-directory lp-final || echo layout >> $(LP_SIGNOFF_FAILED)
	python3 scripts/grade_floorplan.py $(ECO_FINAL_DEF) --check grade/floorplan.def || echo floorplan-def >> $(LP_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory lp-check-constraints || echo constraints >> $(LP_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory lp-latency-sim || echo latency-sim >> $(LP_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory lp-trace-compare || echo trace-compare >> $(LP_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory lp-trace-fault || echo trace-fault >> $(LP_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory lp-rtl-proof || echo rtl-proof >> $(LP_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory lp-rtl-proof-fault || echo rtl-proof-fault >> $(LP_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory lp-check-floorplan-final || echo check-floorplan >> $(LP_SIGNOFF_FAILED)
	python3 scripts/bump_sources.py $(LP_FINAL_DEF) --check $(BUMP_SOURCES) || echo bump-sources >> $(LP_SIGNOFF_FAILED)
	signoff run signoff/$(TOP)_lp.toml -j $(SIGNOFF_JOBS) --out $(LP_SIGNOFF_OUT) $(SIGNOFF_ARGS) || echo signoff >> $(LP_SIGNOFF_FAILED)
	@verdict=$$($(call verdict_of,$(LP_SIGNOFF_OUT)/report.json)); echo "power recovery sign-off verdict: $$verdict"; \
	  [ "$$verdict" = PASS ] || echo "verdict $$verdict" >> $(LP_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory power-classes POWER_RUN=$(LP_SIGNOFF_OUT) POWER_NETLIST=$(LP_FINAL_NETLIST) \
	  POWER_OUT=build/lp/power_classes || echo power-classes >> $(LP_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory lp-scan-sim SIM_NETLIST=$(LP_FINAL_NETLIST) || echo scan-sim >> $(LP_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory lp-reset-sim SIM_NETLIST=$(LP_FINAL_NETLIST) || echo reset-sim >> $(LP_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory lp-status-sim || echo status-sim >> $(LP_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory scan-en-window SCAN_EN_RUN=$(LP_SIGNOFF_OUT) SCAN_EN_SDC=constraints/$(TOP)_lp_shift.sdc \
	  || echo scan-en-window >> $(LP_SIGNOFF_FAILED)
	@if [ -s $(LP_SIGNOFF_FAILED) ]; then echo "power recovery sign-off failed:" $$(cat $(LP_SIGNOFF_FAILED) | paste -sd, -); exit 1; fi
	@echo "make signoff-lp: every part passed"

# SIGN-OFF OF THE AREA RECOVERY LEVEL
# The power recovery level's netlist, laid out anew in the outline of the floorplan study, and
# judged with the topology's own floorplan check and the power recovery level's scripts. Its
# netlist must be the power recovery level's, byte for byte. Its sign-off may stay open on rows
# of signoff/pending, and the target then passes with the verdict OPEN, which the summary
# reports apart.
AR_SIGNOFF_OUT := build/signoff/$(TOP)_ar
AR_SIGNOFF_FAILED := $(AR_SIGNOFF_OUT).failed
AR_FINAL := build/ar/flow/final
AR_FINAL_DEF := $(AR_FINAL)/$(TOP)_final.def
AR_FINAL_NETLIST := $(AR_FINAL)/$(TOP)_final.v

signoff-ar: build/eco/final.done $(POWER_LIBS)
	@mkdir -p $(dir $(AR_SIGNOFF_FAILED)) && rm -f $(AR_SIGNOFF_FAILED) $(AR_SIGNOFF_OUT)/report.json
	$(MAKE) --no-print-directory lp-final || echo lp-layout >> $(AR_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory ar-final || echo layout >> $(AR_SIGNOFF_FAILED)
	cmp build/lp/flow/synth/$(TOP)_synth.v build/ar/flow/synth/$(TOP)_synth.v || echo netlist >> $(AR_SIGNOFF_FAILED)
	python3 scripts/grade_floorplan.py $(ECO_FINAL_DEF) --check grade/floorplan.def || echo floorplan-def >> $(AR_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory lp-check-constraints || echo constraints >> $(AR_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory ar-check-floorplan-ar CHECK_STAGE=floorplan || echo check-floorplan-floorplan >> $(AR_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory ar-check-floorplan-ar CHECK_STAGE=final || echo check-floorplan >> $(AR_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory ar-check-floorplan-ar-fault || echo check-floorplan-fault >> $(AR_SIGNOFF_FAILED)
	python3 scripts/bump_sources.py $(AR_FINAL_DEF) --check $(AR_BUMP_SOURCES) || echo bump-sources >> $(AR_SIGNOFF_FAILED)
	signoff run signoff/$(TOP)_ar.toml -j $(SIGNOFF_JOBS) --out $(AR_SIGNOFF_OUT) $(SIGNOFF_ARGS) || echo signoff >> $(AR_SIGNOFF_FAILED)
	@verdict=$$($(call verdict_of,$(AR_SIGNOFF_OUT)/report.json)); echo "area recovery sign-off verdict: $$verdict"; \
	  [ "$$verdict" = PASS ] || [ "$$verdict" = OPEN ] || echo "verdict $$verdict" >> $(AR_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory power-classes POWER_RUN=$(AR_SIGNOFF_OUT) POWER_NETLIST=$(AR_FINAL_NETLIST) \
	  POWER_OUT=build/ar/power_classes || echo power-classes >> $(AR_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory ar-scan-sim SIM_NETLIST=$(AR_FINAL_NETLIST) || echo scan-sim >> $(AR_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory ar-reset-sim SIM_NETLIST=$(AR_FINAL_NETLIST) || echo reset-sim >> $(AR_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory ar-status-sim || echo status-sim >> $(AR_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory scan-en-window SCAN_EN_RUN=$(AR_SIGNOFF_OUT) SCAN_EN_SDC=constraints/$(TOP)_lp_shift.sdc \
	  || echo scan-en-window >> $(AR_SIGNOFF_FAILED)
	@if [ -s $(AR_SIGNOFF_FAILED) ]; then echo "area recovery sign-off failed:" $$(cat $(AR_SIGNOFF_FAILED) | paste -sd, -); exit 1; fi
	@echo "make signoff-ar: every part passed, sign-off $$($(call verdict_of,$(AR_SIGNOFF_OUT)/report.json))"

# SUMMARY ON PLANTED REPORTS
# The summary must pass an open area recovery level beside five passing released levels, and
# fail a released level that is open or failed, the power recovery level open, a level whose
# target failed, and a missing report.
SUMMARY_TEST := build/signoff/summary_test

.PHONY: signoff-summary-test
signoff-summary-test:
	@rm -rf $(SUMMARY_TEST) && mkdir -p $(SUMMARY_TEST)
	@for verdict in PASS OPEN FAIL; do echo "{\"verdict\": \"$$verdict\"}" > $(SUMMARY_TEST)/$$verdict.json; done
	@run() { name=$$1; expect=$$2; shift 2; printf '%s\n' "$$@" > $(SUMMARY_TEST)/$$name.txt; \
	  python3 scripts/signoff_levels.py $(SUMMARY_TEST)/$$name.txt --open-allowed ar > $(SUMMARY_TEST)/$$name.log 2>&1; \
	  status=$$?; if { [ $$expect = pass ] && [ $$status = 0 ]; } || { [ $$expect = fail ] && [ $$status = 1 ]; }; then \
	    echo "signoff-summary-test: $$name: $$expect as expected"; else \
	    echo "signoff-summary-test: FAIL: $$name gave status $$status, expected $$expect"; cat $(SUMMARY_TEST)/$$name.log; exit 1; fi; }; \
	d=$(SUMMARY_TEST); \
	run ar_open pass "frozen 0 $$d/PASS.json" "eco 0 $$d/PASS.json" "1g2 0 $$d/PASS.json" "ovf 0 $$d/PASS.json" "lp 0 $$d/PASS.json" "ar 0 $$d/OPEN.json" && \
	run all_pass pass "frozen 0 $$d/PASS.json" "eco 0 $$d/PASS.json" "1g2 0 $$d/PASS.json" "ovf 0 $$d/PASS.json" "lp 0 $$d/PASS.json" "ar 0 $$d/PASS.json" && \
	run released_open fail "frozen 0 $$d/PASS.json" "eco 0 $$d/OPEN.json" "1g2 0 $$d/PASS.json" "ovf 0 $$d/PASS.json" "lp 0 $$d/PASS.json" "ar 0 $$d/OPEN.json" && \
	run lp_open fail "frozen 0 $$d/PASS.json" "eco 0 $$d/PASS.json" "1g2 0 $$d/PASS.json" "ovf 0 $$d/PASS.json" "lp 0 $$d/OPEN.json" "ar 0 $$d/PASS.json" && \
	run released_failed fail "frozen 1 $$d/FAIL.json" "eco 0 $$d/PASS.json" "1g2 0 $$d/PASS.json" "ovf 0 $$d/PASS.json" "lp 0 $$d/PASS.json" "ar 0 $$d/PASS.json" && \
	run ar_failed fail "frozen 0 $$d/PASS.json" "eco 0 $$d/PASS.json" "1g2 0 $$d/PASS.json" "ovf 0 $$d/PASS.json" "lp 0 $$d/PASS.json" "ar 1 $$d/FAIL.json" && \
	run ar_target_failed fail "frozen 0 $$d/PASS.json" "eco 0 $$d/PASS.json" "1g2 0 $$d/PASS.json" "ovf 0 $$d/PASS.json" "lp 0 $$d/PASS.json" "ar 1 $$d/OPEN.json" && \
	run missing_report fail "frozen 0 $$d/PASS.json" "eco 0 $$d/none.json" "1g2 0 $$d/PASS.json" "ovf 0 $$d/PASS.json" "lp 0 $$d/PASS.json" "ar 0 $$d/OPEN.json" && \
	run garbled fail "frozen zero $$d/PASS.json" && \
	echo "signoff-summary-test: PASS"
