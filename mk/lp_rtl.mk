# POWER RECOVERY LEVEL: RTL CHANGE
# The checks of lp/rtl.patch against release 1.2's RTL, the overflow report's patched copy.
# make lp-rtl-checks runs them all.
LP_RTL_DIR := build/lp_rtl
LP_REFERENCE_RTL := $(OVF_SRC)/rtl
# The traces come from a copy of the level's testbench with lp/trace.patch, which adds +trace
LP_TRACE_TB := $(LP_RTL_DIR)/trace_tb
LP_BENCH_FILES = $(LP_TRACE_TB)/tb/macros/*.v $(addprefix $(LP_TRACE_TB)/tb/,rpe_tb_pkg.sv rpe_tb_memory.sv rpe_tb.sv)
LP_BENCH_RUNS = $(shell python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  print("\n".join(a.replace(" ", ",") for a in (runs.values() if isinstance(runs, dict) else runs)))' lp/design.json)
# The package first, as the RTL's file list has it. The shell lists them, since a fault copy is made
# in the same recipe.
lp_rtl_files = $$(ls $(1)/*_pkg.sv; ls $(1)/*.sv | grep -v '_pkg\.sv$$' | LC_ALL=C sort)
lp_run_name = $$(echo $$run | sed 's/^+test=\([a-z_]*\).*/\1/')

.PHONY: lp-rtl-checks lp-rtl-bench lp-trace-compare lp-trace-fault lp-rtl-proof lp-rtl-proof-fault

lp-rtl-checks:
	$(MAKE) --no-print-directory lp-rtl-bench
	$(MAKE) --no-print-directory lp-trace-compare lp-trace-fault
	$(MAKE) --no-print-directory lp-rtl-proof lp-rtl-proof-fault
	$(MAKE) --no-print-directory lp-latency-sim

# LOCKED BENCH
lp-rtl-bench: $(LP_DIR)/src.done $(POWER_LIBS)
	signoff run signoff/$(TOP)_lp.toml --only lock,design,bench --out build/signoff/lp_rtl_bench

# TRACES
# Each bench run of the level writes its accepted pooled words with their cycles (+trace), once
# on release 1.2's RTL and once on the level's, both with the level's testbench.

# RTL folder, trace folder, target: runs every bench run and adds each failed run to failed
define lp_traces
	for run in $(LP_BENCH_RUNS); do \
	  name=$(lp_run_name); log=$(2)/$$name.log; \
	  $(run_sim) $(call lp_rtl_files,$(1)) $(LP_BENCH_FILES) $$(echo $$run | tr ',' ' ') \
	    +trace=$(2)/$$name.trace > $$log 2>&1; \
	  status=$$?; $(call sim_result,$$log,BENCH PASS); \
	  [ -z "$$result" ] || { failed="$$failed $$name"; echo "$(3): $$name: FAIL: $$result"; }; \
	done
endef

lp-trace-compare: $(LP_DIR)/src.done $(OVF_DIR)/src.done $(LP_TRACE_TB).done
	@test -n "$(LP_BENCH_RUNS)" || { echo "lp-trace-compare: FAIL: no bench runs in lp/design.json"; exit 1; }
	@rm -rf $(LP_RTL_DIR)/trace && mkdir -p $(LP_RTL_DIR)/trace/reference $(LP_RTL_DIR)/trace/level
	@start=$$(date +%s); failed=; count=0; \
	$(call lp_traces,$(LP_REFERENCE_RTL),$(LP_RTL_DIR)/trace/reference,lp-trace-compare); \
	$(call lp_traces,$(LP_SRC)/rtl,$(LP_RTL_DIR)/trace/level,lp-trace-compare); \
	for run in $(LP_BENCH_RUNS); do \
	  name=$(lp_run_name); count=$$((count + 1)); \
	  python3 scripts/trace_compare.py $(LP_RTL_DIR)/trace/reference/$$name.trace \
	    $(LP_RTL_DIR)/trace/level/$$name.trace --name $$name | tee -a $(LP_RTL_DIR)/trace/compare.txt \
	    || failed="$$failed $$name"; \
	done; \
	[ -z "$$failed" ] || { echo "lp-trace-compare: FAIL:$$failed"; exit 1; }; \
	echo "lp-trace-compare: PASS: $$count runs, every pooled word of $(LP_SRC)/rtl at the cycle of" \
	  "$(LP_REFERENCE_RTL) ($$(( $$(date +%s) - start )) s)"

# Words that come late must fail the comparison. The planted fault holds the aggregator's next
# point until its output register is empty, so the words keep their data and the testbench passes.
LP_TRACE_FAULT := $(LP_RTL_DIR)/trace_fault

lp-trace-fault: $(LP_DIR)/src.done $(OVF_DIR)/src.done $(LP_TRACE_TB).done
	@test -n "$(LP_BENCH_RUNS)" || { echo "lp-trace-fault: FAIL: no bench runs in lp/design.json"; exit 1; }
	@rm -rf $(LP_TRACE_FAULT) && mkdir -p $(LP_TRACE_FAULT)/rtl $(LP_TRACE_FAULT)/reference $(LP_TRACE_FAULT)/level
	@cp $(LP_SRC)/rtl/*.sv $(LP_TRACE_FAULT)/rtl/
	@sed -i 's/^  assign moving = !retired_valid | retired_ready;$$/  assign moving = !retired_valid;/' \
	  $(LP_TRACE_FAULT)/rtl/rpe_aggregator.sv
	@! cmp -s $(LP_SRC)/rtl/rpe_aggregator.sv $(LP_TRACE_FAULT)/rtl/rpe_aggregator.sv || \
	  { echo "lp-trace-fault: FAIL: the fault was not planted in rpe_aggregator.sv"; exit 1; }
	@failed=; \
	$(call lp_traces,$(LP_REFERENCE_RTL),$(LP_TRACE_FAULT)/reference,lp-trace-fault); \
	$(call lp_traces,$(LP_TRACE_FAULT)/rtl,$(LP_TRACE_FAULT)/level,lp-trace-fault); \
	[ -z "$$failed" ] || { echo "lp-trace-fault: FAIL: the testbench did not pass:$$failed"; exit 1; }; \
	caught=0; count=0; \
	for run in $(LP_BENCH_RUNS); do \
	  name=$(lp_run_name); count=$$((count + 1)); \
	  if python3 scripts/trace_compare.py $(LP_TRACE_FAULT)/reference/$$name.trace \
	    $(LP_TRACE_FAULT)/level/$$name.trace --name $$name > $(LP_TRACE_FAULT)/$$name.compare; then \
	    echo "lp-trace-fault: $$name: not caught"; \
	  elif grep -q 'the traces differ' $(LP_TRACE_FAULT)/$$name.compare; then \
	    caught=$$((caught + 1)); \
	  else \
	    echo "lp-trace-fault: $$name: FAIL: $$(cat $(LP_TRACE_FAULT)/$$name.compare)"; exit 1; \
	  fi; \
	done; \
	[ $$caught = $$count ] || { echo "lp-trace-fault: FAIL: $$caught of $$count runs caught the late words"; exit 1; }; \
	echo "lp-trace-fault: PASS: the late words were caught in all $$count runs, for example" \
	  "$$(cat $$(grep -l 'the traces differ' $(LP_TRACE_FAULT)/*.compare | head -1))"

# PROOF ON THE AGGREGATOR
# The patch changes the aggregator only. Its sequential equivalence with release 1.2's
# aggregator is proved by k-induction within LP_PROOF_BUDGET seconds, and the verdict is kept in
# $(LP_RTL_DIR)/proof/result.txt whether or not the proof closes.
LP_PROOF_BUDGET ?= 1200

lp-rtl-proof: $(LP_DIR)/src.done $(OVF_DIR)/src.done
	python3 scripts/lp_aggregator_proof.py --gold $(LP_REFERENCE_RTL) --gate $(LP_SRC)/rtl \
	  --work $(LP_RTL_DIR)/proof --budget $(LP_PROOF_BUDGET)

# The planted fault drops the loop forward from the result registers' load, which the proof must
# disprove with a counterexample.
LP_PROOF_FAULT := $(LP_RTL_DIR)/proof_fault

lp-rtl-proof-fault: $(LP_DIR)/src.done $(OVF_DIR)/src.done
	@rm -rf $(LP_PROOF_FAULT) && mkdir -p $(LP_PROOF_FAULT)/rtl
	@cp $(LP_SRC)/rtl/*.sv $(LP_PROOF_FAULT)/rtl/
	@sed -i 's/^  assign result_load = (s0_valid & s0_forward) | (s1_valid & s1_loop);$$/  assign result_load = s0_valid \& s0_forward;/' \
	  $(LP_PROOF_FAULT)/rtl/rpe_aggregator.sv
	@! cmp -s $(LP_SRC)/rtl/rpe_aggregator.sv $(LP_PROOF_FAULT)/rtl/rpe_aggregator.sv || \
	  { echo "lp-rtl-proof-fault: FAIL: the fault was not planted in rpe_aggregator.sv"; exit 1; }
	@python3 scripts/lp_aggregator_proof.py --gold $(LP_REFERENCE_RTL) --gate $(LP_PROOF_FAULT)/rtl \
	  --work $(LP_PROOF_FAULT)/proof --budget $(LP_PROOF_BUDGET); status=$$?; \
	if [ $$status = 1 ] && grep -q ': disproved, counterexample' $(LP_PROOF_FAULT)/proof/result.txt; then \
	  echo "lp-rtl-proof-fault: PASS: the planted fault was disproved"; \
	else \
	  echo "lp-rtl-proof-fault: FAIL: the planted fault was not disproved (exit $$status)"; exit 1; \
	fi

# TRACE TESTBENCH
$(LP_TRACE_TB).done: $(LP_DIR)/src.done lp/trace.patch
	@rm -rf $(LP_TRACE_TB) && mkdir -p $(LP_TRACE_TB)
	cp -r $(LP_SRC)/tb $(LP_TRACE_TB)/
	patch -d $(LP_TRACE_TB) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < lp/trace.patch > $(LP_RTL_DIR)/trace_patch.log 2>&1 || { cat $(LP_RTL_DIR)/trace_patch.log; exit 1; }
	@touch $@
