# Released layouts that must rebuild byte for byte: the DEFs of a clean make
# signoff of the commit that released them, by sha256. These are two stages
# of release 1.3 that CI reaches, from run 28.

RELEASE_CHECK_DIR ?= $(BUILD)/reports/releases
RELEASE_DEF_CHECK  = python3 scripts/check_base_def.py

.PHONY: placed-def-check

# Release 1.3's pin and placed DEFs, as CI rebuilds them
placed-def-check:
	@mkdir -p $(RELEASE_CHECK_DIR)
	status=0; \
	for stage in pins placed; do \
	    file=$$( [ $$stage = pins ] && echo 3_pins.def || echo 7_placed.def ); \
	    $(RELEASE_DEF_CHECK) --def $(BUILD)/layout/$$file --hash releases/release_1.3_$${stage}_def.sha256 \
	        > $(RELEASE_CHECK_DIR)/$${stage}_def.rpt 2>&1 || status=1; \
	    cat $(RELEASE_CHECK_DIR)/$${stage}_def.rpt; \
	done; exit $$status
