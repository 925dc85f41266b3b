# Release 1.2 functional ECO: synthesis of the patched RTL with gatesyn, and the
# layout ECO on the release 1.1 routed database with laypnr

ECO_DIR       ?= $(BUILD)/eco
ECO_SYNTH_DIR ?= $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/link_tracker.v

.PHONY: eco-synth

# The same script, constraints and ENTRIES as the base, on the patched copies
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth RTL_FILE_LIST=$(ECO_SRC)/files.f SYNTH_DIR=$(ECO_SYNTH_DIR)

# Layout ECO, each step in a laypnr session of its own, from the release 1.1
# routed database, which the base layout stages build and leave unchanged
ECO_LAYOUT    ?= $(ECO_DIR)/layout
ECO_START_ODB ?= $(BUILD)/layout/final.odb
ECO_THREADS   ?= 8
ECO_PNR        = laypnr -threads $(ECO_THREADS) -no_splash -exit
ECO_ENV        = PLATFORM_DIR=$(PLATFORM_DIR) START_ODB=$(ECO_START_ODB) RESULTS_DIR=$(ECO_LAYOUT) \
                 PATCH_TCL=$(ECO_LAYOUT)/patch.tcl THREADS=$(ECO_THREADS) SDC_FILES="$(SDC_FILES)" \
                 SHIFT_SDC=$(SHIFT_SDC) HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)" REPAIR_HOOK=tools/eco_repair_hook.tcl
ECO_LIBERTY    = $(foreach flavor,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                 $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*))))) \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: eco-layout eco-start

eco-start:
	$(MAKE) --no-print-directory gds

# make signoff builds both layouts first and then passes this empty, so that
# no later step rebuilds a database while the checks read it.
ECO_PREREQUISITES ?= eco-start eco-synth

eco-layout: $(ECO_PREREQUISITES)
	$(MAKE) --no-print-directory $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/0_start.v: $(ECO_START_ODB) eco/start_netlist.tcl
	@mkdir -p $(ECO_LAYOUT)
	$(ECO_ENV) $(ECO_PNR) -log $(ECO_LAYOUT)/0_start.log eco/start_netlist.tcl > /dev/null 2>&1 \
	    || { tail -n 20 $(ECO_LAYOUT)/0_start.log; exit 1; }

$(ECO_LAYOUT)/patch.tcl: $(ECO_LAYOUT)/0_start.v $(ECO_NETLIST) eco/cone_transplant.py
	python3 eco/cone_transplant.py --start $(ECO_LAYOUT)/0_start.v --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	    --prefix eco_r12 --inserted 'scan_out*' --tcl $@.new --report $(ECO_LAYOUT)/patch.tsv > $(ECO_LAYOUT)/patch.log 2>&1 \
	    || { tail -n 20 $(ECO_LAYOUT)/patch.log; rm -f $@.new; exit 1; }
	cat $(ECO_LAYOUT)/patch.log
	mv $@.new $@

$(ECO_LAYOUT)/3_routed.odb: $(ECO_LAYOUT)/patch.tcl $(ECO_START_ODB) eco/apply.tcl flow/stage.tcl
	$(ECO_ENV) $(ECO_PNR) -log $(ECO_LAYOUT)/apply.log eco/apply.tcl > /dev/null 2>&1 \
	    || { tail -n 30 $(ECO_LAYOUT)/apply.log; exit 1; }

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/3_routed.odb eco/repair.tcl flow/stage.tcl $(SDC_FILES) $(SHIFT_SDC) tools/eco_repair_hook.tcl
	$(ECO_ENV) $(ECO_PNR) -log $(ECO_LAYOUT)/repair.log eco/repair.tcl > /dev/null 2>&1 \
	    || { tail -n 30 $(ECO_LAYOUT)/repair.log; exit 1; }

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
                  FORMAL_RTL=$(ECO_SRC)/rtl SIM_RTL="$(ECO_SIM_RTL)" SIM_BENCH="$(ECO_SIM_BENCH)"
ECO_MAKE        = $(MAKE) --no-print-directory -o $(ECO_LAYOUT)/11_eco.odb -o $(ECO_LAYOUT)/6_stitched.odb $(ECO_MAKE_VARS)

.PHONY: eco-handoff eco-checks eco-lef-equal

$(ECO_LAYOUT)/11_eco.odb $(ECO_LAYOUT)/6_stitched.odb $(ECO_LAYOUT)/6_stitched.def: $(ECO_LAYOUT)/final.odb
	ln -sfn final.odb $(ECO_LAYOUT)/11_eco.odb
	ln -sfn ../../layout/6_stitched.odb $(ECO_LAYOUT)/6_stitched.odb
	ln -sfn ../../layout/6_stitched.def $(ECO_LAYOUT)/6_stitched.def

eco-handoff: eco-layout $(ECO_LAYOUT)/11_eco.odb
	$(ECO_MAKE) handoff

# The ECO keeps every pin, so its abstract must equal release 1.1's.
eco-lef-equal: eco-handoff
	$(MAKE) --no-print-directory $(BUILD)/handoff/link_tracker.lef -o $(RESULTS_DIR)/11_eco.odb
	cmp $(BUILD)/handoff/link_tracker.lef $(ECO_HANDOFF)/link_tracker.lef
	echo "LEF EQUAL: the release 1.2 abstract equals release 1.1's"

eco-checks: eco-handoff eco-transplant-selftest
	$(ECO_MAKE) -k -j $(CHECK_JOBS) signoff-checks

# The patch's own check on a bad input: with one changed pin left on its old
# net, the simulation of the patched netlist must find the difference.
.PHONY: eco-transplant-selftest
eco-transplant-selftest: $(ECO_LAYOUT)/0_start.v $(ECO_NETLIST) eco/cone_transplant.py
	@mkdir -p $(ECO_DIR)/selftest
	! python3 eco/cone_transplant.py --start $(ECO_LAYOUT)/0_start.v --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	    --prefix eco_r12 --inserted 'scan_out*' --leave-out-rewire --tcl $(ECO_DIR)/selftest/patch.tcl \
	    --report $(ECO_DIR)/selftest/patch.tsv > $(ECO_DIR)/selftest/patch.log 2>&1
	grep -H 'the patched netlist differs from the new one at 1 data pins' $(ECO_DIR)/selftest/patch.log
	echo "PATCH SELFTEST PASS: the left-out pin was found"
