# CHANGE ORDER ON THE FROZEN LAYOUT
# The start is the final layout of a flow build folder, by default this one.
ECO_START ?= $(BUILD)
ECO_START_FINAL = $(ECO_START)/final/$(TOP)_final
ECO_NETLIST ?= build/eco/flow/synth/$(TOP)_synth.v
ECO_PATCH_DIR := build/eco/patch
ECO_PATCH := $(ECO_PATCH_DIR)/eco_patch.tcl
ECO_STAMPS := build/eco/stamps
ECO_FINAL := build/eco/final

.PHONY: eco-patch eco-final
eco-patch: $(ECO_PATCH)
eco-final: build/eco/final.done

# The start is built here when it is this build's own final layout
ifeq ($(ECO_START),$(BUILD))
$(ECO_START_FINAL).v $(ECO_START_FINAL).odb $(ECO_START_FINAL).sdc $(ECO_START_FINAL).def: $(BUILD)/final.done
endif

# The changed netlist comes from the project's synthesis of the patched sources. The inner make
# builds that netlist with its own synthesis rule, so this rule stands only outside it.
ifneq ($(BUILD),build/eco/flow)
build/eco/flow/synth/$(TOP)_synth.v: build/eco/src.done FORCE
	$(MAKE) --no-print-directory synth BUILD=build/eco/flow RTL_DIR=build/eco/src/rtl
endif

# PATCH
# The patch is written, then read back and compared once more on new patterns.
ECO_PATCH_INPUTS = $(ECO_START_FINAL).v $(ECO_NETLIST) scripts/eco_patch.py scripts/gate_netlist.py mk/eco_layout.mk

$(ECO_STAMPS)/patch.hash: $(ECO_START_FINAL).v $(ECO_NETLIST) FORCE
	$(call stamp,$(ECO_PATCH_INPUTS),$(SLOW_LIBS) $(MACRO_LIBS))

$(ECO_PATCH): $(ECO_STAMPS)/patch.hash
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	python3 scripts/eco_patch.py --frozen $(ECO_START_FINAL).v --changed $(ECO_NETLIST) \
	  --lib $(SLOW_LIBS) $(MACRO_LIBS) --tcl $@.new --summary $(ECO_PATCH_DIR)/eco_patch.txt \
	  > $(ECO_PATCH_DIR)/eco_patch.log 2>&1 || { tail -20 $(ECO_PATCH_DIR)/eco_patch.log; exit 1; }; \
	python3 scripts/eco_patch.py --frozen $(ECO_START_FINAL).v --changed $(ECO_NETLIST) \
	  --lib $(SLOW_LIBS) $(MACRO_LIBS) --verify $@.new \
	  >> $(ECO_PATCH_DIR)/eco_patch.log 2>&1 || { tail -20 $(ECO_PATCH_DIR)/eco_patch.log; exit 1; }; \
	echo "eco-patch $$(( $$(date +%s) - start )) s" >> build/eco/times.txt
	@mv $@.new $@
	@grep -E '^(changed endpoints|new registers|changes put|added cells|removed cells|rewired pins|check)' $(ECO_PATCH_DIR)/eco_patch.txt

# RECORD
# Cells and nets changed, from the start's DEF and the change order's, and the worst slack of
# both by corner (tools/eco.mk).
.PHONY: eco-record
eco-record: build/eco/eco_record.txt

build/eco/eco_record.txt: build/eco/final.done $(ECO_START_FINAL).def build/eco/slack_start.txt build/eco/slack_eco.txt \
  scripts/eco_record.py
	python3 scripts/eco_record.py $(ECO_START_FINAL).def $(ECO_FINAL)/$(TOP)_final.def --out $@.changes
	{ echo "start $(ECO_START_FINAL)"; \
	  echo "slack before, functional mode"; cat build/eco/slack_start.txt; \
	  echo "slack after, functional mode"; cat build/eco/slack_eco.txt; \
	  echo; cat $@.changes; } > $@
	@rm $@.changes
	@sed -n '1,/^cells moved/p' $@
