# HAND-OFF VIEWS
# LEVEL=frozen takes the signed-off layout, LEVEL=eco the change order's, LEVEL=1g2 the
# speed grade's, LEVEL=ovf the overflow report's on the grade, LEVEL=lp the power recovery
# level's and LEVEL=ar the area recovery level's. The IR result comes from the last whole
# sign-off run of the same layout.
LEVEL ?= frozen
VIEWS_FROM_frozen := build/flow/final
VIEWS_FROM_eco := build/eco/final
VIEWS_FROM_1g2 := build/1g2/flow/final
VIEWS_FROM_ovf := build/ovf/final
VIEWS_FROM_lp := build/lp/flow/final
VIEWS_FROM_ar := build/ar/flow/final
VIEWS_RUN_frozen := build/signoff/$(TOP)
VIEWS_RUN_eco := build/signoff/$(TOP)_eco
VIEWS_RUN_1g2 := build/signoff/$(TOP)_1g2
VIEWS_RUN_ovf := build/signoff/$(TOP)_1g2_ovf
VIEWS_RUN_lp := build/signoff/$(TOP)_lp
VIEWS_RUN_ar := build/signoff/$(TOP)_ar
VIEWS_FROM = $(VIEWS_FROM_$(LEVEL))
VIEWS_RUN ?= $(VIEWS_RUN_$(LEVEL))
# The constraint files of the level: constraints/STEM_func.sdc and STEM_shift.sdc
VIEWS_SDC_STEM := $(if $(filter 1g2 ovf,$(LEVEL)),$(TOP)_1g2,$(if $(filter lp ar,$(LEVEL)),$(TOP)_lp,$(TOP)))

ifneq ($(filter views clean-views,$(MAKECMDGOALS)),)
ifeq ($(VIEWS_FROM),)
$(error LEVEL is frozen, eco, 1g2, ovf, lp or ar, not '$(LEVEL)')
endif
endif

VIEWS := build/views/$(LEVEL)
VIEWS_TIMES := $(VIEWS)/times.txt
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_ODB := $(VIEWS_FROM)/$(TOP)_final.odb
VIEWS_DEF := $(VIEWS_FROM)/$(TOP)_final.def
VIEWS_SDC := $(VIEWS_MODES:%=$(VIEWS)/sdc/$(VIEWS_SDC_STEM)_%.sdc)
VIEWS_SPEFS := $(VIEWS_CORNERS:%=$(VIEWS)/spef/$(TOP)_%.spef)
VIEWS_LIBERTY := $(VIEWS_CORNERS:%=$(VIEWS)/lib/$(TOP)_%.lib)
VIEWS_ROWS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS)/timing/$(mode)_%.row))

.PHONY: views clean-views
views: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS_SDC) $(VIEWS)/check_lef.log $(VIEWS)/check_liberty.log \
  $(VIEWS)/timing/summary.txt $(VIEWS)/ir/ir.txt
	@cat $(VIEWS)/timing/summary.txt
	@ls -l $(VIEWS) $(VIEWS)/lib $(VIEWS)/spef $(VIEWS)/sdc

clean-views:
	rm -rf $(VIEWS)

# LIBRARIES OF A CORNER
# One file a family and threshold, as the platform lists them. The kit's fast corner has a
# second SIMPLE library for RVT, which is left out.
views_libs = $(foreach vt,$(THRESHOLDS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(POWER_LIBS)

# COPIES
$(VIEWS)/$(TOP).gds: $(VIEWS_FROM)/$(TOP)_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).v: $(VIEWS_FROM)/$(TOP)_final.v
	@mkdir -p $(@D)
	cp $< $@

# The committed constraints, as sign-off reads them. They take their port budgets from the
# layout, so each mode and corner also has a resolved copy from its timing session.
$(VIEWS_SDC): $(VIEWS)/sdc/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# CHECKS
$(VIEWS)/check_lef.log: $(VIEWS)/$(TOP).lef $(VIEWS_DEF) flow/plan.tcl scripts/views.py
	python3 scripts/views.py lef $< --def $(VIEWS_DEF) --plan flow/plan.tcl --top $(TOP) | tee $@.tmp
	@mv $@.tmp $@

$(VIEWS)/check_liberty.log: $(VIEWS_LIBERTY) scripts/views.py
	python3 scripts/views.py liberty $(foreach corner,$(VIEWS_CORNERS),--lib $(corner) $(VIEWS)/lib/$(TOP)_$(corner).lib) \
	  $(VIEWS_CORNERS:%=--sdc $(VIEWS)/lib/$(TOP)_%.sdc) | tee $@.tmp
	@mv $@.tmp $@

# TIMING TABLE
$(VIEWS)/timing/summary.txt: $(VIEWS_ROWS) scripts/views.py
	python3 scripts/views.py timing $(VIEWS_ROWS) --out $@

# IR RESULT
# Read again on every call, because the sign-off run can change without any input here.
$(VIEWS)/ir/ir.txt: FORCE
	@rm -f $@
	python3 scripts/views.py ir --run $(VIEWS_RUN) --def $(VIEWS_DEF) --gds $(VIEWS_FROM)/$(TOP)_final.gds --out $(@D)

# COMPARISON OF TWO LEVELS' VIEWS
# make views-compare (VIEWS_A=1g2 VIEWS_B=ovf by default) reports which views differ, and for
# the LEF and each Liberty model in what. Both levels' views must have been built.
VIEWS_A ?= 1g2
VIEWS_B ?= ovf
.PHONY: views-compare
views-compare:
	python3 scripts/views_compare.py build/views/$(VIEWS_A) build/views/$(VIEWS_B) > build/views/compare_$(VIEWS_A)_$(VIEWS_B).txt; \
	  status=$$?; cat build/views/compare_$(VIEWS_A)_$(VIEWS_B).txt; exit $$status
