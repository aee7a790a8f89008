# AREA RECOVERY LEVEL (rpe_ar)
# The power recovery level's function and netlist, laid out anew in a smaller outline. Any target
# of this Makefile runs for the level as ar-TARGET, for example ar-grt or ar-final. A topology and
# die width other than the chosen ones, each in a build folder of its own, serve the floorplan
# study (plan, Area recovery).
AR_DIR := build/ar
# Hash banks in a west column and the feature banks' tier south, in a 1.2:1 die 172.8 um tall
# (plan, Area recovery)
AR_TOPOLOGY ?= B
AR_DIE_WIDTH ?= 207.36
AR_BUILD ?= $(AR_DIR)/flow
AR_PLAN_DIR = $(AR_BUILD)/plan
AR_FLOORPLAN_DEF = $(AR_PLAN_DIR)/floorplan.def
AR_SLOTS = $(AR_PLAN_DIR)/macro_slots.tcl
AR_FILES = $(LP_FILES) $(addprefix flow/ar/,config.mk settings.mk macro_place.tcl) scripts/ar_floorplan.py \
  $(AR_FLOORPLAN_DEF) $(AR_SLOTS)
AR_BACKEND_FILES = $(LP_BACKEND_FILES) flow/ar/backend_config.mk flow/ar/global_route_post.tcl
AR_VARS = BUILD=$(AR_BUILD) RTL_DIR=$(LP_SRC)/rtl FUNC_SDC=constraints/rpe_lp_func.sdc \
  FLOW_CONFIG=flow/ar/config.mk BACKEND_CONFIG=flow/ar/backend_config.mk \
  FLOW_EXTRA_INPUTS='$(AR_FILES)' BACKEND_EXTRA_INPUTS='$(AR_BACKEND_FILES)' \
  BENCH_DESIGN=lp/design.json BENCH_DIR=$(LP_SRC)/tb \
  RPE_AR_FLOORPLAN_DEF=$(CURDIR)/$(AR_FLOORPLAN_DEF) RPE_AR_SLOTS=$(CURDIR)/$(AR_SLOTS)

# OUTLINE, ROWS, PINS AND MACRO SLOTS
.PHONY: ar-floorplan-def
ar-floorplan-def: scripts/ar_floorplan.py flow/plan.tcl grade/floorplan.def
	@mkdir -p $(AR_PLAN_DIR)
	python3 scripts/ar_floorplan.py --topology $(AR_TOPOLOGY) --die-width $(AR_DIE_WIDTH) \
	  --def $(AR_FLOORPLAN_DEF) --slots $(AR_SLOTS) | tee $(AR_PLAN_DIR)/floorplan.log

ar-%: $(LP_DIR)/src.done $(POWER_LIBS) ar-floorplan-def FORCE
	$(MAKE) --no-print-directory $* $(AR_VARS)

# SUPPLY DROP ESTIMATE
# make ar-ir-estimate IR_STAGE=3_5_place_dp: each rail's worst drop on a stage's database, fed at
# the bump map that the rule gives its outline. Only its ratio to the same estimate of the power
# recovery level, whose sign-off drop is known, is read (plan, Area recovery).
IR_STAGE ?= 3_5_place_dp
IR_DIR = $(BUILD)/ir_estimate

.PHONY: ir-estimate
ir-estimate:
	@mkdir -p $(IR_DIR)
	python3 scripts/bump_sources.py $(DEF_DIR)/2_4_floorplan_pdn.def --vsrc $(IR_DIR) > /dev/null
	IR_ODB=$(CURDIR)/$(RESULTS)/$(IR_STAGE).odb IR_VSRC=$(CURDIR)/$(IR_DIR) IR_OUT=$(CURDIR)/$(IR_DIR)/$(IR_STAGE).txt \
	  $(BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/ar/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate_$(IR_STAGE) > /dev/null || \
	  { tail -20 $(BACKEND_LOGS)/ir_estimate_$(IR_STAGE).log; exit 1; }
	@cat $(IR_DIR)/$(IR_STAGE).txt

# FLOORPLAN CHECK OF THE TOPOLOGY
# make ar-check-floorplan CHECK_STAGE=floorplan (the floorplan database), placed or final
CHECK_STAGE ?= final
check_stage_def = $(if $(filter floorplan,$(1)),$(DEF_DIR)/2_4_floorplan_pdn.def,$(if $(filter placed,$(1)),$(PLACED_DEF),$(FINAL_DEF)))
AR_CHECK_CONFIG = flow/config.mk flow/lp/settings.mk flow/ar/settings.mk

.PHONY: check-floorplan-ar
check-floorplan-ar:
	CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' CHECK_DEF=$(call check_stage_def,$(CHECK_STAGE)) \
	  CHECK_CONFIG='$(AR_CHECK_CONFIG)' CHECK_STAGE=$(CHECK_STAGE) CHECK_SPARE_GROUPS=flow/lp/spare_groups.tcl \
	  openroad -exit -no_init scripts/check_floorplan_ar.tcl 2>&1 | tee $(BUILD)/check_floorplan_$(CHECK_STAGE).log.tmp
	@grep -q "Floorplan check: all items passed" $(BUILD)/check_floorplan_$(CHECK_STAGE).log.tmp
	@mv $(BUILD)/check_floorplan_$(CHECK_STAGE).log.tmp $(BUILD)/check_floorplan_$(CHECK_STAGE).log

# The check must fail on a die over the area goal and on a feature bank moved off the boundary
# under the keep-out, each planted in a copy of the floorplan database.
AR_FAULT_DIR = $(BUILD)/check_floorplan_fault

.PHONY: check-floorplan-ar-fault
check-floorplan-ar-fault:
	@rm -rf $(AR_FAULT_DIR) && mkdir -p $(AR_FAULT_DIR)
	sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;/DIEAREA ( 0 0 ) ( 250000 \2 ) ;/' \
	  $(DEF_DIR)/2_4_floorplan_pdn.def > $(AR_FAULT_DIR)/die_area.def
	sed -E '/^    - u_feat\.g_pair\\\[0\\\]\.u_low\.u_macro / s/\+ FIXED \( ([0-9]+) /+ FIXED ( 1\1 /' \
	  $(DEF_DIR)/2_4_floorplan_pdn.def > $(AR_FAULT_DIR)/tier_boundary.def
	@for fault in die_area:'FAIL die area' tier_boundary:'FAIL tier boundary'; do \
	  name=$${fault%%:*}; item=$${fault#*:}; \
	  cmp -s $(AR_FAULT_DIR)/$$name.def $(DEF_DIR)/2_4_floorplan_pdn.def && { echo "check-floorplan-ar-fault: $$name planted nothing"; exit 1; }; \
	  CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' CHECK_DEF=$(AR_FAULT_DIR)/$$name.def \
	    CHECK_CONFIG='$(AR_CHECK_CONFIG)' CHECK_STAGE=floorplan \
	    openroad -exit -no_init scripts/check_floorplan_ar.tcl > $(AR_FAULT_DIR)/$$name.log 2>&1; status=$$?; \
	  if [ $$status = 1 ] && grep -q "^$$item" $(AR_FAULT_DIR)/$$name.log; then \
	    echo "check-floorplan-ar-fault: $$name: $$(grep "^$$item" $(AR_FAULT_DIR)/$$name.log | head -1)"; \
	  else echo "check-floorplan-ar-fault: FAIL: $$name gave status $$status without '$$item'"; exit 1; fi; \
	done; echo "check-floorplan-ar-fault: PASS"

# BUMP SOURCES
# The package's bump rule on this level's outline, committed apart from the released levels'
AR_BUMP_SOURCES := signoff/$(TOP)_ar_bumps.toml

.PHONY: bump-sources-ar
bump-sources-ar: $(BUILD)/final.done
	python3 scripts/bump_sources.py $(FINAL_DEF) --out $(AR_BUMP_SOURCES)

# CONTINUOUS INTEGRATION
# The level's lock and design checks, its floorplan database with the topology's floorplan-stage
# items and their planted faults, and the early sign-off on that database. Its RTL and netlist
# are the power recovery level's, whose other checks ci-lp runs. A run must judge something, and
# CI has no lock beside it, so the design check goes with the lock check.
.PHONY: ci-ar
ci-ar: $(LP_DIR)/src.done
	signoff run signoff/$(TOP)_ar.toml --only lock,design --out build/signoff/ci_ar
	$(MAKE) ar-floorplan
	$(MAKE) ar-check-floorplan-ar CHECK_STAGE=floorplan
	$(MAKE) ar-check-floorplan-ar-fault
	signoff run signoff/$(TOP)_ar.toml --early $(AR_DIR)/flow/def/2_4_floorplan_pdn.def --out build/signoff/ci_ar_early
