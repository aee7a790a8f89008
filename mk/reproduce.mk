# REPRODUCTION OF RELEASE 1.0
# Both 1.0 levels are rebuilt from nothing (the frozen block, then the change order on it), and
# their final DEF and GDS are compared with the recorded hashes.
RELEASE_HASHES := runs/release_1.0.sha256

.PHONY: reproduce
reproduce:
ifneq ($(BUILD),build/flow)
	$(error make reproduce rebuilds the layouts under build/flow and build/eco, not $(BUILD))
endif
	rm -rf build/flow build/eco
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory final eco-final > build/reproduce.log 2>&1 || { tail -30 build/reproduce.log; exit 1; }; \
	echo "reproduce: both levels rebuilt in $$(( $$(date +%s) - start )) s"
	python3 scripts/layout_hash.py --check $(RELEASE_HASHES)
