# Hand-off views and own checks of link_tracker_south
# link_tracker's targets run here with the derivative's top, outline settings
# and folders, as the ECO's do. They take the final and stitched databases as
# they stand (make's -o), so that no layout stage runs again under a check.
# SOUTH_CHECK_PREREQUISITES builds the layout first and can be passed empty
# where it is already built.

SOUTH_CHECK_PREREQUISITES ?= south-layout
SOUTH_HANDOFF    = $(SOUTH_DIR)/handoff
SOUTH_SIM_RTL    = $(shell find $(SOUTH_SRC)/rtl -name '*.sv' | sort)
SOUTH_SIM_BENCH  = $(SOUTH_SRC)/tb/cells/ICGx1_ASAP7_75t_L.sv $(SOUTH_SRC)/tb/ref_model.sv \
                   $(SOUTH_SRC)/tb/link_partner.sv $(SOUTH_SRC)/tb/link_tracker_tb.sv

# The read-back's moved pin goes to x = 20 um on the south edge, where
# pipe_rx3_clk is an M5 pin.
SOUTH_CHECK_VARS = TOP=$(SOUTH_TOP) $(SOUTH_LAYOUT_VARS) HANDOFF_DIR=$(SOUTH_HANDOFF) \
                   REPORT_DIR=$(SOUTH_DIR)/reports SCAN_DIR=$(SOUTH_DIR)/scan_shift \
                   READBACK_DIR=$(SOUTH_DIR)/handoff_readback PIN_ORDER=$(SOUTH_PIN_ORDER) \
                   POWER_SOURCES=$(SOUTH_POWER_SOURCES) READBACK_MOVED_RECT="20.000 0 20.024 0.084" \
                   READBACK_MOVED_AXIS=x READBACK_MOVED_LAYER=M5 \
                   FORMAL_DIR=$(SOUTH_DIR)/formal SCAN_PROOF_DIR=$(SOUTH_DIR)/formal/scan SIM_DIR=$(SOUTH_DIR)/sim \
                   FORMAL_RTL=$(SOUTH_SRC)/rtl
SOUTH_SIM_VARS   = SIM_RTL="$(SOUTH_SIM_RTL)" SIM_BENCH="$(SOUTH_SIM_BENCH)"
SOUTH_CHECK_MAKE = $(MAKE) --no-print-directory -o $(SOUTH_LAYOUT)/11_eco.odb -o $(SOUTH_LAYOUT)/6_stitched.odb \
                   $(SOUTH_CHECK_VARS)

# Checks of the views, each with its self-test
SOUTH_VIEW_CHECKS = handoff-readback handoff-readback-selftest clock-tree-report gray-bus-report \
                    gray-bus-report-selftest scan-shift scan-proof scan-proof-selftest

.PHONY: south-handoff south-handoff-readback south-handoff-readback-selftest \
        south-clock-tree-report south-gray-bus-report south-gray-bus-report-selftest south-scan-shift \
        south-sim-fourstate south-formal south-scan-proof south-scan-proof-selftest south-own-checks

south-handoff: $(SOUTH_CHECK_PREREQUISITES)
	$(SOUTH_CHECK_MAKE) handoff

# The LEF read-back holds the abstract to the PIPE pin order document of the
# derivative, doc/pin_order_south.rst (make south-pin-order).
south-handoff-readback: south-handoff
	$(SOUTH_CHECK_MAKE) handoff-readback

south-handoff-readback-selftest: south-handoff
	$(SOUTH_CHECK_MAKE) handoff-readback-selftest

south-clock-tree-report: south-handoff
	$(SOUTH_CHECK_MAKE) clock-tree-report

south-gray-bus-report: south-handoff
	$(SOUTH_CHECK_MAKE) gray-bus-report

south-gray-bus-report-selftest: south-handoff
	$(SOUTH_CHECK_MAKE) gray-bus-report-selftest

south-scan-shift: south-handoff
	$(SOUTH_CHECK_MAKE) scan-shift

south-scan-proof: south-handoff
	$(SOUTH_CHECK_MAKE) scan-proof

south-scan-proof-selftest: south-handoff
	$(SOUTH_CHECK_MAKE) scan-proof-selftest

# The bench and the proofs on the derivative's copies of the RTL
south-sim-fourstate: south-sources
	$(SOUTH_CHECK_MAKE) $(SOUTH_SIM_VARS) sim-fourstate

south-formal: south-sources
	$(SOUTH_CHECK_MAKE) formal-proofs formal-selftest

# View names
# Both blocks stand in one chip, so their views may share only the kit's
# names. link_tracker's views are read as make handoff left them.
VIEW_NAMES_BASE ?= $(BUILD)/handoff
VIEW_NAMES_DIR  ?= $(BUILD)/view_names
VIEW_NAMES = $(PYTHON_EXE) scripts/view_names.py --platform $(PLATFORM_DIR)

.PHONY: view-names view-names-selftest

view-names: south-handoff
	@mkdir -p $(VIEW_NAMES_DIR)
	$(VIEW_NAMES) --views link_tracker $(VIEW_NAMES_BASE) --views $(SOUTH_TOP) $(SOUTH_HANDOFF) \
	    > $(VIEW_NAMES_DIR)/view_names.log 2>&1; status=$$?; cat $(VIEW_NAMES_DIR)/view_names.log; exit $$status

# Bad inputs, each of which must fail with its own miss: link_tracker's views
# against a copy of them, the derivative's views with its GDS merged without
# the prefix of its vias, and with its SPEF missing or its GDS cut short.
VIEW_NAMES_SELFTEST = $(VIEW_NAMES_DIR)/selftest

view-names-selftest: south-handoff
	rm -rf $(VIEW_NAMES_SELFTEST)
	mkdir -p $(VIEW_NAMES_SELFTEST)/copy $(VIEW_NAMES_SELFTEST)/unprefixed $(VIEW_NAMES_SELFTEST)/no_spef \
	    $(VIEW_NAMES_SELFTEST)/cut_gds
	cp $(addprefix $(VIEW_NAMES_BASE)/link_tracker,.gds .lef .v .spef _ss.lib _ff.lib) $(VIEW_NAMES_SELFTEST)/copy/
	for folder in unprefixed no_spef cut_gds; do \
	    cp $(addprefix $(SOUTH_HANDOFF)/$(SOUTH_TOP),.gds .lef .v .spef _ss.lib _ff.lib) $(VIEW_NAMES_SELFTEST)/$$folder/; \
	done
	$(PYTHON_EXE) scripts/gds_merge.py --def $(SOUTH_LAYOUT)/final.def --platform $(PLATFORM_DIR) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --output $(VIEW_NAMES_SELFTEST)/unprefixed/$(SOUTH_TOP).gds \
	    > $(VIEW_NAMES_SELFTEST)/unprefixed_merge.log 2>&1 || { tail -n 20 $(VIEW_NAMES_SELFTEST)/unprefixed_merge.log; exit 1; }
	rm $(VIEW_NAMES_SELFTEST)/no_spef/$(SOUTH_TOP).spef
	head -c 1000000 $(SOUTH_HANDOFF)/$(SOUTH_TOP).gds > $(VIEW_NAMES_SELFTEST)/cut_gds/$(SOUTH_TOP).gds

	! $(VIEW_NAMES) --views link_tracker $(VIEW_NAMES_BASE) --views link_tracker $(VIEW_NAMES_SELFTEST)/copy \
	    > $(VIEW_NAMES_SELFTEST)/copy.log 2>&1
	grep -H -E '^shared: link_tracker(_ss|_ff)? ' $(VIEW_NAMES_SELFTEST)/copy.log
	grep -H '^VIEW NAMES FAIL' $(VIEW_NAMES_SELFTEST)/copy.log
	! $(VIEW_NAMES) --views link_tracker $(VIEW_NAMES_BASE) --views $(SOUTH_TOP) $(VIEW_NAMES_SELFTEST)/unprefixed \
	    > $(VIEW_NAMES_SELFTEST)/unprefixed.log 2>&1
	grep -H '^shared: VIA' $(VIEW_NAMES_SELFTEST)/unprefixed.log
	grep -H '^VIEW NAMES FAIL' $(VIEW_NAMES_SELFTEST)/unprefixed.log
	! $(VIEW_NAMES) --views link_tracker $(VIEW_NAMES_BASE) --views $(SOUTH_TOP) $(VIEW_NAMES_SELFTEST)/no_spef \
	    > $(VIEW_NAMES_SELFTEST)/no_spef.log 2>&1
	grep -H '^miss: cannot read .*/no_spef/$(SOUTH_TOP).spef' $(VIEW_NAMES_SELFTEST)/no_spef.log
	grep -H '^VIEW NAMES FAIL' $(VIEW_NAMES_SELFTEST)/no_spef.log
	! $(VIEW_NAMES) --views link_tracker $(VIEW_NAMES_BASE) --views $(SOUTH_TOP) $(VIEW_NAMES_SELFTEST)/cut_gds \
	    > $(VIEW_NAMES_SELFTEST)/cut_gds.log 2>&1
	grep -H '^miss: cannot read .*/cut_gds/$(SOUTH_TOP).gds' $(VIEW_NAMES_SELFTEST)/cut_gds.log
	grep -H '^VIEW NAMES FAIL' $(VIEW_NAMES_SELFTEST)/cut_gds.log
	@echo "VIEW NAMES SELFTEST PASS: each bad input failed with its own miss"

# Every own check of the derivative. Run with make -k, each check runs even
# where another fails. The floorplan reports are defined with the floorplan
# check.
.PHONY: south-view-checks
south-view-checks: south-handoff south-sources
	$(SOUTH_CHECK_MAKE) $(SOUTH_SIM_VARS) -k -j $(CHECK_JOBS) $(SOUTH_VIEW_CHECKS) sim-fourstate formal-proofs \
	    formal-selftest

south-own-checks: south-view-checks view-names view-names-selftest south-floorplan-reports \
        south-clock-tree-target-selftest south-clock-rule-check south-clock-rule-selftest \
        south-slvt-final south-slvt-final-selftest

# The sign-off command on link_tracker_south, and one line a check from its
# reports, the view names and the floorplan reports included
.PHONY: south-signoff-run south-signoff-summary
south-signoff-run: $(SOUTH_CHECK_PREREQUISITES)
	$(SOUTH_CHECK_MAKE) CONFIG=$(SOUTH_CONFIG) signoff-run

south-signoff-summary:
	@$(SOUTH_CHECK_MAKE) signoff-summary
	@for report in $(VIEW_NAMES_DIR)/view_names.log; do \
	    verdict="not run"; \
	    if [ -f $$report ]; then verdict="$$(grep -E '^VIEW NAMES (PASS|FAIL)' $$report | tail -n 1)"; fi; \
	    printf '%-36s %s\n' "view_names/$$(basename $$report)" "$${verdict:-no verdict}"; \
	done
