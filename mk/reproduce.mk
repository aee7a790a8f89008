# REPRODUCTION OF THE RELEASED LAYOUTS
# The 1.0 levels (the frozen block, then the change order on it), the 1.2 GHz grade of
# release 1.1, the overflow report of release 1.2 and the power recovery level of release 1.3
# are rebuilt from nothing, and their final DEF and GDS are compared with the recorded hashes.
RELEASE_HASHES := runs/release_1.0.sha256 runs/release_1.1.sha256 runs/release_1.2.sha256 runs/release_1.3.sha256

.PHONY: reproduce
reproduce:
ifneq ($(BUILD),build/flow)
	$(error make reproduce rebuilds the layouts under build/flow, build/eco, build/1g2, build/ovf and build/lp, not $(BUILD))
endif
	rm -rf build/flow build/eco build/1g2 build/ovf build/lp
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory final eco-final grade-final ovf-final lp-final > build/reproduce.log 2>&1 || { tail -30 build/reproduce.log; exit 1; }; \
	echo "reproduce: five levels rebuilt in $$(( $$(date +%s) - start )) s"
	@failed=0; for hashes in $(RELEASE_HASHES); do python3 scripts/layout_hash.py --check $$hashes || failed=1; done; \
	[ $$failed = 0 ]
