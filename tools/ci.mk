# Checks of the placed design in CI, run by the router (laypnr)

.PHONY: check-placed
check-placed: $(BUILD)/layout/7_placed.odb scripts/check_placed.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILES=$(FUNC_SDC) RESULTS_DIR=$(BUILD)/layout THREADS=4 \
	    laypnr -threads 4 -no_splash -exit scripts/check_placed.tcl > $(BUILD)/layout/check_placed.log 2>&1 \
	    || { tail -n 20 $(BUILD)/layout/check_placed.log; exit 1; }
	grep -q '^CHECK done' $(BUILD)/layout/check_placed.log
	! grep -nE '^(Warning|Error)|\[(WARNING|ERROR)' $(BUILD)/layout/check_placed.log
	echo "placed design: constraints, endpoints, macros and supplies clean"
