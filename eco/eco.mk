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

