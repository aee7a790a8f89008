# OVERFLOW REPORT: LAYOUT STAGE
# laypnr runs flow/ovf_eco.tcl on the grade's final database through the stock flow's run
# target, in a work folder of its own, and the stock final report and GDS merge follow. The
# rule runs with the grade's variables (make ovf-final), and first holds the start to the
# grade's hashes of release 1.5.
OVF_START_HASHES := runs/release_1.5.sha256
OVF_ORFS := build/ovf/orfs
OVF_RESULTS := $(OVF_ORFS)/results/asap7/$(TOP)/ovf
OVF_REPORTS := $(OVF_ORFS)/reports/asap7/$(TOP)/ovf
OVF_LOGS := $(OVF_ORFS)/logs/asap7/$(TOP)/ovf
OVF_BACKEND = $(BACKEND) WORK_HOME=$(CURDIR)/$(OVF_ORFS) FLOW_VARIANT=ovf
OVF_FINAL_INPUTS = $(OVF_EDITS) flow/ovf_eco.tcl $(BACKEND_SETTINGS) flow/final_pre.tcl flow/final_post.tcl \
  flow/clock_report.tcl tools/ovf.mk $(OVF_START_HASHES)

$(OVF_DIR)/stamps/final.hash: $(OVF_EDITS) $(BUILD)/final.done FORCE
	$(call stamp,$(OVF_FINAL_INPUTS) $(FINAL_DIR)/$(TOP)_final.odb $(FINAL_DIR)/$(TOP)_final.sdc,$(THRESHOLDS) $(THREADS))

$(OVF_DIR)/final.done: $(OVF_DIR)/stamps/final.hash
	@mkdir -p $(OVF_DIR)
	grep ' build/1g2/flow/final/' $(OVF_START_HASHES) > $(OVF_DIR)/grade_start.sha256
	python3 scripts/layout_hash.py --check $(OVF_DIR)/grade_start.sha256
	rm -rf $(OVF_RESULTS) $(OVF_REPORTS) $(OVF_LOGS) $(OVF_FINAL) $@
	mkdir -p $(OVF_RESULTS) $(OVF_REPORTS) $(OVF_LOGS)
	ln -s $(abspath $(FINAL_DIR)/$(TOP)_final.odb) $(OVF_RESULTS)/ovf_start.odb
	ln -s $(abspath $(FINAL_DIR)/$(TOP)_final.sdc) $(OVF_RESULTS)/ovf_start.sdc
	@start=$$(date +%s); \
	OVF_EDITS=$(CURDIR)/$(OVF_EDITS) $(OVF_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/ovf_eco.tcl RUN_LOG_NAME_STEM=ovf \
	  > /dev/null || { tail -30 $(OVF_LOGS)/ovf.log; exit 1; }; \
	echo "ovf-layout $$(( $$(date +%s) - start )) s" >> $(OVF_DIR)/times.txt
	@test -f $(OVF_REPORTS)/ovf_route_drc.rpt || { echo "missing $(OVF_REPORTS)/ovf_route_drc.rpt"; exit 1; }; \
	markers=$$(grep -c 'violation type' $(OVF_REPORTS)/ovf_route_drc.rpt); \
	echo "router violations: $$markers" | tee $(OVF_REPORTS)/ovf_route_violations.txt; \
	if [ "$$markers" != 0 ]; then \
	  grep -A2 'violation type' $(OVF_REPORTS)/ovf_route_drc.rpt | head -30; \
	  echo "detailed route left $$markers markers: $(OVF_REPORTS)/ovf_route_drc.rpt"; exit 1; \
	fi
	@start=$$(date +%s); \
	$(OVF_BACKEND) do-6_report do-gds && \
	mkdir -p $(OVF_FINAL) && \
	cp $(OVF_RESULTS)/6_1_fill.sdc $(OVF_RESULTS)/6_final.sdc && \
	for kind in odb def gds v sdc; do cp $(OVF_RESULTS)/6_final.$$kind $(OVF_FINAL)/$(TOP)_final.$$kind || exit 1; done && \
	echo "ovf-final $$(( $$(date +%s) - start )) s" >> $(OVF_DIR)/times.txt
	@cat $(OVF_REPORTS)/6_final_summary.rpt
	@ls -l $(OVF_FINAL)
	@touch $@
