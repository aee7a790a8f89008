# HAND-OFF VIEWS FROM THE LAYOUT TOOL
# Every session reads the final database. Those that time it read the libraries of one corner
# only, and a timing model is written from the functional constraints without driving cells.

# environment, script, log, name in the times file
define views_session
	@mkdir -p $(VIEWS)/logs
	@start=$$(date +%s); \
	$(1) $(PNR) -threads $(THREADS) -exit $(2) > $(VIEWS)/logs/$(3).log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_TIMES)
endef

# PARASITICS
# The kit has one set of extraction rules, so the slow, typical and fast files are the same
# extraction under each corner's name.
$(VIEWS_SPEFS) &: $(VIEWS_ODB) flow/views/extract.tcl
	@mkdir -p $(VIEWS)/spef
	$(call views_session,VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS)/spef/$(TOP)_SS.spef PLATFORM_DIR=$(PLATFORM_DIR),flow/views/extract.tcl,extract)
	cp $(VIEWS)/spef/$(TOP)_SS.spef $(VIEWS)/spef/$(TOP)_TT.spef
	cp $(VIEWS)/spef/$(TOP)_SS.spef $(VIEWS)/spef/$(TOP)_FF.spef

# LEF ABSTRACT
$(VIEWS)/$(TOP).lef: $(VIEWS_ODB) flow/views/abstract.tcl
	$(call views_session,VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@,flow/views/abstract.tcl,abstract)

# TIMING MODELS
$(VIEWS)/lib/$(TOP)_%.lib: $(VIEWS)/spef/$(TOP)_%.spef $(VIEWS_ODB) constraints/$(VIEWS_SDC_STEM)_func.sdc \
  flow/views/load.tcl flow/views/model.tcl $(POWER_LIBS)
	@mkdir -p $(@D)
	$(call views_session,RPE_MODEL_VIEW=1 VIEWS_LIBS='$(call views_libs,$*)' VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$< \
	  VIEWS_SDC=constraints/$(VIEWS_SDC_STEM)_func.sdc VIEWS_SDC_OUT=$(@D)/$(TOP)_$*.sdc VIEWS_LIBRARY=$(TOP)_$* VIEWS_LIBERTY=$@,flow/views/model.tcl,model_$*)

# TIMING OF EACH MODE AND CORNER
views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS)/timing/%.row: $(VIEWS_SPEFS) $(VIEWS_ODB) $(VIEWS_MODES:%=constraints/$(VIEWS_SDC_STEM)_%.sdc) \
  flow/views/load.tcl flow/views/timing.tcl $(POWER_LIBS)
	@mkdir -p $(@D) $(VIEWS)/sdc
	$(call views_session,VIEWS_LIBS='$(call views_libs,$(call views_corner,$*))' VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(VIEWS)/spef/$(TOP)_$(call views_corner,$*).spef VIEWS_SDC=constraints/$(VIEWS_SDC_STEM)_$(call views_mode,$*).sdc \
	  VIEWS_SDC_OUT=$(VIEWS)/sdc/$(TOP)_$*.sdc VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) \
	  VIEWS_REPORT=$(@D)/$*.rpt VIEWS_ROW=$@,flow/views/timing.tcl,timing_$*)
