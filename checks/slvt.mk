# SLVT share of each block's final layout against the specification's limit
# (SLVT_LIMIT), with a self-test on the same DEF: a limit below the measured
# share and a DEF cut inside its COMPONENTS section must both fail

.PHONY: slvt-final slvt-final-selftest south-slvt-final south-slvt-final-selftest

SLVT_SELFTEST_LIMIT ?= 0.1
SLVT_SELFTEST_DIR   ?= $(BUILD)/slvt_selftest/$(TOP)

slvt-final: $(REPORT_DIR)/slvt_final.pass

$(REPORT_DIR)/slvt_final.pass: $(RESULTS_DIR)/11_eco.odb scripts/slvt_share.py
	@mkdir -p $(REPORT_DIR)
	rm -f $@
	python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) $(RESULTS_DIR)/final.def > $(REPORT_DIR)/slvt_final.rpt 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then verdict=PASS; else verdict="FAIL (exit $$status)"; fi; \
	    echo "SLVT SHARE $$verdict: $(TOP) final.def against $(SLVT_LIMIT)%" >> $(REPORT_DIR)/slvt_final.rpt; \
	    cat $(REPORT_DIR)/slvt_final.rpt; exit $$status
	touch $@

slvt-final-selftest: $(RESULTS_DIR)/11_eco.odb scripts/slvt_share.py
	@mkdir -p $(REPORT_DIR) $(SLVT_SELFTEST_DIR)
	report=$(REPORT_DIR)/slvt_selftest.rpt; : > $$report; failed=0; \
	python3 scripts/slvt_share.py --limit $(SLVT_SELFTEST_LIMIT) $(RESULTS_DIR)/final.def >> $$report 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^slvt_share_pct [0-9.]* limit $(SLVT_SELFTEST_LIMIT) FAIL$$' $$report; then \
	    echo "limit $(SLVT_SELFTEST_LIMIT)%: failed, as expected" >> $$report; \
	else echo "limit $(SLVT_SELFTEST_LIMIT)%: exit $$status, expected 1 with a FAIL line" >> $$report; failed=1; fi; \
	awk '/^COMPONENTS/ { inside = 1 } inside && /^ *- / && ++seen > 100 { exit } { print }' \
	    $(RESULTS_DIR)/final.def > $(SLVT_SELFTEST_DIR)/cut.def; \
	python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) $(SLVT_SELFTEST_DIR)/cut.def >> $$report 2>&1; status=$$?; \
	if [ $$status -eq 2 ]; then echo "cut DEF: refused, as expected" >> $$report; \
	else echo "cut DEF: exit $$status, expected 2" >> $$report; failed=1; fi; \
	if [ $$failed -eq 0 ]; then echo "SLVT SHARE SELFTEST PASS: 2 of 2 bad inputs failed" >> $$report; \
	else echo "SLVT SHARE SELFTEST FAIL" >> $$report; fi; \
	cat $$report; exit $$failed

south-slvt-final: $(SOUTH_CHECK_PREREQUISITES)
	$(SOUTH_CHECK_MAKE) slvt-final

south-slvt-final-selftest: $(SOUTH_CHECK_PREREQUISITES)
	$(SOUTH_CHECK_MAKE) slvt-final-selftest
