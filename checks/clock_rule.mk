# Clock tree checks of the final layout beyond the clock tree report's limits:
# the release target's self-test, and the spacing rule of the trees' upper nets

.PHONY: clock-tree-target-selftest

# The report at SS with the core target set well below any tree that meets
# the limits must fail on that line alone.
CLOCK_TARGET_SELFTEST_PS ?= 200

clock-tree-target-selftest: $(TIMING_INPUTS) $(FUNC_SDC) scripts/clock_tree_report.tcl
	@mkdir -p $(REPORT_DIR)
	$(TIMING_ENV) CORNER=SS MODE=func SDC=$(FUNC_SDC) CORE_TARGET_PS=$(CLOCK_TARGET_SELFTEST_PS) \
	    sta -no_splash -exit scripts/clock_tree_report.tcl > $(REPORT_DIR)/clock_tree_target_selftest.rpt 2>&1; \
	    status=$$?; report=$(REPORT_DIR)/clock_tree_target_selftest.rpt; \
	    grep -h -E '^(release target|CLOCK TREE REPORT)' $$report; \
	    if [ $$status -eq 1 ] \
	        && grep -q -E '^release target: core_clk latest [0-9.]+ ps against $(CLOCK_TARGET_SELFTEST_PS)\.0 ps at .*, FAIL, above the release target$$' $$report \
	        && grep -q '^CLOCK TREE REPORT FAIL: SS func, 1 misses$$' $$report; then \
	        echo "CLOCK TREE TARGET SELFTEST PASS: the report failed on the core target of $(CLOCK_TARGET_SELFTEST_PS) ps alone" \
	            | tee $(REPORT_DIR)/clock_tree_target_selftest.log; \
	    else \
	        echo "CLOCK TREE TARGET SELFTEST FAIL: exit $$status, or no miss on the core target alone" \
	            | tee $(REPORT_DIR)/clock_tree_target_selftest.log; exit 1; \
	    fi

.PHONY: south-clock-tree-target-selftest
south-clock-tree-target-selftest: south-handoff
	$(SOUTH_CHECK_MAKE) clock-tree-target-selftest

# Spacing of the core and transmit trees' nets above their leaves on the final
# DEF, against the non-default rule of double spacing that they are routed
# with. The router's own check holds those nets to the LEF's spacing alone.
.PHONY: clock-rule-check clock-rule-selftest south-clock-rule-check south-clock-rule-selftest

CLOCK_RULE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CLOCK_RULE_CHECK = python3 scripts/clock_rule_check.py --lef $(CLOCK_RULE_LEFS)

clock-rule-check: $(REPORT_DIR)/clock_rule.pass

$(REPORT_DIR)/clock_rule.pass: $(RESULTS_DIR)/11_eco.odb scripts/clock_rule_check.py
	@mkdir -p $(REPORT_DIR)
	rm -f $@
	$(CLOCK_RULE_CHECK) --def $(RESULTS_DIR)/final.def > $(REPORT_DIR)/clock_rule.rpt 2>&1; \
	    status=$$?; tail -n 30 $(REPORT_DIR)/clock_rule.rpt; exit $$status
	touch $@

# A signal wire moved onto the track beside the longest M6 trunk, the rule
# taken off that trunk, the rule at single spacing and a DEF cut short
clock-rule-selftest: $(RESULTS_DIR)/11_eco.odb scripts/clock_rule_check.py tests/clock_rule_selftest.py
	@mkdir -p $(REPORT_DIR)
	python3 tests/clock_rule_selftest.py --def $(RESULTS_DIR)/final.def --lef $(CLOCK_RULE_LEFS) \
	    --work $(BUILD)/clock_rule_selftest/$(TOP) > $(REPORT_DIR)/clock_rule_selftest.rpt 2>&1; \
	    status=$$?; cat $(REPORT_DIR)/clock_rule_selftest.rpt; exit $$status

south-clock-rule-check: $(SOUTH_CHECK_PREREQUISITES)
	$(SOUTH_CHECK_MAKE) clock-rule-check

south-clock-rule-selftest: $(SOUTH_CHECK_PREREQUISITES)
	$(SOUTH_CHECK_MAKE) clock-rule-selftest

# Own checks of make signoff: link_tracker's here, link_tracker_south's in
# its own checks
CLOCK_RULE_CHECKS  = clock-tree-target-selftest clock-rule-check clock-rule-selftest
CLOCK_RULE_REPORTS = $(REPORT_DIR)/clock_rule.rpt $(SOUTH_DIR)/reports/clock_rule.rpt
