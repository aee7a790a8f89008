# SIMULATION
# Neither target builds its netlist, so a missing one fails instead of starting the flow.
# The routed netlist is taken with SIM_NETLIST=$(FINAL_NETLIST).
SIM := poppy
SIM_NETLIST ?= $(PLACED_NETLIST)
SIM_DIR ?= $(BUILD)/sim
SIM_STITCH_REPORT ?= $(REPORTS)/scan_chains.txt
SIM_TIMEOUT := 600
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := $(MACROS:%=tb/macros/%.v)
SIM_CELLS = $(SIM_DIR)/kit_cells.v
# RESET_LAST_AS_DATA=1 checks pool_last only while pool_valid is high
RESET_LAST_AS_DATA ?=
RESET_ARGS = $(if $(RESET_LAST_AS_DATA),+last_as_data)

.PHONY: scan-sim reset-sim sim-faults

run_sim = timeout $(SIM_TIMEOUT) $(SIM) sim --threads $(THREADS) --build-threads $(THREADS)
run_gates = $(run_sim) $(1) $(SIM_NETLIST) $(SIM_CELLS) $(MACRO_MODELS) -nospecify

# log, line that only a passing run prints: sets result to the failure, or to nothing
define sim_result
	case $$status in \
	  0) if grep -q '$(2)' $(1); then result=; else result="no verdict in $(1)"; fi ;; \
	  124) result="time-out after $(SIM_TIMEOUT) s, $(1)" ;; \
	  *) result="$$(grep -m1 -E '^FAIL|error|FATAL' $(1) || echo "exit $$status"), $(1)" ;; \
	esac
endef

define sim_inputs
	@test -s $(SIM_NETLIST) || { echo "$(1): FAIL: no netlist $(SIM_NETLIST)"; exit 1; }
	@mkdir -p $(SIM_DIR)/$(2)
	@python3 scripts/kit_cells.py $(KIT_MODELS) $(SIM_CELLS) > $(SIM_DIR)/kit_cells.log 2>&1 || \
	  { echo "$(1): FAIL: cell models, $(SIM_DIR)/kit_cells.log"; exit 1; }
endef

# SCAN SHIFT
# Chain lengths and inversions come from the netlist; the stitching report is compared where
# it exists.
scan-sim:
	$(call sim_inputs,scan-sim,scan)
	@start=$$(date +%s); log=$(SIM_DIR)/scan/chains.log; \
	python3 scripts/scan_chains.py $(SIM_NETLIST) --cells $(KIT_MODELS) --macros $(MACRO_MODELS) \
	  --table $(SIM_DIR)/scan/chains.txt \
	  $(if $(wildcard $(SIM_STITCH_REPORT)),--stitch-report $(SIM_STITCH_REPORT)) > $$log 2>&1 || \
	  { echo "scan-sim: FAIL: $$(grep -m1 '^scan_chains: ' $$log || tail -1 $$log), $$log"; exit 1; }; \
	log=$(SIM_DIR)/scan/sim.log; \
	$(call run_gates,tb/rpe_scan_tb.sv) --top rpe_scan_tb +chains=$(SIM_DIR)/scan/chains.txt > $$log 2>&1; \
	status=$$?; $(call sim_result,$$log,SCAN SHIFT PASSED); \
	[ -z "$$result" ] || { echo "scan-sim: FAIL: $$result"; exit 1; }; \
	echo "scan-sim: PASS: $$(sed -n 's/^scan_chains: PASS: //p' $(SIM_DIR)/scan/chains.log) of $(SIM_NETLIST)" \
	  "shifted at their traced lengths and inversions$(if $(wildcard $(SIM_STITCH_REPORT)),, (no stitching report))" \
	  "($$(( $$(date +%s) - start )) s)"

# RESETS
reset-sim:
	$(call sim_inputs,reset-sim,reset)
	@start=$$(date +%s); log=$(SIM_DIR)/reset/rtl.log; \
	$(run_sim) tb/rpe_reset_tb.sv $(RTL_FILES) $(MACRO_MODELS) --top rpe_reset_tb $(RESET_ARGS) > $$log 2>&1; \
	status=$$?; $(call sim_result,$$log,RESET PASSED); rtl=$$result; \
	log=$(SIM_DIR)/reset/netlist.log; \
	$(call run_gates,tb/rpe_reset_tb.sv) --top rpe_reset_tb $(RESET_ARGS) > $$log 2>&1; \
	status=$$?; $(call sim_result,$$log,RESET PASSED); \
	if [ -n "$$rtl$$result" ]; then \
	  echo "reset-sim: FAIL: $${rtl:+RTL: $$rtl}$${rtl:+$${result:+; }}$${result:+netlist: $$result}"; exit 1; \
	fi; \
	echo "reset-sim: PASS: RTL and $(SIM_NETLIST), $$(sed -n 's/^RESET PASSED: //p' $$log)" \
	  "($$(( $$(date +%s) - start )) s)"

# PLANTED FAULTS
# Each copy carries one fault that its check must report. The reset faults are judged with
# pool_last as data, so that they are the only cause of the failure.
FAULT_DIR = $(SIM_DIR)/faults
FAULT_NETLIST = $(FAULT_DIR)/$(1).v
inject = python3 scripts/inject_fault.py --cells $(KIT_MODELS) $(MACRO_MODELS:%=--macro %)

# name, target, variables, text that the failing run must show
define fault_case
	@$(MAKE) --no-print-directory $(2) SIM_DIR=$(FAULT_DIR)/$(1) $(3) > $(FAULT_DIR)/$(1).log 2>&1; status=$$?; \
	verdict=$$(grep -E '^(scan|reset)-sim' $(FAULT_DIR)/$(1).log | tail -1); \
	if [ $$status -ne 0 ] && grep -rq '$(4)' $(FAULT_DIR)/$(1).log $(FAULT_DIR)/$(1); then \
	  echo "sim-faults: $(1) caught: $$verdict"; \
	else \
	  echo "sim-faults: FAIL: $(1) not caught: $$verdict"; exit 1; \
	fi
endef

sim-faults:
	@test -s $(SIM_NETLIST) || { echo "sim-faults: FAIL: no netlist $(SIM_NETLIST)"; exit 1; }
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/rtl
	@$(inject) $(SIM_NETLIST) $(call FAULT_NETLIST,si_swapped) swap-si 3:100 3:300
	@$(inject) $(SIM_NETLIST) $(call FAULT_NETLIST,si_tied) tie SDFH SI 0
	@$(inject) $(SIM_NETLIST) $(call FAULT_NETLIST,gate_se_tied) tie ICG SE 0
	@$(inject) $(SIM_NETLIST) $(call FAULT_NETLIST,pool_valid_held) hold pool_valid
	@cp $(RTL_FILES) $(FAULT_DIR)/rtl/
	@python3 scripts/inject_fault.py rtl/rpe_grid_gen.sv $(FAULT_DIR)/rtl/rpe_grid_gen.sv \
	  drop-line "prop_ready <= 1'b0;"
	$(call fault_case,si_swapped,scan-sim,SIM_NETLIST=$(call FAULT_NETLIST,si_swapped) SIM_STITCH_REPORT=,is on no chain)
	$(call fault_case,si_tied,scan-sim,SIM_NETLIST=$(call FAULT_NETLIST,si_tied) SIM_STITCH_REPORT=,constant net)
	$(call fault_case,gate_se_tied,scan-sim,SIM_NETLIST=$(call FAULT_NETLIST,gate_se_tied),SCAN SHIFT FAILED)
	$(call fault_case,pool_valid_held,reset-sim,SIM_NETLIST=$(call FAULT_NETLIST,pool_valid_held) RESET_LAST_AS_DATA=1,pool_valid unknown)
	$(call fault_case,prop_ready_reset_dropped,reset-sim,RTL_DIR=$(FAULT_DIR)/rtl RESET_LAST_AS_DATA=1,core reset edge [0-9]*: prop_ready [1x])
	@echo "sim-faults: PASS: every planted fault was caught"

# STATUS TRANSFER ACROSS RESETS
# tb/rpe_status_tb.sv on the RTL of RTL_DIR at a core period of STATUS_CLK_PS: the traffic and
# power-up cases at four seeds and the reset pulse case at eight, each seed drawing the clocks'
# phase. Every run must pass; the figures are the extremes over the runs.
STATUS_CLK_PS ?= 937
STATUS_RUNS := traffic:1 traffic:2 traffic:3 traffic:4 power:1 power:2 power:3 power:4 \
  pulses:1 pulses:2 pulses:3 pulses:4 pulses:5 pulses:6 pulses:7 pulses:8

.PHONY: status-sim status-sim-fault
status-sim:
	@mkdir -p $(SIM_DIR)/status
	@start=$$(date +%s); failed=; \
	for run in $(STATUS_RUNS); do \
	  name=$${run%:*}; seed=$${run#*:}; log=$(SIM_DIR)/status/$${name}_$$seed.log; \
	  $(run_sim) --top rpe_status_tb $(RTL_FILES) $(MACRO_MODELS) tb/rpe_status_tb.sv --seed $$seed \
	    +case=$$name +seed=$$seed +clk_ps=$(STATUS_CLK_PS) > $$log 2>&1; \
	  status=$$?; $(call sim_result,$$log,STATUS PASSED); \
	  [ -z "$$result" ] || failed="$$failed $$result;"; \
	done; \
	[ -z "$$failed" ] || { echo "status-sim: FAIL:$$failed"; exit 1; }; \
	python3 -c 'import re, sys; \
	  runs = [open(f).read() for f in sys.argv[1:]]; \
	  spans = [tuple(map(float, m)) for r in runs for m in re.findall(r"every capture ([0-9.]+) ns or more after .*at most ([0-9.]+) ns later", r)]; \
	  captures = sum(int(m) for r in runs for m in re.findall(r"(\d+) ring captures", r)); \
	  assert len(spans) == len(runs), "a run printed no figures"; \
	  print(f"{len(runs)} runs, {captures} captures, each with the snapshot still since the ring_clk edge before and " \
	        f"{min(a for a, b in spans):.3f} ns or more after its load; a status change on the ring at most {max(b for a, b in spans):.3f} ns later")' \
	  $(foreach run,$(STATUS_RUNS),$(SIM_DIR)/status/$(subst :,_,$(run)).log) > $(SIM_DIR)/status/summary.txt \
	  || { echo "status-sim: FAIL: figures, $(SIM_DIR)/status"; exit 1; }; \
	echo "status-sim: PASS: $(RTL_DIR) at $(STATUS_CLK_PS) ps: $$(cat $(SIM_DIR)/status/summary.txt)" \
	  "($$(( $$(date +%s) - start )) s)"

# The planted fault loads the snapshot on every cycle of the ring's request, also while the ring
# captures it; the reset pulse case must fail on it.
STATUS_FAULT_DIR = $(SIM_DIR)/status_fault
status-sim-fault:
	@rm -rf $(STATUS_FAULT_DIR) && mkdir -p $(STATUS_FAULT_DIR)/rtl
	@cp $(RTL_FILES) $(STATUS_FAULT_DIR)/rtl/
	@python3 scripts/inject_fault.py $(RTL_DIR)/rpe_cfg_sync.sv $(STATUS_FAULT_DIR)/rtl/rpe_cfg_sync.sv replace-text \
	  "assign snapshot_load = status_take_synced & !status_held;" "assign snapshot_load = status_take_synced;"
	@log=$(STATUS_FAULT_DIR)/pulses.log; \
	$(run_sim) --top rpe_status_tb $(addprefix $(STATUS_FAULT_DIR)/rtl/,$(notdir $(RTL_FILES))) $(MACRO_MODELS) \
	  tb/rpe_status_tb.sv --seed 1 +case=pulses +seed=1 +clk_ps=$(STATUS_CLK_PS) > $$log 2>&1; status=$$?; \
	if [ $$status = 1 ] && grep -q 'snapshot loaded .* before a ring capture edge' $$log; then \
	  echo "status-sim-fault: PASS: the planted fault was caught: $$(grep -m1 '^FAIL' $$log)"; \
	else \
	  echo "status-sim-fault: FAIL: the planted fault was not caught (exit $$status), $$log"; exit 1; \
	fi

# FIRST-BUCKET HIT LATENCY
# The bench is built with PROBE_LATENCY, which reads signals inside the design, so this runs
# on the RTL only. Every run of the design description must pass and print its figures.
BENCH_DESIGN ?= design.json
BENCH_DIR ?= tb
LATENCY_RUNS = $(shell python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  print("\n".join(a.replace(" ", ",") for a in (runs.values() if isinstance(runs, dict) else runs)))' $(BENCH_DESIGN))

.PHONY: latency-sim
latency-sim:
	@mkdir -p $(SIM_DIR)/latency
	@test -n "$(LATENCY_RUNS)" || { echo "latency-sim: FAIL: no bench runs in $(BENCH_DESIGN)"; exit 1; }
	@start=$$(date +%s); failed=; count=0; \
	for run in $(LATENCY_RUNS); do \
	  name=$$(echo $$run | sed 's/^+test=\([a-z_]*\).*/\1/'); log=$(SIM_DIR)/latency/$$name.log; \
	  $(run_sim) +define+PROBE_LATENCY --top rpe_tb $(RTL_FILES) $(MACRO_MODELS) $(BENCH_DIR)/rpe_tb_pkg.sv \
	    $(BENCH_DIR)/rpe_tb_memory.sv $(BENCH_DIR)/rpe_tb.sv $$(echo $$run | tr ',' ' ') > $$log 2>&1; \
	  status=$$?; $(call sim_result,$$log,FIGURE first_hit_max_cycles); \
	  if [ -n "$$result" ]; then failed="$$failed $$name"; echo "latency-sim: $$name: FAIL: $$result"; \
	  else echo "latency-sim: $$name: $$(grep -h 'FIGURE first_hit_m' $$log | tr '\n' ' ')"; fi; \
	  count=$$((count + 1)); \
	done; \
	[ -z "$$failed" ] || { echo "latency-sim: FAIL:$$failed"; exit 1; }; \
	echo "latency-sim: PASS: $$count runs, every first-bucket hit within 6 cycles ($$(( $$(date +%s) - start )) s)"
