# Release 1.4: the patched copies of the RTL and the bench
# The checkout's rtl/ holds release 1.3, which the layout is built from. The
# ID_LIMIT change of release 1.4 is a patch, applied here to copies.

ECO_DIR       ?= $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_RTL_PATCH := eco/id_limit_rtl.patch
ECO_TB_PATCH  := $(wildcard eco/id_limit_tb.patch)
ECO_DESIGN    := $(ECO_SRC)/design.json

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/sources.sha

# The copies are made afresh in a scratch folder each time and synced by
# content, so a file keeps its date unless the patch or its source changed.
$(ECO_SRC)/sources.sha: FORCE
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new
	cp -r rtl tb $(ECO_DIR)/src.new/
	cp rtl/files.f $(ECO_DIR)/src.new/files.f
	cd $(ECO_DIR)/src.new && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(ECO_RTL_PATCH)
	$(if $(ECO_TB_PATCH),cd $(ECO_DIR)/src.new && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(ECO_TB_PATCH))
	python3 eco/design_json.py --base design.json --sources $(ECO_SRC) --output $(ECO_DIR)/src.new/design.json
	mkdir -p $(ECO_SRC)
	rsync -rc --delete --exclude sources.sha $(ECO_DIR)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/src.new
	(cd $(ECO_SRC) && find . -type f ! -name 'sources.sha*' | LC_ALL=C sort | xargs sha256sum) | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi


# Setup at SS and hold at FF through the fix's cells, on the ECO's hand-off
# netlist and parasitics
ECO_REPORTS ?= $(ECO_DIR)/reports

.PHONY: fix-timing eco-figures fix-map

fix-timing: $(ECO_REPORTS)/fix_timing_SS.rpt $(ECO_REPORTS)/fix_timing_FF.rpt

$(ECO_REPORTS)/fix_timing_%.rpt: $(ECO_DIR)/handoff/link_tracker.v $(ECO_DIR)/handoff/link_tracker.spef \
        $(ECO_DIR)/layout/fix_cells.txt scripts/fix_timing.tcl
	@mkdir -p $(ECO_REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(ECO_DIR)/handoff/link_tracker.v SPEF=$(ECO_DIR)/handoff/link_tracker.spef \
	    SDC=flow/constraints/link_tracker_func.sdc FIX_CELLS=$(ECO_DIR)/layout/fix_cells.txt CORNER=$* \
	    sta -no_splash -exit scripts/fix_timing.tcl > $@.new 2>&1; status=$$?; \
	    grep -v '^Warning' $@.new | sed -n '/^Endpoint/,/^$$/p' | head -n 16; mv $@.new $@; exit $$status

# Figures of the ECO against release 1.3, from the sign-off runs and the reports
eco-figures: fix-timing
	python3 eco/eco_figures.py --build $(BUILD) --out $(ECO_REPORTS)/eco_figures.json --rst $(ECO_REPORTS)/eco_figures.rst

# Picture of the fix over the release 1.3 layout
fix-map:
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/fix_map.py --start $(BUILD)/layout/final.def --fix $(ECO_DIR)/layout/final.def \
	    --nets $(ECO_DIR)/layout/fix_nets.txt --cells $(ECO_DIR)/layout/fix_cells.txt \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    --out $(ECO_REPORTS)/fix_map.png

# The document of the spare groups, from the ECO's final DEF, with the spares
# that the fix uses marked
.PHONY: spare-table-eco
spare-table-eco:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/spare_table.py --def $(ECO_DIR)/layout/final.def \
	    --used $(ECO_DIR)/layout/fix_cells.txt --output doc/spare_groups.rst

# The mapping's own check on a bad input: an AO32 that stands in for an AND3
# with its B term wired must fail the simulation of the patched netlist.
.PHONY: fix-check-selftest
fix-check-selftest:
	@mkdir -p $(ECO_DIR)/selftest
	! python3 eco/id_limit_fix.py --def $(ECO_START_DEF) --platform $(PLATFORM_DIR) --edits $(ECO_DIR)/selftest/edits.tsv \
	    --nets $(ECO_DIR)/selftest/fix_nets.txt --cells $(ECO_DIR)/selftest/fix_cells.txt \
	    --report $(ECO_DIR)/selftest/fix_cells.rst --avoid $(ECO_DIR)/layout/avoid.txt --plant limit_off_b_term \
	    > $(ECO_DIR)/selftest/fix.log 2>&1
	grep -H '^MISS .*next state differs' $(ECO_DIR)/selftest/fix.log
	echo "FIX CHECK SELFTEST PASS: the planted AND3 fault was found"
