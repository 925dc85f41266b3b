# Release figures of a build against release 1.1, whose layout release 1.2
# kept but for its ECO's 131 cells: power by group, cell area by
# origin, hold cells by mode and pass, flops behind a clock gate, clock trees.
# It reads the sign-off run's report and the router's logs, so it runs after
# the sign-off command.

RECORD_BASELINE ?= runs/release-1.1-figures.json
RECORD_LABEL    ?= release 1.3

.PHONY: release-figures

release-figures:
	@mkdir -p $(REPORT_DIR)
	python3 tools/release_figures.py --build $(BUILD) --baseline $(RECORD_BASELINE) --label "$(RECORD_LABEL)" \
	    --out $(REPORT_DIR)/release_figures.json
	python3 tools/release_figures.py --build $(BUILD) --baseline $(RECORD_BASELINE) --label "$(RECORD_LABEL)" \
	    --rst > $(REPORT_DIR)/release_figures.rst
