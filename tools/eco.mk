# CHANGE ORDER: LAYOUT STAGE
# laypnr runs flow/eco.tcl on the start's database through the stock flow's run target, in a
# work folder of its own, and the stock final report and GDS merge follow as in the frozen
# flow. The patch and the variables come from mk/eco_layout.mk.
ECO_ORFS := build/eco/orfs
ECO_RESULTS := $(ECO_ORFS)/results/asap7/$(TOP)/eco
ECO_REPORTS := $(ECO_ORFS)/reports/asap7/$(TOP)/eco
ECO_LOGS := $(ECO_ORFS)/logs/asap7/$(TOP)/eco
ECO_BACKEND = $(BACKEND) WORK_HOME=$(CURDIR)/$(ECO_ORFS) FLOW_VARIANT=eco
ECO_FINAL_INPUTS = $(ECO_START_FINAL).odb $(ECO_START_FINAL).sdc $(ECO_PATCH) flow/eco.tcl \
  $(BACKEND_SETTINGS) flow/final_pre.tcl flow/final_post.tcl flow/clock_report.tcl tools/eco.mk

$(ECO_STAMPS)/final.hash: $(ECO_PATCH) $(ECO_START_FINAL).odb $(ECO_START_FINAL).sdc FORCE
	$(call stamp,$(ECO_FINAL_INPUTS),$(THRESHOLDS) $(DONT_USE) $(THREADS))

# The router must leave no marker, as in the frozen flow's route stage.
build/eco/final.done: $(ECO_STAMPS)/final.hash
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_FINAL) $@
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ln -s $(abspath $(ECO_START_FINAL).odb) $(ECO_RESULTS)/eco_start.odb
	ln -s $(abspath $(ECO_START_FINAL).sdc) $(ECO_RESULTS)/eco_start.sdc
	@start=$$(date +%s); \
	ECO_PATCH=$(CURDIR)/$(ECO_PATCH) $(ECO_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	  > /dev/null || { tail -30 $(ECO_LOGS)/eco.log; exit 1; }; \
	echo "eco-layout $$(( $$(date +%s) - start )) s" >> build/eco/times.txt
	@test -f $(ECO_REPORTS)/eco_route_drc.rpt || { echo "missing $(ECO_REPORTS)/eco_route_drc.rpt"; exit 1; }; \
	markers=$$(grep -c 'violation type' $(ECO_REPORTS)/eco_route_drc.rpt); \
	echo "router violations: $$markers" | tee $(ECO_REPORTS)/eco_route_violations.txt; \
	if [ "$$markers" != 0 ]; then \
	  grep -A2 'violation type' $(ECO_REPORTS)/eco_route_drc.rpt | head -30; \
	  echo "detailed route left $$markers markers: $(ECO_REPORTS)/eco_route_drc.rpt"; exit 1; \
	fi
	@start=$$(date +%s); \
	$(ECO_BACKEND) do-6_report do-gds && \
	mkdir -p $(ECO_FINAL) && \
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/$(TOP)_final.odb && \
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/$(TOP)_final.def && \
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(TOP)_final.gds && \
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/$(TOP)_final.v && \
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL)/$(TOP)_final.sdc && \
	echo "eco-final $$(( $$(date +%s) - start )) s" >> build/eco/times.txt
	@cat $(ECO_REPORTS)/6_final_summary.rpt
	@ls -l $(ECO_FINAL)
	@touch $@

# SLACK BY CORNER
# The start and the change order, each on its own extraction, in functional mode.
ECO_START_SPEF = $(ECO_START)/orfs/results/asap7/$(TOP)/base/6_final.spef

build/eco/slack_start.txt: $(ECO_START_FINAL).odb $(ECO_START_SPEF) flow/slack_corners.tcl
	SLACK_ODB=$(abspath $(ECO_START_FINAL).odb) SLACK_SPEF=$(abspath $(ECO_START_SPEF)) SLACK_OUT=$(CURDIR)/$@ \
	  $(ECO_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/slack_corners.tcl RUN_LOG_NAME_STEM=slack_start > /dev/null \
	  || { tail -20 $(ECO_LOGS)/slack_start.log; exit 1; }

build/eco/slack_eco.txt: build/eco/final.done flow/slack_corners.tcl
	SLACK_ODB=$(CURDIR)/$(ECO_FINAL)/$(TOP)_final.odb SLACK_SPEF=$(CURDIR)/$(ECO_RESULTS)/6_final.spef SLACK_OUT=$(CURDIR)/$@ \
	  $(ECO_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/slack_corners.tcl RUN_LOG_NAME_STEM=slack_eco > /dev/null \
	  || { tail -20 $(ECO_LOGS)/slack_eco.log; exit 1; }
