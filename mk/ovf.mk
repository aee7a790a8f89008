# OVERFLOW REPORT SOURCES (rpe_1g2_ovf)
# The patches in ovf/ are applied to a copy of the change order's patched sources under
# build/ovf/src, and the test cases are generated there by the patched model. Every case of the
# change order must begin with that case's files, scripts included, since the report only adds
# reads and sections after them.
OVF_DIR := build/ovf
OVF_SRC := $(OVF_DIR)/src
OVF_PATCHES := $(addprefix ovf/,rtl.patch model.patch tb.patch doc.patch)
OVF_COPY := rtl tb model doc tests
OVF_INPUTS = $(sort $(shell find $(addprefix $(ECO_SRC)/,$(OVF_COPY)) -type f 2>/dev/null)) \
  $(wildcard $(OVF_PATCHES)) mk/ovf.mk

.PHONY: ovf-src
ovf-src: $(OVF_DIR)/src.done

$(OVF_DIR)/stamps/src.hash: $(ECO_DIR)/src.done FORCE
	$(call stamp,$(OVF_INPUTS),)

$(OVF_DIR)/src.done: $(OVF_DIR)/stamps/src.hash
	@rm -rf $(OVF_SRC) $@ && mkdir -p $(OVF_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(OVF_COPY)) $(OVF_SRC)/
	@for patch in $(wildcard $(OVF_PATCHES)); do \
	  echo "patch $$patch"; \
	  patch -d $(OVF_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch > $(OVF_DIR)/patch.log 2>&1 || { cat $(OVF_DIR)/patch.log; echo "ovf-src: $$patch does not apply"; exit 1; }; \
	done
	python3 $(OVF_SRC)/model/gen_cases.py > $(OVF_DIR)/gen_cases.log 2>&1 || { tail -5 $(OVF_DIR)/gen_cases.log; exit 1; }
	@failed=0; for file in $(ECO_SRC)/tests/cases/*/*.hex; do \
	  case_file=$${file#$(ECO_SRC)/}; entries=$$(tail -n +2 $$file | wc -l); \
	  tail -n +2 $(OVF_SRC)/$$case_file | head -n $$entries > $(OVF_DIR)/earlier_part.hex; \
	  tail -n +2 $$file | cmp -s - $(OVF_DIR)/earlier_part.hex || \
	    { echo "ovf-src: $(OVF_SRC)/$$case_file does not begin with $$file"; failed=1; }; \
	done; \
	for file in $(ECO_SRC)/tests/cases/*/script.txt; do \
	  case_file=$${file#$(ECO_SRC)/}; lines=$$(sed '$$d' $$file | wc -l); \
	  head -n $$lines $(OVF_SRC)/$$case_file > $(OVF_DIR)/earlier_part.txt; \
	  sed '$$d' $$file | cmp -s - $(OVF_DIR)/earlier_part.txt || \
	    { echo "ovf-src: $(OVF_SRC)/$$case_file does not begin with $$file up to its end line"; failed=1; }; \
	done; \
	[ $$failed = 0 ] || exit 1
	@echo "ovf-src: $$(ls -d $(OVF_SRC)/tests/cases/*/ | wc -l) cases, each begins with the change order's files"
	@touch $@

# PROPOSALS WRAP
# No bench run retires 65,536 proposals, so Yosys proves the wrap on the refill unit. The same
# proof must fail on the change order's RTL, whose counter saturates.
WRAP_DIR := $(OVF_DIR)/wrap

.PHONY: ovf-wrap-test
ovf-wrap-test: $(OVF_DIR)/src.done
	@mkdir -p $(WRAP_DIR)
	@WRAP_RTL_DIR=$(OVF_SRC)/rtl yosys -c ovf/proposal_wrap.tcl > $(WRAP_DIR)/ovf.log 2>&1 || \
	  { echo "ovf-wrap-test: FAIL: PROPOSALS does not wrap in $(OVF_SRC)/rtl, $(WRAP_DIR)/ovf.log"; exit 1; }
	@WRAP_RTL_DIR=$(ECO_SRC)/rtl yosys -c ovf/proposal_wrap.tcl > $(WRAP_DIR)/eco.log 2>&1; \
	  if [ $$? = 0 ] || ! grep -q 'SAT proof finished - model found: FAIL' $(WRAP_DIR)/eco.log; then \
	    echo "ovf-wrap-test: FAIL: the proof does not catch the saturating counter of $(ECO_SRC)/rtl, $(WRAP_DIR)/eco.log"; \
	    exit 1; \
	  fi
	@echo "ovf-wrap-test: PASS: PROPOSALS goes from 0xffff to 0 and OVERFLOWS stays at 0xffff in $(OVF_SRC)/rtl," \
	  "and the saturating counter of $(ECO_SRC)/rtl fails the same proof"

# SYNTHESIS OF THE PATCHED RTL
# For the mapping's check and the sign-off's equivalence, with the grade's constraints. It is
# built like the grade's synthesis (its choices.txt), so that its operators, the lanes'
# multipliers among them, keep the grade's structure. Built anew, 8x8 products of the lanes
# stayed undecided in the sign-off's proof against the grade's layout.
OVF_SYNTH := $(OVF_DIR)/flow/synth/$(TOP)_synth.v
GRADE_CHOICES := build/1g2/flow/synth/choices.txt

ifneq ($(BUILD),$(OVF_DIR)/flow)
$(OVF_SYNTH): $(OVF_DIR)/src.done FORCE
	$(MAKE) --no-print-directory synth $(GRADE_VARS)
	$(MAKE) --no-print-directory synth BUILD=$(OVF_DIR)/flow RTL_DIR=$(OVF_SRC)/rtl FUNC_SDC=constraints/rpe_1g2_func.sdc \
	  SYNTH_LIKE=$(GRADE_CHOICES)
endif

# MAPPING ONTO THE SPARE CELLS
# The written mapping of scripts/ovf_mapping.py, checked by random simulation against the
# synthesized patched RTL before it is written. It reads the grade's final layout, so it runs
# with the grade's variables, as the layout stage does.
OVF_MAPPING_DIR := $(OVF_DIR)/mapping
OVF_EDITS := $(OVF_MAPPING_DIR)/ovf_edits.tcl
OVF_FINAL := $(OVF_DIR)/final
OVF_MAPPING_INPUTS = $(FINAL_DIR)/$(TOP)_final.v $(FINAL_DEF) $(OVF_SYNTH) scripts/ovf_mapping.py \
  scripts/eco_patch.py scripts/gate_netlist.py

$(OVF_DIR)/stamps/mapping.hash: $(BUILD)/final.done $(OVF_SYNTH) FORCE
	$(call stamp,$(OVF_MAPPING_INPUTS),$(SLOW_LIBS) $(MACRO_LIBS))

$(OVF_EDITS): $(OVF_DIR)/stamps/mapping.hash
	@mkdir -p $(@D)
	python3 scripts/ovf_mapping.py --start $(FINAL_DIR)/$(TOP)_final.v --start-def $(FINAL_DEF) \
	  --changed $(OVF_SYNTH) --lib $(SLOW_LIBS) $(MACRO_LIBS) --lef $(CELL_LEFS) \
	  --tcl $@.new --report $(OVF_MAPPING_DIR)/mapping.txt --taken $(OVF_MAPPING_DIR)/taken.txt \
	  > $(OVF_MAPPING_DIR)/mapping.log 2>&1 \
	  || { tail -20 $(OVF_MAPPING_DIR)/mapping.log; exit 1; }
	@grep -E '^(gates|total|check)' $(OVF_MAPPING_DIR)/mapping.txt
	@mv $@.new $@

# LAYOUT
# make ovf-final builds the grade's final layout if needed, then the change on it.
.PHONY: ovf-mapping ovf-final ovf-layout
ovf-mapping ovf-final: $(OVF_DIR)/src.done FORCE
	$(MAKE) --no-print-directory grade-$(if $(filter ovf-mapping,$@),ovf-mapping-inner,ovf-layout)

ovf-mapping-inner: $(OVF_EDITS)
ovf-layout: $(OVF_DIR)/final.done

# SLACK OF THE NEW PATHS
# make ovf-paths: each net of the change with its driver, loads, length and pin load, and the
# worst slack through it at both corners in func and shift mode, on placement estimates of the
# edited database (the plan's estimate) and on the final extraction.
OVF_PATHS_RUNS := estimate routed

.PHONY: ovf-paths ovf-paths-inner
ovf-paths: $(OVF_DIR)/src.done FORCE
	$(MAKE) --no-print-directory grade-ovf-paths-inner

ovf-paths-inner: $(OVF_DIR)/final.done
	@for run in $(OVF_PATHS_RUNS); do for mode in func shift; do \
	  if [ $$run = estimate ]; then odb=$(OVF_RESULTS)/ovf_1_edits.odb; spef=; \
	  else odb=$(OVF_RESULTS)/6_final.odb; spef=$(CURDIR)/$(OVF_RESULTS)/6_final.spef; fi; \
	  PATHS_ODB=$(CURDIR)/$$odb PATHS_SPEF=$$spef PATHS_CHANGES=$(CURDIR)/$(OVF_REPORTS)/ovf_changes.rpt \
	  PATHS_SDC=$(CURDIR)/constraints/rpe_1g2_$$mode.sdc PATHS_MODE=$$mode \
	  PATHS_OUT=$(CURDIR)/$(OVF_DIR)/paths_$${run}_$$mode.tsv \
	    $(OVF_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/ovf_paths.tcl RUN_LOG_NAME_STEM=paths_$${run}_$$mode \
	    > /dev/null || { tail -20 $(OVF_LOGS)/paths_$${run}_$$mode.log; exit 1; }; \
	  echo "ovf-paths: $(OVF_DIR)/paths_$${run}_$$mode.tsv"; \
	done; done
	python3 scripts/ovf_net_table.py $(OVF_DIR)/paths_estimate_func.tsv $(OVF_DIR)/paths_estimate_shift.tsv \
	  --out $(OVF_DIR)/nets_estimate.tsv --source "placement estimates of the edited database, before routing"
	python3 scripts/ovf_net_table.py $(OVF_DIR)/paths_routed_func.tsv $(OVF_DIR)/paths_routed_shift.tsv \
	  --out $(OVF_DIR)/nets_routed.tsv --source "extraction of the final layout"

# FLOORPLAN AND SCAN TARGETS ON THE FINAL LAYOUT
.PHONY: ovf-check-floorplan
ovf-check-floorplan: $(OVF_DIR)/final/$(TOP)_final.def
	CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' CHECK_DEF=$< CHECK_CONFIG=flow/config.mk CHECK_LEVEL=ovf \
	  openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(OVF_DIR)/check_floorplan.log.tmp
	@grep -q "Floorplan check: all items passed" $(OVF_DIR)/check_floorplan.log.tmp
	@mv $(OVF_DIR)/check_floorplan.log.tmp $(OVF_DIR)/check_floorplan.log

# LAYOUT PICTURE
# The final layout as the README draws it, with the spares that the change took in green.
OVF_PICTURE := $(OVF_DIR)/$(TOP)_ovf_layout.png

.PHONY: ovf-picture
ovf-picture: $(OVF_PICTURE)

$(OVF_PICTURE): $(OVF_DIR)/final/$(TOP)_final.def $(OVF_MAPPING_DIR)/taken.txt scripts/layout_picture.py flow/plan.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $< --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --halo $(KEEPOUT_HALO) --taken $(OVF_MAPPING_DIR)/taken.txt --out $@
