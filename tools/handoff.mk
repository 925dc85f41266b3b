# Hand-off views of the final layout, written by the router (laypnr)

BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RESULTS_DIR  ?= $(BUILD)/layout
FUNC_SDC     ?= flow/constraints/link_tracker_func.sdc
OUTLINE      ?= flow/outlines/link_tracker.tcl

# Top module of the layout, which names every view and the cells and
# libraries in them
TOP          ?= link_tracker

HANDOFF_DIR     ?= $(BUILD)/handoff
FINAL_ODB       ?= $(RESULTS_DIR)/final.odb
HANDOFF_THREADS ?= 4

HANDOFF_PNR = laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_ENV = TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) FINAL_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP), .gds .lef .v .spef _ss.lib _ff.lib _func.sdc _shift.sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# The ECO stage rewrites final.odb whenever it changes the design, so the
# views follow its target.
$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).spef &: \
        $(RESULTS_DIR)/11_eco.odb scripts/handoff_views.tcl scripts/timing_setup.tcl
	@mkdir -p $(HANDOFF_DIR)
	VIEW=layout $(HANDOFF_ENV) $(HANDOFF_PNR) -log $(HANDOFF_DIR)/layout.log scripts/handoff_views.tcl \
	    > /dev/null 2>&1 || { tail -n 20 $(HANDOFF_DIR)/layout.log; rm -f $(addprefix $(HANDOFF_DIR)/$(TOP),.v .lef .spef); exit 1; }

# Timing models are written from an SDC without set_driving_cell, each corner
# in a session of its own, so that no view takes another corner's delays.
$(HANDOFF_DIR)/timing_model.sdc: $(FUNC_SDC)
	@mkdir -p $(HANDOFF_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.new
	! grep -n set_driving_cell $@.new
	mv $@.new $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/timing_model.sdc \
        scripts/handoff_views.tcl scripts/timing_setup.tcl
	VIEW=liberty CORNER=$(subst ss,SS,$(subst ff,FF,$*)) SDC=$(HANDOFF_DIR)/timing_model.sdc $(HANDOFF_ENV) \
	    $(HANDOFF_PNR) -log $(HANDOFF_DIR)/liberty_$*.log scripts/handoff_views.tcl \
	    > /dev/null 2>&1 || { tail -n 20 $(HANDOFF_DIR)/liberty_$*.log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.sdc: flow/constraints/link_tracker_%.sdc $(HANDOFF_DIR)/$(TOP).spef \
        scripts/handoff_views.tcl scripts/timing_setup.tcl
	VIEW=sdc MODE=$* SDC=$< $(HANDOFF_ENV) \
	    $(HANDOFF_PNR) -log $(HANDOFF_DIR)/sdc_$*.log scripts/handoff_views.tcl \
	    > /dev/null 2>&1 || { tail -n 20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }

$(HANDOFF_DIR)/$(TOP).gds: $(RESULTS_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Read-back of the views as chip integration reads them: the LEF in the router
# (laypnr), the GDS in KLayout, each Liberty in a wrapper and each SDC on the
# netlist in OpenSTA. Any miss fails the target.
READBACK_DIR  ?= $(BUILD)/handoff_readback
PIN_ORDER     ?= doc/pin_order.rst
POWER_SOURCES ?= signoff/power_sources.toml
PYTHON_EXE    ?= python3

READBACK_LEF = TOP=$(TOP) OUTLINE=$(OUTLINE) PLATFORM_DIR=$(PLATFORM_DIR) PIN_ORDER=$(PIN_ORDER) \
    LAYOUT_DEF=$(RESULTS_DIR)/final.def POWER_SOURCES=$(POWER_SOURCES) $(HANDOFF_PNR) scripts/readback_lef.tcl
READBACK_GDS = $(PYTHON_EXE) scripts/readback_gds.py --platform $(PLATFORM_DIR) --top $(TOP)
READBACK_LIBERTY = TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) sta -no_splash -exit scripts/readback_liberty.tcl
READBACK_SDC = TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) sta -no_splash -exit scripts/readback_sdc.tcl
READBACK_WRAPPER = $(READBACK_DIR)/$(TOP)_chip.v
READBACK_PASSES = $(addprefix $(READBACK_DIR)/, lef.pass gds.pass liberty_ss.pass liberty_ff.pass \
    sdc_func.pass sdc_shift.pass)

.PHONY: handoff-readback handoff-readback-selftest
handoff-readback: $(READBACK_PASSES)
	@grep -h 'READBACK' $(READBACK_PASSES:.pass=.log)

$(READBACK_DIR)/lef.pass: $(HANDOFF_DIR)/$(TOP).lef $(PIN_ORDER) $(POWER_SOURCES) $(RESULTS_DIR)/final.def \
        $(OUTLINE) scripts/readback_lef.tcl
	@mkdir -p $(READBACK_DIR)
	rm -f $@
	BLOCK_LEF=$< $(READBACK_LEF) > $(READBACK_DIR)/lef.log 2>&1; status=$$?; \
	    grep -E '^(miss|macro|signal|supply|obstruction|LEF READBACK)' $(READBACK_DIR)/lef.log | tail -n 40; exit $$status
	touch $@

$(READBACK_DIR)/gds.pass: $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef \
        scripts/readback_gds.py scripts/abstract_lef.py
	@mkdir -p $(READBACK_DIR)
	rm -f $@
	$(READBACK_GDS) --gds $< --lef $(HANDOFF_DIR)/$(TOP).lef > $(READBACK_DIR)/gds.log 2>&1; status=$$?; \
	    tail -n 40 $(READBACK_DIR)/gds.log; exit $$status
	touch $@

$(READBACK_WRAPPER): $(HANDOFF_DIR)/$(TOP).lef scripts/readback_wrapper.py scripts/abstract_lef.py
	@mkdir -p $(READBACK_DIR)
	python3 scripts/readback_wrapper.py --lef $< --top $(TOP) --wrapper $(TOP)_chip --output $@

$(READBACK_DIR)/liberty_%.pass: $(HANDOFF_DIR)/$(TOP)_%.lib $(READBACK_WRAPPER) \
        scripts/readback_liberty.tcl scripts/timing_setup.tcl
	rm -f $@
	CORNER=$(subst ss,SS,$(subst ff,FF,$*)) LIBERTY=$< WRAPPER=$(READBACK_WRAPPER) \
	    $(READBACK_LIBERTY) > $(READBACK_DIR)/liberty_$*.log 2>&1; status=$$?; \
	    grep -E '^(miss|u_block bound|port |[0-9]+ wrapper|core tree|worst|LIBERTY READBACK)' $(READBACK_DIR)/liberty_$*.log; \
	    exit $$status
	touch $@

$(READBACK_DIR)/sdc_%.pass: $(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_DIR)/$(TOP).v \
        scripts/readback_sdc.tcl scripts/timing_setup.tcl
	@mkdir -p $(READBACK_DIR)
	rm -f $@
	NETLIST=$(HANDOFF_DIR)/$(TOP).v SDC=$< $(READBACK_SDC) > $(READBACK_DIR)/sdc_$*.log 2>&1; status=$$?; \
	    grep -v '^Warning' $(READBACK_DIR)/sdc_$*.log | tail -n 25; exit $$status
	touch $@

# Each read-back on a bad input: it must fail, and with the miss that was put
# in, not for some other reason. The moved pin goes to 20 um along the PIPE
# edge, the die's y on link_tracker's west edge.
SELFTEST_DIR = $(READBACK_DIR)/selftest
READBACK_MOVED_RECT  ?= 0 20.000 0.084 20.024
READBACK_MOVED_AXIS  ?= y
READBACK_MOVED_LAYER ?= M4

handoff-readback-selftest: $(READBACK_WRAPPER) $(HANDOFF_DIR)/$(TOP).gds \
        $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_ss.lib $(HANDOFF_DIR)/$(TOP)_func.sdc \
        $(HANDOFF_DIR)/$(TOP).v tests/cases/readback_missing_port.sdc
	@mkdir -p $(SELFTEST_DIR)
	sed '/^  PIN pipe_rx3_clk$$/,/^  END pipe_rx3_clk$$/ s/RECT .*/RECT  $(READBACK_MOVED_RECT) ;/' \
	    $(HANDOFF_DIR)/$(TOP).lef > $(SELFTEST_DIR)/moved_pin.lef
	sed '/^  PIN fab_cpl_ready$$/,/^  END fab_cpl_ready$$/d' $(HANDOFF_DIR)/$(TOP).lef > $(SELFTEST_DIR)/removed_pin.lef
	awk '/^  SIZE / { size = $$2 " " $$4 } /^  OBS$$/ { obs = 1 } \
	    obs && /^  END$$/ { print "    LAYER M9 ;"; print "     RECT  0 0 " size " ;"; obs = 0 } 1' \
	    $(HANDOFF_DIR)/$(TOP).lef > $(SELFTEST_DIR)/covered_supply.lef
	awk '/pin\("fab_cpl_ready"\)/ { skip = 1 } skip { depth += gsub(/{/, "{") - gsub(/}/, "}"); if (depth == 0) skip = 0; next } 1' \
	    $(HANDOFF_DIR)/$(TOP)_ss.lib > $(SELFTEST_DIR)/removed_pin_ss.lib
	cat $(HANDOFF_DIR)/$(TOP)_func.sdc tests/cases/readback_missing_port.sdc > $(SELFTEST_DIR)/missing_port.sdc
	! BLOCK_LEF=$(SELFTEST_DIR)/moved_pin.lef $(READBACK_LEF) > $(SELFTEST_DIR)/lef_moved_pin.log 2>&1
	grep -H 'pin pipe_rx3_clk at $(READBACK_MOVED_AXIS)' $(SELFTEST_DIR)/lef_moved_pin.log
	! BLOCK_LEF=$(SELFTEST_DIR)/removed_pin.lef $(READBACK_LEF) > $(SELFTEST_DIR)/lef_removed_pin.log 2>&1
	grep -H 'pin fab_cpl_ready is missing' $(SELFTEST_DIR)/lef_removed_pin.log
	! BLOCK_LEF=$(SELFTEST_DIR)/covered_supply.lef $(READBACK_LEF) > $(SELFTEST_DIR)/lef_covered_supply.log 2>&1
	grep -H 'M9 is obstructed over the supply pins' $(SELFTEST_DIR)/lef_covered_supply.log
	! $(READBACK_GDS) --gds $(HANDOFF_DIR)/$(TOP).gds --lef $(SELFTEST_DIR)/moved_pin.lef \
	    > $(SELFTEST_DIR)/gds_moved_pin.log 2>&1
	grep -H 'pin pipe_rx3_clk: no $(READBACK_MOVED_LAYER) pin shape' $(SELFTEST_DIR)/gds_moved_pin.log
	! CORNER=SS LIBERTY=$(SELFTEST_DIR)/removed_pin_ss.lib WRAPPER=$(READBACK_WRAPPER) \
	    $(READBACK_LIBERTY) > $(SELFTEST_DIR)/liberty_removed_pin.log 2>&1
	grep -H 'port fab_cpl_ready reaches no pin' $(SELFTEST_DIR)/liberty_removed_pin.log
	! NETLIST=$(HANDOFF_DIR)/$(TOP).v SDC=$(SELFTEST_DIR)/missing_port.sdc $(READBACK_SDC) \
	    > $(SELFTEST_DIR)/sdc_missing_port.log 2>&1
	grep -H "port 'fab_req_poison' not found" $(SELFTEST_DIR)/sdc_missing_port.log
	@echo "handoff read-back self-test: each read-back failed on its bad input"
