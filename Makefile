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
	verilator --lint-only -Wno-fatal -Wno-DECLFILENAME --top-module link_tracker $(RTL_FILES)

bench:
	signoff run $(CONFIG) --only lock,design,bench

include $(wildcard tools/*.mk)
include $(wildcard model/*.mk)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/signoff
