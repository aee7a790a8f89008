SYNTH := gatesyn
PNR := $(shell command -v laypnr)
EQUIV := eqcheck
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# SYNTHESIS
# The sources are copied first, so that the equivalence check later reads exactly the text
# that was synthesized, however the RTL has moved on since.
$(NETLIST): $(STAMPS)/synth.hash
	@rm -rf $(SOURCES) && mkdir -p $(SOURCES)
	@cp $(SYNTH_RTL) $(SOURCES)/
	@mkdir -p $(SOURCES)/behavioural && cp $(GATE_RTL) $(SOURCES)/behavioural/
	@start=$$(date +%s); \
	SYNTH_OUT=$(@D) SYNTH_NETLIST=$@ SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) \
	SYNTH_RTL='$(addprefix $(SOURCES)/,$(notdir $(SYNTH_RTL)))' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_LIKE=$(SYNTH_LIKE) \
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(@D)/synth.log; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(BUILD)/times.txt
	@grep -E '^cells' $(@D)/results.txt | tee $(BUILD)/cell_count.txt

# LAYOUT
# The stock flow runs each step of its own: the stamps above decide which steps are redone.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(CURDIR)/$(ORFS_HOME) OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)' ASAP7_USE_VT='$(THRESHOLDS)' \
  RPE_NETLIST=$(CURDIR)/$(NETLIST) RPE_ROOT=$(CURDIR)
export_def = mkdir -p $(DEF_DIR) && ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(DEF_DIR)/$(1).def \
  $(PNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(DEF_DIR)/$(1).log 2>&1

$(BUILD)/floorplan.done: $(STAMPS)/floorplan.hash
	@start=$$(date +%s); \
	$(ORFS) do-yosys do-1_synth $(FLOORPLAN_STEPS:%=do-%) do-2_floorplan do-2_floorplan.sdc && \
	$(foreach step,$(FLOORPLAN_STEPS),$(call export_def,$(step)) && ) \
	echo "floorplan $$(( $$(date +%s) - start )) s" >> $(BUILD)/times.txt
	@touch $@

$(BUILD)/place.done: $(STAMPS)/place.hash
	@start=$$(date +%s); \
	$(ORFS) $(PLACE_STEPS:%=do-%) && \
	$(foreach step,$(PLACE_STEPS),$(call export_def,$(step)) && ) \
	ODB_FILE=$(PLACED_ODB) VERILOG_FILE=$(CURDIR)/$(PLACED_NETLIST) \
	  $(PNR) -exit flow/write_netlist.tcl > $(BUILD)/write_netlist.log 2>&1 && \
	CHECK_ODB=$(PLACED_ODB) CHECK_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	CHECK_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) RPE_SCAN_FREE=1 \
	  $(PNR) -exit flow/check_place.tcl 2>&1 | tee $(BUILD)/check_place.log && \
	echo "place $$(( $$(date +%s) - start )) s" >> $(BUILD)/times.txt
	@touch $@

# EQUIVALENCE
# The last netlist of the flow is proved equal to the RTL in three steps, each a job of its own:
#   gate    the RTL's behavioural clock gate against the wrapper around the kit's cell
#   synth   the RTL as synthesized, with that wrapper, against the synthesized netlist
#   layout  the synthesized netlist against the placed one, scan_en low, scan outputs left out
# The checker refuses paths through the build link and inputs in its own folder, so each job
# runs in the real folder with its inputs one level below. Several clocks need control_rule off,
# so glitches on clocks and resets are not looked for.
EQUIV_DIR = $(realpath $(BUILD))/eqcheck
EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
comma := ,
space := $(subst ,, )
EQUIV_LIB_LIST = [$(subst $(space),$(comma)$(space),$(EQUIV_LIBS:%='%'))]

# job folder, top, clocks, further lines
define equiv_job
	boxes=$$(test -f $(EQUIV_DIR)/$(1)/in/golden.v.boxes && echo ", 'in/golden.v.boxes'"); \
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v'$$boxes]"; \
	  echo "  - ['in/candidate.v'$$boxes]"; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(2)"; \
	  echo "liberty_files: $(EQUIV_LIB_LIST)"; \
	  echo "clock: $(3)"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  $(4) } > $(EQUIV_DIR)/$(1)/job.yaml
	cd $(EQUIV_DIR)/$(1) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h Verdict $(EQUIV_DIR)/$(1)/eqcheck.log | sed 's/^.*Verdict/$(1): verdict/'; exit $$status
endef

# Where the reference leaves values open (x, undriven nets, full or parallel cases), an x of
# the reference may take any value.
open_values = grep -qE '^(x|undriven|full_case|parallel_case)\b' $(1) && echo dont_care || echo free

equivalence: $(BUILD)/place.done
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/gate/in $(EQUIV_DIR)/synth/in $(EQUIV_DIR)/layout/in
	$(SYNTH) ref --top rpe_clock_gate $(EQUIV_LIBS:%=--lib %) -o $(EQUIV_DIR)/gate/in/golden.v \
	  $(SOURCES)/behavioural/*.sv > $(EQUIV_DIR)/gate/ref.log 2>&1
	$(SYNTH) --top rpe_clock_gate $(EQUIV_LIBS:%=--lib %) -o $(EQUIV_DIR)/gate/in/candidate.v \
	  $(SOURCES)/rpe_clock_gate.sv > $(EQUIV_DIR)/gate/synth.log 2>&1
	$(call equiv_job,gate,rpe_clock_gate,['clk'],echo "mode: replace"; echo "golden_x: free"; echo "coarse_cells: true";)
	$(SYNTH) ref --top $(TOP) $(EQUIV_LIBS:%=--lib %) --findings $(EQUIV_DIR)/synth/in/golden.findings \
	  -o $(EQUIV_DIR)/synth/in/golden.v $(addprefix $(SOURCES)/,$(notdir $(SYNTH_RTL))) > $(EQUIV_DIR)/synth/ref.log 2>&1
	cp $(NETLIST) $(EQUIV_DIR)/synth/in/candidate.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/synth/in/stages
	$(call equiv_job,synth,$(TOP),['clk'$(comma) 'ring_clk'],echo "mode: replace"; \
	  echo "golden_x: $$($(call open_values,$(EQUIV_DIR)/synth/in/golden.findings))"; \
	  echo "coarse_cells: true"; echo "hints: ['in/stages']";)
	python3 tools/drop_port.py $(NETLIST) scan_out $(EQUIV_DIR)/layout/in/golden.v
	python3 tools/drop_port.py $(PLACED_NETLIST) scan_out $(EQUIV_DIR)/layout/in/candidate.v
	$(call equiv_job,layout,$(TOP),['clk'$(comma) 'ring_clk'],echo "constants: {scan_en: 0}";)
