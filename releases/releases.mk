# Released layouts that must rebuild byte for byte: the DEFs of a clean make
# signoff of the commit that released them, by sha256. Release 1.3's final DEF
# is checked by base-def-check (its hash lies with the ECO's files); these are
# release 1.4's ECO result and two stages of release 1.3 that CI reaches.
# Each hash came from run 28, the clean make signoff of the release 1.4 commit.

RELEASE_CHECK_DIR ?= $(BUILD)/reports/releases
RELEASE_DEF_CHECK  = python3 scripts/check_base_def.py

.PHONY: eco-def-check placed-def-check release-def-checks

# The release 1.4 ECO's final DEF
eco-def-check:
	@mkdir -p $(RELEASE_CHECK_DIR)
	$(RELEASE_DEF_CHECK) --def $(ECO_DIR)/layout/final.def --hash releases/release_1.4_eco_final_def.sha256 \
	    > $(RELEASE_CHECK_DIR)/eco_final_def.rpt 2>&1; status=$$?; cat $(RELEASE_CHECK_DIR)/eco_final_def.rpt; exit $$status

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

# Both releases' final DEFs, for make signoff
release-def-checks: base-def-check eco-def-check
