# link_tracker_south, a second layout of link_tracker's RTL with its PIPE
# interface on the south edge (Specification of link_tracker, section
# Derivative link_tracker_south). The same targets as link_tracker's run here
# with the derivative's folders, top module and outline settings.

SOUTH_TOP     := link_tracker_south
SOUTH_DIR     ?= $(BUILD)/south
SOUTH_SRC     := $(SOUTH_DIR)/src
SOUTH_FILES   := $(SOUTH_SRC)/rtl/files.f
SOUTH_DESIGN  := $(SOUTH_SRC)/design.json
SOUTH_SYNTH   := $(SOUTH_DIR)/synth
SOUTH_NETLIST := $(SOUTH_SYNTH)/$(SOUTH_TOP).v
SOUTH_LAYOUT  ?= $(SOUTH_DIR)/layout
SOUTH_OUTLINE := flow/outlines/link_tracker_south.tcl
SOUTH_CONFIG  ?= signoff/link_tracker_south.toml
SOUTH_POWER_SOURCES := signoff/power_sources_south.toml

.PHONY: south-sources south-synth south-place south-cts south-route south-layout south-power-sources

# Copies of the checkout's rtl/, tb/ and design.json with the top renamed,
# made afresh each time and synced by content, so that a file keeps its date
# unless its source changed
south-sources: $(SOUTH_SRC)/sources.sha

$(SOUTH_SRC)/sources.sha: scripts/south_sources.py FORCE
	python3 scripts/south_sources.py --sources $(SOUTH_SRC) --output $(SOUTH_DIR)/src.new --top $(SOUTH_TOP)
	mkdir -p $(SOUTH_SRC)
	rsync -rc --delete --exclude sources.sha $(SOUTH_DIR)/src.new/ $(SOUTH_SRC)/
	rm -rf $(SOUTH_DIR)/src.new
	(cd $(SOUTH_SRC) && find . -type f ! -name 'sources.sha*' | LC_ALL=C sort | xargs sha256sum) | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The same synthesis script, constraints and ENTRIES as link_tracker's
south-synth: south-sources
	$(MAKE) --no-print-directory synth RTL_FILE_LIST=$(SOUTH_FILES) SYNTH_DIR=$(SOUTH_SYNTH) SYNTH_TOP=$(SOUTH_TOP)

# The layout stages of link_tracker with the derivative's outline settings
SOUTH_LAYOUT_VARS = NETLIST=$(SOUTH_NETLIST) RESULTS_DIR=$(SOUTH_LAYOUT) OUTLINE=$(SOUTH_OUTLINE) \
                    GDS_CELL_PREFIX=$(SOUTH_TOP)_
SOUTH_LAYOUT_MAKE = $(MAKE) --no-print-directory $(SOUTH_LAYOUT_VARS)

south-place: south-synth
	$(SOUTH_LAYOUT_MAKE) $(SOUTH_LAYOUT)/7_placed.odb

south-cts: south-synth
	$(SOUTH_LAYOUT_MAKE) $(SOUTH_LAYOUT)/8_cts.odb

south-route: south-synth
	$(SOUTH_LAYOUT_MAKE) $(SOUTH_LAYOUT)/10_routed.odb

south-layout: south-synth
	$(SOUTH_LAYOUT_MAKE) $(SOUTH_LAYOUT)/final.gds

# Bump feed points of the derivative's grid
south-power-sources: $(SOUTH_LAYOUT)/5_pdn.def scripts/power_sources.py $(SOUTH_OUTLINE)
	python3 scripts/power_sources.py --outline $(SOUTH_OUTLINE) $(SOUTH_LAYOUT)/5_pdn.def $(SOUTH_POWER_SOURCES)

# The placed netlist, with scan, against the derivative's RTL copies
SOUTH_EQUIV_VARS = EQUIV_TOP=$(SOUTH_TOP) RTL_FILE_LIST=$(SOUTH_FILES) SYNTH_DIR=$(SOUTH_SYNTH) \
                   PLACED_DEF=$(SOUTH_LAYOUT)/7_placed.def EQUIV_PLACED_DIR=$(SOUTH_DIR)/equiv_placed

.PHONY: south-equiv-placed south-early
south-equiv-placed: south-place
	$(MAKE) --no-print-directory equiv-placed $(SOUTH_EQUIV_VARS)

# Constraints and taps of the placed derivative, by the sign-off command
south-early: south-place
	signoff run $(SOUTH_CONFIG) -j $(SIGNOFF_JOBS) --early $(SOUTH_LAYOUT)/7_placed.def \
	    --out $(SOUTH_DIR)/signoff/ci_early

# Pictures of the placed and routed derivative, the SRAMs and lane bands labelled
.PHONY: south-images
south-images:
	$(SOUTH_LAYOUT_MAKE) -o $(SOUTH_LAYOUT)/7_placed.odb -o $(SOUTH_LAYOUT)/11_eco.odb \
	    $(SOUTH_LAYOUT)/7_placed.png $(SOUTH_LAYOUT)/final.png
