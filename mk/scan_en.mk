# SCAN ENABLE IN THE SHIFT MODE
# The shift constraints hold scan_en at 1, so sign-off times no path from it. This target times
# it on a level's final layout as the tester drives it: on each clock, from the mean clock
# arrival to SCAN_EN_WINDOW_PS after it (the scan ports' budget), into the scan enables and the
# clock gates' test enables, at SS and FF. It reads the database and extraction of the level's
# last whole sign-off run (SCAN_EN_RUN) and the level's shift constraints (SCAN_EN_SDC), and
# fails on a negative slack, on a clock that scan_en reaches by no timed path, or on a missing
# input. scan-en-window-fault widens the window to 9.99 ns, which must fail setup.
SCAN_EN_RUN ?= build/signoff/$(TOP)
SCAN_EN_SDC ?= constraints/$(TOP)_shift.sdc
SCAN_EN_WINDOW_PS ?= 2500
SCAN_EN_OUT ?= $(SCAN_EN_RUN)_scan_en

.PHONY: scan-en-window scan-en-window-fault

# corner, output folder, window
define scan_en_session
	@test -s $(SCAN_EN_RUN)/layout/final.odb && test -s $(SCAN_EN_RUN)/parasitics/$(1).spef \
	  || { echo "scan-en-window: FAIL: no database or $(1) extraction in $(SCAN_EN_RUN)"; exit 1; }
	@mkdir -p $(2)
	@SCAN_EN_LIBS='$(call views_libs,$(1))' SCAN_EN_ODB=$(SCAN_EN_RUN)/layout/final.odb \
	  SCAN_EN_SPEF=$(SCAN_EN_RUN)/parasitics/$(1).spef SCAN_EN_SDC=$(SCAN_EN_SDC) SCAN_EN_CORNER=$(1) \
	  SCAN_EN_WINDOW_PS=$(3) SCAN_EN_REPORT=$(2)/$(1).rpt \
	  openroad -exit -no_init scripts/scan_en_window.tcl > $(2)/$(1).log 2>&1; status=$$?; \
	  grep '^scan-en-window' $(2)/$(1).log || echo "scan-en-window: FAIL: $(1): no result, $(2)/$(1).log"; \
	  grep -q '^scan-en-window: $(1): ' $(2)/$(1).log && [ $$status = 0 ]
endef

scan-en-window: $(POWER_LIBS)
	$(call scan_en_session,SS,$(SCAN_EN_OUT),$(SCAN_EN_WINDOW_PS))
	$(call scan_en_session,FF,$(SCAN_EN_OUT),$(SCAN_EN_WINDOW_PS))
	@echo "scan-en-window: PASS: $(SCAN_EN_RUN), window 0 to $(SCAN_EN_WINDOW_PS) ps on each clock, setup at SS and hold at FF met"

scan-en-window-fault: $(POWER_LIBS)
	@if $(MAKE) --no-print-directory scan-en-window SCAN_EN_WINDOW_PS=9990 SCAN_EN_OUT=$(SCAN_EN_RUN)_scan_en_fault \
	  > $(SCAN_EN_RUN)_scan_en_fault.log 2>&1; then \
	  echo "scan-en-window-fault: FAIL: a window of 9.99 ns passed"; exit 1; \
	elif grep -q 'FAIL: SS: setup slack' $(SCAN_EN_RUN)_scan_en_fault.log; then \
	  echo "scan-en-window-fault: PASS: $$(grep -m1 'FAIL: SS: setup slack' $(SCAN_EN_RUN)_scan_en_fault.log)"; \
	else \
	  echo "scan-en-window-fault: FAIL: the wide window failed for another reason, $(SCAN_EN_RUN)_scan_en_fault.log"; exit 1; \
	fi
