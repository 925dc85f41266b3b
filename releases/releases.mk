# Released layouts by sha256: the placed and final DEFs of each block from the
# closing make signoff of release 1.8, committed after that run. CI rebuilds
# both blocks through placement and holds each placed DEF to its file; make
# signoff reads none of them. Earlier releases rebuild from their own commits
# (the release note, section Rebuilding a release).

RELEASE_CHECK_DIR ?= $(BUILD)/reports/releases
RELEASE_DEF_CHECK  = python3 scripts/check_base_def.py

PLACED_DEF_HASH       ?= releases/release_1.8_link_tracker_placed_def.sha256
FINAL_DEF_HASH        ?= releases/release_1.8_link_tracker_final_def.sha256
SOUTH_PLACED_DEF_HASH ?= releases/release_1.8_link_tracker_south_placed_def.sha256
SOUTH_FINAL_DEF_HASH  ?= releases/release_1.8_link_tracker_south_final_def.sha256

# $(call release_def_check,REPORT,DEF,HASH): the DEF against its recorded hash,
# whose file must exist
define release_def_check
	@mkdir -p $(RELEASE_CHECK_DIR)
	@if [ ! -f $(3) ]; then echo "RELEASE DEF FAIL: $(3) is missing; it is committed after the closing run"; exit 1; fi
	$(RELEASE_DEF_CHECK) --def $(2) --hash $(3) > $(RELEASE_CHECK_DIR)/$(1).rpt 2>&1; status=$$?; \
	    cat $(RELEASE_CHECK_DIR)/$(1).rpt; exit $$status
endef

.PHONY: placed-def-check south-placed-def-check final-def-check south-final-def-check release-def-hashes \
        placed-def-check-selftest

placed-def-check: $(RESULTS_DIR)/7_placed.odb
	$(call release_def_check,link_tracker_placed,$(RESULTS_DIR)/7_placed.def,$(PLACED_DEF_HASH))

south-placed-def-check: south-place
	$(call release_def_check,link_tracker_south_placed,$(SOUTH_LAYOUT)/7_placed.def,$(SOUTH_PLACED_DEF_HASH))

# The final DEFs, for a rebuild of the release
final-def-check:
	$(call release_def_check,link_tracker_final,$(RESULTS_DIR)/final.def,$(FINAL_DEF_HASH))

south-final-def-check:
	$(call release_def_check,link_tracker_south_final,$(SOUTH_LAYOUT)/final.def,$(SOUTH_FINAL_DEF_HASH))

# The four files, from the build of the closing run
release-def-hashes:
	sha256sum $(RESULTS_DIR)/7_placed.def | cut -c1-64 > $(PLACED_DEF_HASH)
	sha256sum $(RESULTS_DIR)/final.def | cut -c1-64 > $(FINAL_DEF_HASH)
	sha256sum $(SOUTH_LAYOUT)/7_placed.def | cut -c1-64 > $(SOUTH_PLACED_DEF_HASH)
	sha256sum $(SOUTH_LAYOUT)/final.def | cut -c1-64 > $(SOUTH_FINAL_DEF_HASH)
	grep -H . $(PLACED_DEF_HASH) $(FINAL_DEF_HASH) $(SOUTH_PLACED_DEF_HASH) $(SOUTH_FINAL_DEF_HASH)

# The placed DEF check on link_tracker's placement: it must fail with a hash
# that differs in its last digit and with no hash file, and pass with the
# DEF's own hash, so that neither failure comes from elsewhere.
RELEASE_SELFTEST_DIR ?= $(RELEASE_CHECK_DIR)/selftest
RELEASE_SELFTEST = $(MAKE) --no-print-directory placed-def-check

placed-def-check-selftest: $(RESULTS_DIR)/7_placed.odb
	rm -rf $(RELEASE_SELFTEST_DIR)
	mkdir -p $(RELEASE_SELFTEST_DIR)
	sha256sum $(RESULTS_DIR)/7_placed.def | cut -c1-64 > $(RELEASE_SELFTEST_DIR)/own.sha256
	sed -E 's/[0-7]$$/8/; t; s/.$$/0/' $(RELEASE_SELFTEST_DIR)/own.sha256 > $(RELEASE_SELFTEST_DIR)/wrong.sha256
	! cmp -s $(RELEASE_SELFTEST_DIR)/own.sha256 $(RELEASE_SELFTEST_DIR)/wrong.sha256
	! $(RELEASE_SELFTEST) PLACED_DEF_HASH=$(RELEASE_SELFTEST_DIR)/wrong.sha256 \
	    RELEASE_CHECK_DIR=$(RELEASE_SELFTEST_DIR)/wrong > $(RELEASE_SELFTEST_DIR)/wrong.log 2>&1
	grep -H 'FAIL: .*7_placed.def has sha256 .*wrong.sha256 expects' $(RELEASE_SELFTEST_DIR)/wrong.log
	! $(RELEASE_SELFTEST) PLACED_DEF_HASH=$(RELEASE_SELFTEST_DIR)/none.sha256 \
	    RELEASE_CHECK_DIR=$(RELEASE_SELFTEST_DIR)/none > $(RELEASE_SELFTEST_DIR)/none.log 2>&1
	grep -H 'RELEASE DEF FAIL: .*none.sha256 is missing' $(RELEASE_SELFTEST_DIR)/none.log
	$(RELEASE_SELFTEST) PLACED_DEF_HASH=$(RELEASE_SELFTEST_DIR)/own.sha256 \
	    RELEASE_CHECK_DIR=$(RELEASE_SELFTEST_DIR)/own > $(RELEASE_SELFTEST_DIR)/own.log 2>&1
	grep -H 'PASS: .*7_placed.def has sha256' $(RELEASE_SELFTEST_DIR)/own.log
	@echo "RELEASE DEF SELFTEST PASS: the placed DEF check failed on a wrong hash and a missing file"
