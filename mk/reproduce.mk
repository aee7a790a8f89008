# REPRODUCTION OF THE RELEASED LAYOUTS
# The six levels of release 1.5 (the frozen block, the change order on it, the 1.2 GHz grade,
# the overflow report on the grade, the power recovery level and the area recovery level) are
# rebuilt from nothing, and their final DEF and GDS are compared with the recorded hashes. The
# layouts of releases 1.0 to 1.4 are rebuilt by this target at their own commits, since the
# status transfer mend of release 1.5 changed the RTL of every level.
RELEASE_HASHES := runs/release_1.5.sha256

.PHONY: reproduce
reproduce:
ifneq ($(BUILD),build/flow)
	$(error make reproduce rebuilds the layouts under build/flow, build/eco, build/1g2, build/ovf, build/lp and build/ar, not $(BUILD))
endif
	rm -rf build/flow build/eco build/1g2 build/ovf build/lp build/ar
	mkdir -p build
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory final eco-final grade-final ovf-final lp-final ar-final > build/reproduce.log 2>&1 || { tail -30 build/reproduce.log; exit 1; }; \
	echo "reproduce: six levels rebuilt in $$(( $$(date +%s) - start )) s"
	@failed=0; for hashes in $(RELEASE_HASHES); do python3 scripts/layout_hash.py --check $$hashes || failed=1; done; \
	[ $$failed = 0 ]
