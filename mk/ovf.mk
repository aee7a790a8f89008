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
