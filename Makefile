# link_tracker build: RTL checks, synthesis, layout stages and sign-off.
# Tool command lines live in the includes under tools/.

BUILD   ?= build
ENTRIES ?= 124
CONFIG  := signoff/link_tracker.toml

.PHONY: all lint bench signoff signoff-early ci model clean

all: place

# rtl file list, in compile order, is design.json's
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wno-fatal -Wno-DECLFILENAME --top-module link_tracker \
	    rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv $(RTL_FILES)

bench:
	signoff run $(CONFIG) --only lock,design,bench

include $(wildcard tools/*.mk)
include $(wildcard model/*.mk)
include $(wildcard tests/formal/*.mk)
include $(wildcard south/*.mk)
include $(wildcard releases/*.mk)
include $(wildcard checks/*.mk)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/signoff

# continuous integration: each step has its own output folder
SIGNOFF_JOBS ?= 8

# Every step's tools are pinned, so that each group of steps side by side takes
# about eight cores.
CI_VARIABLES ?= THREADS=4 SYNTH_THREADS=4 EQUIV_THREADS=4 SIGNOFF_JOBS=4

.PHONY: ci ci-function ci-faults ci-south-faults ci-store ci-place ci-equiv ci-early ci-floorplan ci-formal ci-docs
.PHONY: ci-south-place ci-south-equiv ci-south-early ci-south-floorplan

# Steps joined by '+' run side by side. link_tracker_south's flow runs beside
# link_tracker's, each through placement with its placed DEF held to the
# release's, with its early sign-off, equivalence and floorplan check. The
# planted faults of link_tracker's configuration run beside the placements,
# not beside the mutants: each fault and each mutant compiles the bench, whose
# largest unit takes up to 4.6 GB, and eight such builds at once would fill
# the 48 GB machine. The derivative's copies of the same faults are left to
# make signoff. Left to make signoff as well: both layouts' clock trees,
# routing, hand-off views and full sign-off runs, and every check that reads
# them.
ci:
	CI_VARIABLES="$(CI_VARIABLES)" scripts/ci_steps.sh ci-function+ci-store+ci-formal \
	    ci-place+ci-south-place+ci-faults ci-equiv+ci-south-equiv ci-early+ci-south-early \
	    ci-floorplan+ci-south-floorplan+ci-docs

# the lock, the bench, its coverage and mutants
ci-function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/ci_function

# the planted faults
ci-faults:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only faults --out $(BUILD)/signoff/ci_faults

# the planted faults on link_tracker_south's copies
ci-south-faults: south-sources
	signoff run $(SOUTH_CONFIG) -j $(SIGNOFF_JOBS) --only faults --out $(SOUTH_DIR)/signoff/ci_faults

# the replay store's read data check over the twelve bench runs
ci-store: store-check

STORE_CHECK_DIR ?= $(BUILD)/store_check

.PHONY: store-check
store-check:
	@mkdir -p $(STORE_CHECK_DIR)
	OUT=$(STORE_CHECK_DIR) tb/run_store_check.sh > $(STORE_CHECK_DIR)/store_check.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	    echo "STORE CHECK $$verdict" >> $(STORE_CHECK_DIR)/store_check.log; cat $(STORE_CHECK_DIR)/store_check.log; \
	    exit $$status

# Each block's flow through placement, its placed DEF against the release's.
# The check's self-test runs first, so that it runs while no hash is recorded.
ci-place: place check-placed placed-def-check-selftest placed-def-check

ci-south-place: south-place south-placed-def-check

ci-south-equiv: south-equiv-placed

ci-south-early: south-early

ci-south-floorplan: south-check-floorplan south-check-floorplan-selftest

ci-equiv: equiv-placed

ci-early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/layout/7_placed.def --out $(BUILD)/signoff/ci_early

ci-floorplan: check-floorplan check-floorplan-selftest

ci-formal: formal

# every document of doc/ rendered by docutils with warnings as errors, and
# the check's self-test on a copy with a broken list-table
ci-docs: docs-check docs-check-selftest

# a python3 that has docutils: the one on the path, else the system's
# (where .ci/run installs Debian's python3-docutils)
DOCS_PYTHON = $(firstword $(foreach p,python3 /usr/bin/python3,$(shell $(p) -c 'import docutils' 2>/dev/null && echo $(p))) python3)

.PHONY: docs-check docs-check-selftest
docs-check:
	@$(DOCS_PYTHON) scripts/docs_check.py $(sort $(wildcard doc/*.rst))

docs-check-selftest:
	@tests/docs_check_selftest.sh $(DOCS_PYTHON) doc/integration.rst

# bump feed points for the IR-drop analysis, from the supply grid
.PHONY: power-sources
power-sources: $(BUILD)/layout/5_pdn.def scripts/power_sources.py
	python3 scripts/power_sources.py $(BUILD)/layout/5_pdn.def signoff/power_sources.toml
