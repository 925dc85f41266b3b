# Floorplan and spare-plan check of link_tracker_south, its self-test, its
# reports and its PIPE pin order: link_tracker's targets on the derivative's
# layout, with its limits and outline settings

SOUTH_LIMITS       := signoff/link_tracker_south.limits.toml
SOUTH_REPORT_DIR   ?= $(SOUTH_DIR)/reports
SOUTH_PIN_ORDER    := doc/pin_order_south.rst
SOUTH_FLOORPLAN_MAKE = $(SOUTH_LAYOUT_MAKE) -o $(SOUTH_LAYOUT)/11_eco.odb FLOORPLAN_LIMITS=$(SOUTH_LIMITS) REPORT_DIR=$(SOUTH_REPORT_DIR) \
                       FLOORPLAN_SELFTEST_DIR=$(SOUTH_DIR)/floorplan_selftest

.PHONY: south-check-floorplan south-check-floorplan-selftest south-floorplan-reports south-pin-order

south-check-floorplan: south-synth
	$(SOUTH_FLOORPLAN_MAKE) check-floorplan

south-check-floorplan-selftest: south-synth
	$(SOUTH_FLOORPLAN_MAKE) check-floorplan-selftest

# floorplan_placed.rpt, floorplan_final.rpt and floorplan_selftest.rpt in
# build/south/reports, the final one after routing and the ECO stage
south-floorplan-reports: south-synth
	$(SOUTH_FLOORPLAN_MAKE) floorplan-reports

south-pin-order: south-place
	python3 scripts/pin_order.py $(SOUTH_LAYOUT)/7_placed.def $(SOUTH_PIN_ORDER) --outline $(SOUTH_OUTLINE) \
	    --title "PIPE pin order of link_tracker_south" --target south-pin-order

# The derivative's spare groups in the documents, from its final layout
.PHONY: south-spare-table
# (the layout's folder is set in south.mk, which make reads after this file,
# so the final DEF is named in the recipe)
south-spare-table: scripts/spare_table.py scripts/check_floorplan.py
	test -f $(SOUTH_LAYOUT)/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/spare_table.py --def $(SOUTH_LAYOUT)/final.def \
	    --output doc/spare_groups_south.rst --title "Spare cell groups of link_tracker_south"
