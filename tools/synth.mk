# Synthesis with gatesyn

BUILD ?= build
ENTRIES ?= 124
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILE_LIST ?= rtl/files.f
FUNC_SDC ?= flow/constraints/link_tracker_func.sdc
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_THREADS ?= 8
SLVT_LIMIT ?= 28

# the top module, which names the netlist
SYNTH_TOP ?= link_tracker
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
# The list's paths may count from its own folder or from the checkout.
SYNTH_LISTED := $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^+/d' $(RTL_FILE_LIST) 2>/dev/null)
SYNTH_SOURCES := $(wildcard $(SYNTH_LISTED) $(addprefix $(dir $(RTL_FILE_LIST)),$(SYNTH_LISTED)))

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/reports/slvt_share.txt

# The inputs count by their content, not their dates: the stamp is rewritten
# only when the hash of the sources, script, constraints and ENTRIES changes.
$(SYNTH_DIR)/inputs.sha: FORCE
	mkdir -p $(@D)
	{ cat $(SYNTH_SOURCES) tools/synth.tcl $(RTL_FILE_LIST) $(FUNC_SDC); echo ENTRIES=$(ENTRIES); } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# The run record makes gatesyn's exit code tell a refused input from a pass. A
# source saved while synthesis runs would leave a netlist older than its RTL but
# dated after it, so such a run fails.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)/reports
	touch $(SYNTH_DIR)/reports/start.stamp
	gatesyn --run-record $(SYNTH_DIR)/reports/run.json tools/synth.tcl \
	    $(RTL_FILE_LIST) $(SYNTH_DIR) $(ENTRIES) $(FUNC_SDC) $(SYNTH_THREADS) $(PLATFORM_DIR) $(SYNTH_TOP) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log || true
	changed="$$(find $(SYNTH_SOURCES) $(FUNC_SDC) -newer $(SYNTH_DIR)/reports/start.stamp)"; \
	    if [ -n "$$changed" ]; then echo "changed during synthesis: $$changed"; rm -f $@; exit 1; fi

$(SYNTH_DIR)/reports/slvt_share.txt: $(SYNTH_NETLIST) scripts/slvt_share.py
	python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@
