# Hand-off views of the final layout, written by the router (laypnr)

BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RESULTS_DIR  ?= $(BUILD)/layout
FUNC_SDC     ?= flow/constraints/link_tracker_func.sdc

HANDOFF_DIR     ?= $(BUILD)/handoff
FINAL_ODB       ?= $(RESULTS_DIR)/final.odb
HANDOFF_THREADS ?= 4

HANDOFF_PNR = laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FINAL_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/link_tracker, .gds .lef .v .spef _ss.lib _ff.lib _func.sdc _shift.sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# The ECO stage rewrites final.odb whenever it changes the design, so the
# views follow its target.
$(HANDOFF_DIR)/link_tracker.v $(HANDOFF_DIR)/link_tracker.lef $(HANDOFF_DIR)/link_tracker.spef &: \
        $(RESULTS_DIR)/11_eco.odb scripts/handoff_views.tcl scripts/timing_setup.tcl
	@mkdir -p $(HANDOFF_DIR)
	VIEW=layout $(HANDOFF_ENV) $(HANDOFF_PNR) -log $(HANDOFF_DIR)/layout.log scripts/handoff_views.tcl \
	    > /dev/null 2>&1 || { tail -n 20 $(HANDOFF_DIR)/layout.log; rm -f $(addprefix $(HANDOFF_DIR)/link_tracker,.v .lef .spef); exit 1; }

# Timing models are written from an SDC without set_driving_cell, each corner
# in a session of its own, so that no view takes another corner's delays.
$(HANDOFF_DIR)/timing_model.sdc: $(FUNC_SDC)
	@mkdir -p $(HANDOFF_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.new
	! grep -n set_driving_cell $@.new
	mv $@.new $@

$(HANDOFF_DIR)/link_tracker_%.lib: $(HANDOFF_DIR)/link_tracker.spef $(HANDOFF_DIR)/timing_model.sdc \
        scripts/handoff_views.tcl scripts/timing_setup.tcl
	VIEW=liberty CORNER=$(subst ss,SS,$(subst ff,FF,$*)) SDC=$(HANDOFF_DIR)/timing_model.sdc $(HANDOFF_ENV) \
	    $(HANDOFF_PNR) -log $(HANDOFF_DIR)/liberty_$*.log scripts/handoff_views.tcl \
	    > /dev/null 2>&1 || { tail -n 20 $(HANDOFF_DIR)/liberty_$*.log; exit 1; }

$(HANDOFF_DIR)/link_tracker_%.sdc: flow/constraints/link_tracker_%.sdc $(HANDOFF_DIR)/link_tracker.spef \
        scripts/handoff_views.tcl scripts/timing_setup.tcl
	VIEW=sdc MODE=$* SDC=$< $(HANDOFF_ENV) \
	    $(HANDOFF_PNR) -log $(HANDOFF_DIR)/sdc_$*.log scripts/handoff_views.tcl \
	    > /dev/null 2>&1 || { tail -n 20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }

$(HANDOFF_DIR)/link_tracker.gds: $(RESULTS_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
