# The released abstracts' outline and pins: the chip's floorplan and routing
# stand on release 1.3's link_tracker and release 1.5's link_tracker_south,
# so a new layout's LEF must give both exactly again. The digests were
# written by scripts/abstract_pins.py from those releases' LEFs (run 31).

ABSTRACT_RELEASED_link_tracker       = releases/release_1.3_link_tracker_abstract_pins.sha256
ABSTRACT_RELEASED_link_tracker_south = releases/release_1.5_link_tracker_south_abstract_pins.sha256
ABSTRACT_RELEASED = $(ABSTRACT_RELEASED_$(TOP))

.PHONY: abstract-check abstract-check-selftest south-abstract-check south-abstract-check-selftest

abstract-check: $(HANDOFF_DIR)/$(TOP).lef scripts/abstract_pins.py
	@mkdir -p $(REPORT_DIR)
	python3 scripts/abstract_pins.py $< $(TOP) --released $(ABSTRACT_RELEASED) | tee $(REPORT_DIR)/abstract_pins.rpt
	@grep -q '^ABSTRACT PINS PASS' $(REPORT_DIR)/abstract_pins.rpt

# A copy with one pin shape moved by one M4 pitch and a copy without
# core_rst_n
# must each fail
abstract-check-selftest: $(HANDOFF_DIR)/$(TOP).lef scripts/abstract_pins.py
	@mkdir -p $(REPORT_DIR)/abstract_selftest
	awk '!done && /^ *RECT / { $$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048); done = 1 } { print }' \
	    $< > $(REPORT_DIR)/abstract_selftest/moved.lef
	awk '/^ *PIN core_rst_n$$/ { skip = 1 } !skip { print } /^ *END core_rst_n$$/ { skip = 0 }' \
	    $< > $(REPORT_DIR)/abstract_selftest/removed.lef
	@for copy in moved removed; do \
	    if python3 scripts/abstract_pins.py $(REPORT_DIR)/abstract_selftest/$$copy.lef $(TOP) --released $(ABSTRACT_RELEASED) \
	        > $(REPORT_DIR)/abstract_selftest/$$copy.rpt; then \
	        echo "abstract check self-test: the $$copy copy passed"; exit 1; fi; \
	    echo "abstract check self-test: the $$copy copy fails: $$(cut -c1-100 $(REPORT_DIR)/abstract_selftest/$$copy.rpt)"; \
	done

south-abstract-check south-abstract-check-selftest: south-%:
	$(SOUTH_CHECK_MAKE) $*

# Both checks and their self-tests are own checks of make signoff
SIGNOFF_OWN_CHECKS   += abstract-check abstract-check-selftest
SIGNOFF_SOUTH_CHECKS += south-abstract-check south-abstract-check-selftest
