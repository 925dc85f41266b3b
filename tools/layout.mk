# Layout stages through placement, run by the router (laypnr)
# Included by the top Makefile; paths count from the repository root.

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build
NETLIST      ?= $(BUILD)/synth/link_tracker.v
RESULTS_DIR  ?= $(BUILD)/layout
THREADS      = 8

# Placement is timed in the functional mode alone. The shift mode's file holds
# the other settings of the same ports and clocks, so the two never share a session.
FUNC_SDC     ?= flow/constraints/link_tracker_func.sdc
SDC_FILES    ?= $(FUNC_SDC)

PNR = laypnr -threads $(THREADS) -no_splash -exit

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST) SDC_FILES="$(SDC_FILES)" \
             RESULTS_DIR=$(RESULTS_DIR) THREADS=$(THREADS)

$(RESULTS_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/stage.tcl $(NETLIST) $(SDC_FILES)
$(RESULTS_DIR)/2_macros.odb:    flow/macros.tcl     $(RESULTS_DIR)/1_floorplan.odb
$(RESULTS_DIR)/3_pins.odb:      flow/pins.tcl       $(RESULTS_DIR)/2_macros.odb
$(RESULTS_DIR)/4_scan.odb:      flow/scan_insert.tcl $(RESULTS_DIR)/3_pins.odb
$(RESULTS_DIR)/5_pdn.odb:       flow/pdn.tcl        $(RESULTS_DIR)/4_scan.odb
$(RESULTS_DIR)/6_stitched.odb:  flow/scan_stitch.tcl $(RESULTS_DIR)/5_pdn.odb
$(RESULTS_DIR)/7_placed.odb:    flow/place.tcl      $(RESULTS_DIR)/6_stitched.odb $(SDC_FILES)

$(RESULTS_DIR)/%.odb:
	@mkdir -p $(RESULTS_DIR)
	$(LAYOUT_ENV) $(PNR) -log $(RESULTS_DIR)/$*.log $<

.PHONY: floorplan place layout-image check-floorplan pin-order

floorplan: $(RESULTS_DIR)/5_pdn.odb

place: $(RESULTS_DIR)/7_placed.odb

layout-image: $(RESULTS_DIR)/7_placed.png

# The picture is drawn at full size, which shows every cell, and then reduced.
$(RESULTS_DIR)/7_placed.png: $(RESULTS_DIR)/7_placed.odb scripts/layout_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(RESULTS_DIR)/7_placed.def IMAGE=$(RESULTS_DIR)/7_placed_full.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) scripts/layout_image.tcl
	convert $(RESULTS_DIR)/7_placed_full.png -resize 640x -colors 16 $@

check-floorplan: $(RESULTS_DIR)/7_placed.odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --def $(RESULTS_DIR)/7_placed.def \
	    --floorplan-def $(RESULTS_DIR)/1_floorplan.def --flow flow --limits signoff/link_tracker.limits.toml

pin-order: $(RESULTS_DIR)/7_placed.odb
	python3 scripts/pin_order.py $(RESULTS_DIR)/7_placed.def doc/pin_order.rst
