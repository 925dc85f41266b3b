# Release 1.2 functional ECO: synthesis of the patched RTL with gatesyn, and the
# layout ECO on the release 1.1 routed database with laypnr

ECO_SYNTH_DIR ?= $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/link_tracker.v

.PHONY: eco-synth

# The same script, constraints and ENTRIES as the base, on the patched copies
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth RTL_FILE_LIST=$(ECO_SRC)/files.f SYNTH_DIR=$(ECO_SYNTH_DIR)
