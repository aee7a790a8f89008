# STANDARD-CELL POWER BY CLASS
# make power-classes POWER_RUN=build/signoff/rpe_eco POWER_NETLIST=build/eco/final/rpe_final.v
# POWER_OUT=build/power/rpe_eco writes build/power/rpe_eco.txt and build/power/rpe_eco.tsv. The
# netlist must be the final netlist of the layout that the sign-off run read.
POWER_RUN ?= build/signoff/$(TOP)
POWER_NETLIST ?= $(BUILD)/final/$(TOP)_final.v
POWER_OUT ?= build/power/$(notdir $(POWER_RUN))
POWER_TIMEOUT := 300
# Pin capacitances for the leaf buffers' load: the kit's TT registers and the run's macro models
POWER_PIN_LIBS := $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

# power table, activity, netlist, further Liberty files, output stem, time limit in seconds
power_classes = timeout $(6) python3 scripts/power_classes.py --power $(1) --activity $(2) --netlist $(3) \
  --cells $(KIT_MODELS) --macros $(MACRO_MODELS) --liberty $(POWER_PIN_LIBS) $(4) --out $(5).txt --tsv $(5).tsv

# The macro Liberty files are left to the shell's glob, so a run without them fails as a missing input.
.PHONY: power-classes power-classes-test
power-classes:
	@mkdir -p $(dir $(POWER_OUT)) && rm -f $(POWER_OUT).txt $(POWER_OUT).tsv
	$(call power_classes,$(POWER_RUN)/power/instances.tsv,$(POWER_RUN)/activity/activity.tcl,$(POWER_NETLIST),$(POWER_RUN)/power/macro*.lib,$(POWER_OUT),$(POWER_TIMEOUT))
	@test -s $(POWER_OUT).txt && test -s $(POWER_OUT).tsv || { echo "power-classes: FAIL, no $(POWER_OUT).txt or .tsv"; exit 1; }

# FIXTURE
# tests/power holds a netlist of 14 cells with its power table and activity. The classes of the
# report must match the hand totals, and each broken copy must fail with the message of its fault.
# The fill copy has one more fill cell in its power table. The analysis takes it, since such cells
# stand only in the layout, so the hand totals must reject it on the fill row.
POWER_FIXTURE := tests/power
POWER_TEST_DIR := build/power/test
POWER_TEST_TOTALS ?= $(POWER_FIXTURE)/totals.tsv
power_case = $(call power_classes,$(1)/instances.tsv,$(1)/activity.tcl,$(1)/netlist.v,,$(2),30)

# BROKEN COPIES
# case, then the message that its run must end with
POWER_TEST_CASES := \
  "truncated:$(POWER_TEST_DIR)/truncated/instances.tsv:14: cannot parse 'u_agg.complete[0]" \
  "garbled:$(POWER_TEST_DIR)/garbled/activity.tcl:26: cannot parse" \
  "enable:no activity for the ENA pin of clock gate u_agg.u_beat_gate.u_icg" \
  "unlisted:1 netlist instances have no row in the power table, such as hold1" \
  "missing:missing input $(POWER_TEST_DIR)/missing/activity.tcl"
POWER_FILL_MESSAGE := classes / fill, tap and decap: 5 instances, expected 4

power-classes-test:
	@rm -rf $(POWER_TEST_DIR) && mkdir -p $(POWER_TEST_DIR)
	@$(call power_case,$(POWER_FIXTURE),$(POWER_TEST_DIR)/good) > $(POWER_TEST_DIR)/good.log 2>&1 || \
	  { tail -3 $(POWER_TEST_DIR)/good.log; echo "power-classes-test: FAIL, the fixture fails"; exit 1; }
	@python3 $(POWER_FIXTURE)/check_totals.py $(POWER_TEST_TOTALS) $(POWER_TEST_DIR)/good.tsv || \
	  { echo "power-classes-test: FAIL, the fixture's classes differ from $(POWER_TEST_TOTALS)"; exit 1; }
	@for case in truncated garbled enable unlisted missing fill; do \
	  mkdir -p $(POWER_TEST_DIR)/$$case && \
	  cp $(POWER_FIXTURE)/instances.tsv $(POWER_FIXTURE)/activity.tcl $(POWER_FIXTURE)/netlist.v $(POWER_TEST_DIR)/$$case/ || exit 1; \
	done
	@cd $(POWER_TEST_DIR) && \
	sed -i '14s/^\([^\t]*\t[^\t]*\t[^\t]*\)\t.*/\1/' truncated/instances.tsv && \
	sed -i '26s/ 0\./ O./' garbled/activity.tcl && \
	sed -i '/u_icg\.ENA)/d' enable/activity.tcl && \
	sed -i '/^hold1\t/d' unlisted/instances.tsv && \
	rm missing/activity.tcl && \
	printf 'FILLER_0_14\tFILLER_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0\n' >> fill/instances.tsv
	@failed=0; \
	for case in $(POWER_TEST_CASES); do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(call power_case,$(POWER_TEST_DIR)/$$name,$(POWER_TEST_DIR)/$$name/classes) > $(POWER_TEST_DIR)/$$name.log 2>&1; then \
	    echo "$$name: passes, but must fail"; failed=1; \
	  elif tail -1 $(POWER_TEST_DIR)/$$name.log | grep -qF "power_classes: FAIL: $$message"; then \
	    echo "$$name: fails: $$(tail -1 $(POWER_TEST_DIR)/$$name.log | cut -c1-160)"; \
	  else \
	    echo "$$name: fails without '$$message': $$(tail -1 $(POWER_TEST_DIR)/$$name.log | cut -c1-160)"; failed=1; \
	  fi; \
	done; \
	if ! $(call power_case,$(POWER_TEST_DIR)/fill,$(POWER_TEST_DIR)/fill/classes) > $(POWER_TEST_DIR)/fill.log 2>&1; then \
	  echo "fill: the analysis fails, but must pass: $$(tail -1 $(POWER_TEST_DIR)/fill.log | cut -c1-160)"; failed=1; \
	elif python3 $(POWER_FIXTURE)/check_totals.py $(POWER_TEST_TOTALS) $(POWER_TEST_DIR)/fill/classes.tsv \
	    > $(POWER_TEST_DIR)/fill_totals.log 2>&1; then \
	  echo "fill: matches the hand totals, but must not"; failed=1; \
	elif grep -qxF '$(POWER_FILL_MESSAGE)' $(POWER_TEST_DIR)/fill_totals.log; then \
	  echo "fill: the hand totals fail: $(POWER_FILL_MESSAGE)"; \
	else \
	  echo "fill: the hand totals fail without '$(POWER_FILL_MESSAGE)': $$(tail -1 $(POWER_TEST_DIR)/fill_totals.log | cut -c1-160)"; failed=1; \
	fi; \
	[ $$failed = 0 ] || { echo "power-classes-test: FAIL"; exit 1; }
	@echo "power-classes-test: PASS"
