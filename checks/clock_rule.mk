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
	    status=$$?; grep -h -E '^(release target|CLOCK TREE REPORT)' $(REPORT_DIR)/clock_tree_target_selftest.rpt; \
	    test $$status -eq 1
	grep -q -E '^release target: core_clk latest [0-9.]+ ps against $(CLOCK_TARGET_SELFTEST_PS)\.0 ps at .*, FAIL, above the release target$$' \
	    $(REPORT_DIR)/clock_tree_target_selftest.rpt
	grep -q '^CLOCK TREE REPORT FAIL: SS func, 1 misses$$' $(REPORT_DIR)/clock_tree_target_selftest.rpt
	@echo "CLOCK TREE TARGET SELFTEST PASS: the report failed on the core target of $(CLOCK_TARGET_SELFTEST_PS) ps"

.PHONY: south-clock-tree-target-selftest
south-clock-tree-target-selftest: south-handoff
	$(SOUTH_CHECK_MAKE) clock-tree-target-selftest
