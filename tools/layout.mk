# Layout stages from the netlist to GDS, run by the router (laypnr)
# Included by the top Makefile; paths count from the repository root.

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build
NETLIST      ?= $(BUILD)/synth/link_tracker.v
RESULTS_DIR  ?= $(BUILD)/layout
THREADS      = 8
PYTHON_EXE   ?= python3

# Placement is timed in the functional mode alone. From the clock tree on, the
# shift mode joins it as a second timing mode of the same session, so that hold
# is repaired in both.
FUNC_SDC     ?= flow/constraints/link_tracker_func.sdc
SDC_FILES    ?= $(FUNC_SDC)
SHIFT_SDC    ?= flow/constraints/link_tracker_shift.sdc

PNR = laypnr -threads $(THREADS) -no_splash -exit

# Outline settings of the layout: link_tracker's by default, link_tracker_south's
# for the derivative (flow/outlines)
OUTLINE ?= flow/outlines/link_tracker.tcl

# Hold repair pads only the ends that miss its margin. By default it also pads
# ends that meet the margin narrowly, which put one cell on each of about
# 1,000 scan inputs at the routing stage (release 1.1, 1,433 cells for 166
# ends that missed).
HOLD_REPAIR_OPTIONS ?= -hold_missed_only

# Global route may leave this many gcell edges over their tracks for the
# detailed router, which cleared three such edges without a violation in
# release 1.1's trial run I.
ROUTE_OVERFLOW_LIMIT ?= 5

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST) SDC_FILES="$(SDC_FILES)" \
             SHIFT_SDC=$(SHIFT_SDC) RESULTS_DIR=$(RESULTS_DIR) THREADS=$(THREADS) OUTLINE=$(OUTLINE) \
             HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)" ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT)

$(RESULTS_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/spare_plan.tcl flow/stage.tcl $(OUTLINE) $(NETLIST) $(SDC_FILES)
$(RESULTS_DIR)/2_macros.odb:    flow/macros.tcl flow/stage.tcl $(OUTLINE)     $(RESULTS_DIR)/1_floorplan.odb
$(RESULTS_DIR)/3_pins.odb:      flow/pins.tcl flow/stage.tcl $(OUTLINE)       $(RESULTS_DIR)/2_macros.odb
$(RESULTS_DIR)/4_scan.odb:      flow/scan_insert.tcl flow/stage.tcl $(OUTLINE) $(RESULTS_DIR)/3_pins.odb
$(RESULTS_DIR)/5_pdn.odb:       flow/pdn.tcl flow/stage.tcl $(OUTLINE)        $(RESULTS_DIR)/4_scan.odb
$(RESULTS_DIR)/5_spares.odb:    flow/spares.tcl flow/spare_plan.tcl flow/stage.tcl $(OUTLINE) $(RESULTS_DIR)/5_pdn.odb
$(RESULTS_DIR)/6_stitched.odb:  flow/scan_stitch.tcl flow/stage.tcl $(OUTLINE) flow/scan_common.tcl $(RESULTS_DIR)/5_spares.odb
$(RESULTS_DIR)/7_placed.odb:    flow/place.tcl flow/stage.tcl $(OUTLINE)      $(RESULTS_DIR)/6_stitched.odb $(SDC_FILES)
$(RESULTS_DIR)/8_cts.odb:       flow/cts.tcl flow/stage.tcl $(OUTLINE) flow/spare_plan.tcl $(RESULTS_DIR)/7_placed.odb $(SDC_FILES) $(SHIFT_SDC) \
                                flow/scan_order.tcl flow/scan_common.tcl
$(RESULTS_DIR)/10_routed.odb:   flow/route.tcl flow/stage.tcl $(OUTLINE)      $(RESULTS_DIR)/8_cts.odb $(SHIFT_SDC)

# The routing script writes 9_global_route.odb on its way to 10_routed.odb. The
# ECO stage runs on every call and rewrites its outputs, final.odb and final.def
# among them, only when it changed the design.
$(RESULTS_DIR)/11_eco.odb:      flow/eco.tcl flow/stage.tcl $(OUTLINE)        $(RESULTS_DIR)/10_routed.odb eco-always

$(RESULTS_DIR)/%.odb:
	@mkdir -p $(RESULTS_DIR)
	$(LAYOUT_ENV) $(PNR) -log $(RESULTS_DIR)/$*.log $<

.PHONY: floorplan place cts route eco gds layout layout-image routed-image check-floorplan check-floorplan-selftest pin-order spare-table eco-always

floorplan: $(RESULTS_DIR)/5_pdn.odb

place: $(RESULTS_DIR)/7_placed.odb

cts: $(RESULTS_DIR)/8_cts.odb

route: $(RESULTS_DIR)/10_routed.odb

eco: $(RESULTS_DIR)/11_eco.odb

gds: $(RESULTS_DIR)/final.gds

layout: gds

eco-always:

# GDS merge with KLayout: the cells' and SRAMs' layouts under the final DEF.
# The SRAMs are the kit's abstracts with no layout, so they stay empty cells.
GDS_ALLOW_EMPTY ?= fake.*
# A prefix for the cells that the merge makes (the vias), empty for link_tracker
GDS_CELL_PREFIX ?=

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/11_eco.odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(RESULTS_DIR)/final.def --platform $(PLATFORM_DIR) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' $(if $(GDS_CELL_PREFIX),--cell-prefix $(GDS_CELL_PREFIX)) \
	    --output $(RESULTS_DIR)/final_partial.gds > $(RESULTS_DIR)/final_gds.log 2>&1 \
	    || { tail -n 20 $(RESULTS_DIR)/final_gds.log; rm -f $(RESULTS_DIR)/final_partial.gds; exit 1; }
	mv $(RESULTS_DIR)/final_partial.gds $@

layout-image: $(RESULTS_DIR)/7_placed.png

# The picture is drawn at full size, which shows every cell, and then reduced.
# The SRAMs and lane bands are labelled (scripts/layout_labels.py).
$(RESULTS_DIR)/7_placed.png: $(RESULTS_DIR)/7_placed.odb scripts/layout_image.tcl scripts/layout_labels.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(RESULTS_DIR)/7_placed.def IMAGE=$(RESULTS_DIR)/7_placed_full.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) scripts/layout_image.tcl
	python3 scripts/layout_labels.py --def $(RESULTS_DIR)/7_placed.def --image $(RESULTS_DIR)/7_placed_full.png \
	    --output $(RESULTS_DIR)/7_placed_labelled.png
	convert $(RESULTS_DIR)/7_placed_labelled.png -resize 640x -colors 16 $@

# The routed layout, drawn the same way
routed-image: $(RESULTS_DIR)/final.png

$(RESULTS_DIR)/final.png: $(RESULTS_DIR)/final.def scripts/layout_image.tcl scripts/layout_labels.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(RESULTS_DIR)/final.def IMAGE=$(RESULTS_DIR)/final_full.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) scripts/layout_image.tcl
	python3 scripts/layout_labels.py --def $(RESULTS_DIR)/final.def --image $(RESULTS_DIR)/final_full.png \
	    --output $(RESULTS_DIR)/final_labelled.png
	convert $(RESULTS_DIR)/final_labelled.png -resize 640x -colors 16 $@

# The floorplan check takes the layout's limits and outline settings.
FLOORPLAN_LIMITS       ?= signoff/link_tracker.limits.toml
FLOORPLAN_SELFTEST_DIR ?= $(BUILD)/floorplan_selftest

check-floorplan: $(RESULTS_DIR)/7_placed.odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --def $(RESULTS_DIR)/7_placed.def \
	    --floorplan-def $(RESULTS_DIR)/1_floorplan.def --flow flow --limits $(FLOORPLAN_LIMITS) --outline $(OUTLINE)

# Bad copies of the placed DEF and the outline settings, each of which must
# fail its own line
check-floorplan-selftest: $(RESULTS_DIR)/7_placed.odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 tests/floorplan_selftest.py --def $(RESULTS_DIR)/7_placed.def \
	    --floorplan-def $(RESULTS_DIR)/1_floorplan.def --flow flow --limits $(FLOORPLAN_LIMITS) \
	    --outline $(OUTLINE) --work $(FLOORPLAN_SELFTEST_DIR)

pin-order: $(RESULTS_DIR)/7_placed.odb
	python3 scripts/pin_order.py $(RESULTS_DIR)/7_placed.def doc/pin_order.rst

# The spare groups' table in the documents, from the final layout
spare-table: $(RESULTS_DIR)/final.def scripts/spare_table.py scripts/check_floorplan.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/spare_table.py --def $(RESULTS_DIR)/final.def --output doc/spare_groups.rst
