# CHANGE ORDER SOURCES
# The frozen sources stay as they are. The patches in eco/ are applied to a copy under
# build/eco/src, and the test cases are generated there by the patched model. The cases run at
# salt 0 until a case's own salt part, which follows its frozen script, so every frozen case's
# memory image, proposals and expected words must begin with the frozen ones.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(addprefix eco/,rtl.patch model.patch tb.patch doc.patch)
ECO_COPY := rtl tb model doc tests design.json
ECO_INPUTS = $(sort $(shell find $(filter-out design.json,$(ECO_COPY)) -type f)) design.json \
  $(ECO_PATCHES) mk/eco.mk

.PHONY: eco-src
eco-src: $(ECO_DIR)/src.done

$(ECO_DIR)/stamps/src.hash: FORCE
	$(call stamp,$(ECO_INPUTS),)

# A hunk that needs fuzz, or that is already in the sources, fails the target.
$(ECO_DIR)/src.done: $(ECO_DIR)/stamps/src.hash
	@rm -rf $(ECO_SRC) $@ && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_DIR)/gen_cases.log 2>&1 || { tail -5 $(ECO_DIR)/gen_cases.log; exit 1; }
	@failed=0; for file in tests/cases/*/*.hex; do \
	  entries=$$(tail -n +2 $$file | wc -l); \
	  tail -n +2 $(ECO_SRC)/$$file | head -n $$entries > $(ECO_DIR)/frozen_part.hex; \
	  tail -n +2 $$file | cmp -s - $(ECO_DIR)/frozen_part.hex || \
	    { echo "eco-src: $(ECO_SRC)/$$file does not begin with $$file"; failed=1; }; \
	done; \
	[ $$failed = 0 ] || exit 1
	@echo "eco-src: $$(ls -d $(ECO_SRC)/tests/cases/*/ | wc -l) cases, each begins with its frozen files"
	@touch $@
