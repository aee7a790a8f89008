# BACK END
# The later DESIGN_CONFIG on the command line wins, so the stock steps read
# flow/backend_config.mk, which includes flow/config.mk (a variant's own, by default these).
BACKEND = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(BACKEND_CONFIG)
BACKEND_LOGS := $(ORFS_HOME)/logs/asap7/$(TOP)/base
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP)_final.def
FINAL_GDS := $(FINAL_DIR)/$(TOP)_final.gds
FINAL_NETLIST := $(FINAL_DIR)/$(TOP)_final.v
ROUTED_PICTURE := $(BUILD)/$(TOP)_routed.png

.PHONY: cts grt route final clean-backend
cts: $(BUILD)/cts.done
grt: $(BUILD)/grt.done
route: $(BUILD)/route.done
final: $(BUILD)/final.done

clean: clean-backend
clean-backend:
	rm -rf $(FINAL_DIR) $(ROUTED_PICTURE) $(BUILD)/picture_routed.log

# Further files that a variant reads from the clock tree on
BACKEND_EXTRA_INPUTS ?=
BACKEND_SETTINGS = flow/config.mk flow/backend_config.mk flow/stage_report.tcl $(FLOW_EXTRA_INPUTS) $(BACKEND_EXTRA_INPUTS)
CTS_INPUTS = $(PLACED_DEF) $(FUNC_SDC) $(BACKEND_SETTINGS) flow/cts_pre.tcl flow/cts_post.tcl
GRT_INPUTS = $(DEF_DIR)/4_1_cts.def $(BACKEND_SETTINGS) flow/global_route_post.tcl
ROUTE_INPUTS = $(DEF_DIR)/5_1_grt.def $(RESULTS)/route.guide $(BACKEND_SETTINGS)
FINAL_INPUTS = $(DEF_DIR)/5_3_fillcell.def $(BACKEND_SETTINGS) flow/final_pre.tcl flow/final_post.tcl flow/clock_report.tcl \
  flow/picture_routed.tcl

$(STAMPS)/cts.hash: $(BUILD)/place.done FORCE
	$(call stamp,$(CTS_INPUTS),$(THRESHOLDS) $(DONT_USE) $(THREADS))
$(STAMPS)/grt.hash: $(BUILD)/cts.done FORCE
	$(call stamp,$(GRT_INPUTS),$(THREADS))
$(STAMPS)/route.hash: $(BUILD)/grt.done FORCE
	$(call stamp,$(ROUTE_INPUTS),$(THREADS))
$(STAMPS)/final.hash: $(BUILD)/route.done FORCE
	$(call stamp,$(FINAL_INPUTS),)

# CLOCK TREE AND REPAIR
$(BUILD)/cts.done: $(STAMPS)/cts.hash
	@start=$$(date +%s); \
	$(BACKEND) do-3_place do-3_place.sdc do-4_1_cts do-4_cts && \
	$(call export_def,4_1_cts) && \
	echo "cts $$(( $$(date +%s) - start )) s" >> $(BUILD)/times.txt
	@cat $(REPORTS)/4_1_cts_summary.rpt
	@touch $@

# GLOBAL ROUTE
# The router stops with an error where edges stay short of tracks, and its congestion report
# then names the crowded places. Detailed routing starts only if no gcell edge is over the
# derated capacity after the last repair, or if GRT-9010 tells that all such edges still have
# free tracks.
GRT_CONGESTION = $(REPORTS)/congestion_post_recover_power.rpt

$(BUILD)/grt.done: $(STAMPS)/grt.hash
	@start=$$(date +%s); \
	if ! $(BACKEND) do-5_1_grt; then \
	  echo "global route failed; congestion: $(REPORTS)/congestion.rpt"; \
	  grep -E 'GRT-(0116|9010|9038)' $(BACKEND_LOGS)/5_1_grt.log | tail -3; \
	  exit 1; \
	fi && \
	$(call export_def,5_1_grt) && \
	echo "grt $$(( $$(date +%s) - start )) s" >> $(BUILD)/times.txt
	@{ echo "edges over derated capacity: $$(grep -c 'violation type' $(GRT_CONGESTION))"; \
	  echo "last message: $$(grep -E 'GRT-(9010|9038)' $(BACKEND_LOGS)/5_1_grt.log | tail -1)"; \
	  grep -E 'GRT-9011|GRT-0018' $(BACKEND_LOGS)/5_1_grt.log | tail -2; } | tee $(REPORTS)/5_1_grt_overflow.txt
	@cat $(REPORTS)/5_1_grt_summary.rpt
	@touch $@

# DETAILED ROUTE AND FILL
$(BUILD)/route.done: $(STAMPS)/route.hash
	@test -f $(GRT_CONGESTION) || { echo "missing $(GRT_CONGESTION)"; exit 1; }; \
	overflow=$$(grep -c 'violation type' $(GRT_CONGESTION)); \
	if [ "$$overflow" != 0 ] && ! grep -E 'GRT-(9010|9038)' $(BACKEND_LOGS)/5_1_grt.log | tail -1 | grep -q 'all have free tracks'; then \
	  echo "global route overflow on $$overflow gcell edges: no detailed route"; exit 1; \
	fi
	@start=$$(date +%s); \
	$(BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	$(call export_def,5_2_route) && $(call export_def,5_3_fillcell) && \
	echo "route $$(( $$(date +%s) - start )) s" >> $(BUILD)/times.txt
	@test -f $(REPORTS)/5_route_drc.rpt || { echo "missing $(REPORTS)/5_route_drc.rpt"; exit 1; }; \
	markers=$$(grep -c 'violation type' $(REPORTS)/5_route_drc.rpt); \
	echo "router violations: $$markers" | tee $(REPORTS)/5_2_route_violations.txt; \
	if [ "$$markers" != 0 ]; then \
	  grep -A2 'violation type' $(REPORTS)/5_route_drc.rpt | head -30; \
	  echo "detailed route left $$markers markers: $(REPORTS)/5_route_drc.rpt"; exit 1; \
	fi
	@touch $@

# FINAL VIEWS
# The final report writes the database, DEF and netlist before extraction; KLayout streams the GDS.
$(BUILD)/final.done: $(STAMPS)/final.hash
	@start=$$(date +%s); \
	$(BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	mkdir -p $(FINAL_DIR) && \
	cp $(RESULTS)/6_final.odb $(FINAL_DIR)/$(TOP)_final.odb && \
	cp $(RESULTS)/6_final.def $(FINAL_DEF) && \
	cp $(RESULTS)/6_final.gds $(FINAL_GDS) && \
	cp $(RESULTS)/6_final.v $(FINAL_NETLIST) && \
	cp $(RESULTS)/6_final.sdc $(FINAL_DIR)/$(TOP)_final.sdc && \
	echo "final $$(( $$(date +%s) - start )) s" >> $(BUILD)/times.txt
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(CURDIR)/$(ROUTED_PICTURE) \
	  openroad -exit -no_init flow/picture_routed.tcl > $(BUILD)/picture_routed.log 2>&1
	@cat $(REPORTS)/6_final_summary.rpt
	@ls -l $(FINAL_DIR) $(ROUTED_PICTURE)
	@touch $@
