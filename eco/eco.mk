# Release 1.2: the patched copies of the RTL and the bench
# The checkout's rtl/ holds release 1.1, which the layout was built from. The
# functional change of release 1.2 is a patch, applied here to copies.

ECO_DIR       ?= $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_RTL_PATCH := eco/credit_return_rtl.patch
ECO_TB_PATCH  := $(wildcard eco/credit_return_tb.patch)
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
	python3 eco/design_json.py --base design.json --sources $(ECO_SRC) --runs eco/bench_runs.txt \
	    --output $(ECO_DIR)/src.new/design.json
	mkdir -p $(ECO_SRC)
	rsync -rc --delete --exclude sources.sha $(ECO_DIR)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/src.new
	(cd $(ECO_SRC) && find . -type f ! -name 'sources.sha*' | LC_ALL=C sort | xargs sha256sum) | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The ECO starts from the release 1.1 layout, which must rebuild byte for byte
# at the pinned thread count.
.PHONY: base-def-check
base-def-check:
	test "$$(sha256sum < $(BUILD)/layout/final.def | cut -d' ' -f1)" = "$$(cat eco/release_1.1_final_def.sha256)"
	echo "BASE DEF PASS: the final DEF is release 1.1's"

# Figures of the ECO against release 1.1, from the sign-off runs and the ECO's reports
.PHONY: eco-figures
eco-figures:
	@mkdir -p $(ECO_DIR)/reports
	python3 eco/eco_figures.py --build $(BUILD) --out $(ECO_DIR)/reports/eco_figures.json \
	    --rst $(ECO_DIR)/reports/eco_figures.rst

# Map of the ECO: new cells red, moved start cells blue
.PHONY: eco-map
eco-map:
	@mkdir -p $(ECO_DIR)/reports
	python3 scripts/eco_map.py --start $(BUILD)/layout/final.def --eco $(ECO_DIR)/layout/final.def \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    --out $(ECO_DIR)/reports/eco_map.png
