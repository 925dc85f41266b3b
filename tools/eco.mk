# Release 1.4 metal-only ECO: synthesis of the patched RTL with gatesyn for the
# equivalence reference, and the ECO on the release 1.3 routed database with
# laypnr, each step in a session of its own

ECO_DIR       ?= $(BUILD)/eco
ECO_SYNTH_DIR ?= $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/link_tracker.v
ECO_LAYOUT    ?= $(ECO_DIR)/layout
ECO_START_ODB ?= $(BUILD)/layout/final.odb
ECO_START_DEF ?= $(BUILD)/layout/final.def
ECO_THREADS   ?= 8
ECO_PNR        = laypnr -threads $(ECO_THREADS) -no_splash -exit
ECO_LEFS       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
ECO_ENV        = PLATFORM_DIR=$(PLATFORM_DIR) START_ODB=$(ECO_START_ODB) RESULTS_DIR=$(ECO_LAYOUT) \
                 EDITS=$(ECO_LAYOUT)/edits.tsv FIX_NETS=$(ECO_LAYOUT)/fix_nets.txt LEF_FILES="$(ECO_LEFS)"

.PHONY: eco-synth eco-start eco-layout

# The same script, constraints and ENTRIES as the base, on the patched copies
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth RTL_FILE_LIST=$(ECO_SRC)/files.f SYNTH_DIR=$(ECO_SYNTH_DIR)

eco-start:
	$(MAKE) --no-print-directory gds

# make signoff builds the release 1.3 layout first and then passes this empty,
# so that no later step rebuilds a database while the checks read it.
ECO_PREREQUISITES ?= eco-start eco-synth

eco-layout: $(ECO_PREREQUISITES)
	$(MAKE) --no-print-directory $(ECO_LAYOUT)/final.gds

# The fix, mapped onto the spares of the start layout, its pins moved and its
# nets routed. Where the routing check of the read-back finds two fix nets in
# a violation, the spare of the second is left aside and the fix is mapped and
# routed again, at most three times.
ECO_ROUND = python3 eco/id_limit_fix.py --def $(ECO_START_DEF) --platform $(PLATFORM_DIR) \
    --edits $(ECO_LAYOUT)/edits.tsv --nets $(ECO_LAYOUT)/fix_nets.txt --cells $(ECO_LAYOUT)/fix_cells.txt \
    --report $(ECO_LAYOUT)/fix_cells.rst --avoid $(ECO_LAYOUT)/avoid.txt > $(ECO_LAYOUT)/fix.log 2>&1 \
    || { tail -n 20 $(ECO_LAYOUT)/fix.log; exit 1; }; \
    $(ECO_ENV) $(ECO_PNR) -log $(ECO_LAYOUT)/apply.log eco/apply.tcl > /dev/null 2>&1 \
    || { tail -n 20 $(ECO_LAYOUT)/apply.log; exit 1; }; \
    $(ECO_ENV) $(ECO_PNR) -log $(ECO_LAYOUT)/route.log eco/route.tcl > /dev/null 2>&1 \
    || { tail -n 30 $(ECO_LAYOUT)/route.log; exit 1; }; \
    $(ECO_ENV) $(ECO_PNR) -log $(ECO_LAYOUT)/route_check.log eco/route_check.tcl > /dev/null 2>&1 \
    || { tail -n 20 $(ECO_LAYOUT)/route_check.log; exit 1; }

$(ECO_LAYOUT)/2_routed_fix.def $(ECO_LAYOUT)/1_edited.def $(ECO_LAYOUT)/edits.tsv $(ECO_LAYOUT)/fix_nets.txt \
        $(ECO_LAYOUT)/fix_cells.txt $(ECO_LAYOUT)/fix_cells.rst &: $(ECO_START_DEF) $(ECO_START_ODB) \
        eco/id_limit_fix.py eco/netlist_query.py eco/apply.tcl eco/route.tcl eco/route_check.tcl
	@mkdir -p $(ECO_LAYOUT)
	: > $(ECO_LAYOUT)/avoid.txt
	for round in 1 2 3; do \
	    $(ECO_ROUND); \
	    tail -n 2 $(ECO_LAYOUT)/fix.log; grep -E 'held as special|routed:|routing check' $(ECO_LAYOUT)/route.log \
	        $(ECO_LAYOUT)/route_check.log; \
	    if [ ! -s $(ECO_LAYOUT)/2_avoid.txt ]; then exit 0; fi; \
	    cat $(ECO_LAYOUT)/2_avoid.txt >> $(ECO_LAYOUT)/avoid.txt; \
	done; \
	echo "the fix's routing still breaks a rule after three mappings"; rm -f $(ECO_LAYOUT)/2_routed_fix.def; exit 1

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/2_routed_fix.def eco/splice_def.py eco/finish.tcl
	python3 eco/splice_def.py --edited $(ECO_LAYOUT)/1_edited.def --routed $(ECO_LAYOUT)/2_routed_fix.def \
	    --nets $(ECO_LAYOUT)/fix_nets.txt --output $(ECO_LAYOUT)/3_spliced.def
	$(ECO_ENV) $(ECO_PNR) -log $(ECO_LAYOUT)/finish.log eco/finish.tcl > /dev/null 2>&1 \
	    || { tail -n 20 $(ECO_LAYOUT)/finish.log; exit 1; }

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_LAYOUT)/final.def --platform $(PLATFORM_DIR) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --output $(ECO_LAYOUT)/final_partial.gds > $(ECO_LAYOUT)/final_gds.log 2>&1 \
	    || { tail -n 20 $(ECO_LAYOUT)/final_gds.log; rm -f $(ECO_LAYOUT)/final_partial.gds; exit 1; }
	mv $(ECO_LAYOUT)/final_partial.gds $@

# Hand-off views and own checks of the ECO database
# The base targets run with the ECO's folders. Its final database stands in for
# the base flow's ECO stage (11_eco.odb), and the stitched database of the base
# layout gives the chains that scan shift expects, since the ECO adds no flop.
ECO_HANDOFF    ?= $(ECO_DIR)/handoff
ECO_CONFIG     ?= signoff/link_tracker_eco.toml
ECO_SIM_RTL     = $(shell find $(ECO_SRC)/rtl -name '*.sv' | sort)
ECO_SIM_BENCH   = $(ECO_SRC)/tb/cells/ICGx1_ASAP7_75t_L.sv $(ECO_SRC)/tb/ref_model.sv $(ECO_SRC)/tb/link_partner.sv \
                  $(ECO_SRC)/tb/link_tracker_tb.sv
ECO_MAKE_VARS   = CONFIG=$(ECO_CONFIG) RESULTS_DIR=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_HANDOFF) \
                  REPORT_DIR=$(ECO_DIR)/reports SCAN_DIR=$(ECO_DIR)/scan_shift READBACK_DIR=$(ECO_DIR)/handoff_readback \
                  FORMAL_DIR=$(ECO_DIR)/formal SCAN_PROOF_DIR=$(ECO_DIR)/formal/scan SIM_DIR=$(ECO_DIR)/sim \
                  FORMAL_RTL=$(ECO_SRC)/rtl SIM_RTL="$(ECO_SIM_RTL)" SIM_BENCH="$(ECO_SIM_BENCH)" \
                  FLOORPLAN_USED="--used $(ECO_LAYOUT)/fix_cells.txt"
ECO_MAKE        = $(MAKE) --no-print-directory -o $(ECO_LAYOUT)/11_eco.odb -o $(ECO_LAYOUT)/6_stitched.odb $(ECO_MAKE_VARS)

.PHONY: eco-handoff eco-checks eco-lef-equal

$(ECO_LAYOUT)/11_eco.odb $(ECO_LAYOUT)/6_stitched.odb $(ECO_LAYOUT)/6_stitched.def: $(ECO_LAYOUT)/final.odb
	ln -sfn final.odb $(ECO_LAYOUT)/11_eco.odb
	ln -sfn ../../layout/1_floorplan.def $(ECO_LAYOUT)/1_floorplan.def
	ln -sfn ../../layout/6_stitched.odb $(ECO_LAYOUT)/6_stitched.odb
	ln -sfn ../../layout/6_stitched.def $(ECO_LAYOUT)/6_stitched.def

eco-handoff: eco-layout $(ECO_LAYOUT)/11_eco.odb
	$(ECO_MAKE) handoff

# The ECO keeps every pin, so its abstract must equal release 1.3's.
eco-lef-equal: eco-handoff
	$(MAKE) --no-print-directory $(BUILD)/handoff/link_tracker.lef -o $(RESULTS_DIR)/11_eco.odb
	cmp $(BUILD)/handoff/link_tracker.lef $(ECO_HANDOFF)/link_tracker.lef
	echo "LEF EQUAL: the release 1.4 abstract equals release 1.3's"

# The own checks of the base flow, on the ECO's database. The floorplan check
# reads its final layout only, since its placement is release 1.3's.
ECO_OWN_CHECKS = gray-bus-report gray-bus-report-selftest clock-tree-report scan-shift sim-fourstate \
                 handoff-readback handoff-readback-selftest formal-proofs formal-selftest scan-proof scan-proof-selftest \
                 $(ECO_DIR)/reports/floorplan_final.rpt

eco-checks: eco-handoff
	$(ECO_MAKE) -k -j $(CHECK_JOBS) signoff-run $(ECO_OWN_CHECKS)

# the same without the sign-off command, while working
.PHONY: eco-check-reports
eco-check-reports: eco-handoff
	$(ECO_MAKE) -k -j $(CHECK_JOBS) $(ECO_OWN_CHECKS)
