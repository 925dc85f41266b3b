# Own checks of a metal-only fix on the routed release 1.3 layout

BUILD         ?= build
PLATFORM_DIR  ?= /opt/orfs/flow/platforms/asap7
PYTHON_EXE    ?= python3
ECO_DIR       ?= $(BUILD)/eco
START_DEF     ?= $(BUILD)/layout/final.def
ECO_CHECK_DIR ?= $(BUILD)/eco_check

# Each self-test runs a check on copies of the start layout with one fault
# each, and the check must fail with the fault's own message. Copies with a
# change that a fix may make must pass.
SELFTEST  = $(ECO_CHECK_DIR)/selftest
BAD_INPUT = $(PYTHON_EXE) tests/eco_bad_inputs.py

# Base DEF
# The fix starts from release 1.3's final DEF, rebuilt byte for byte.
BASE_DEF_HASH ?= eco/release_1.3_final_def.sha256

.PHONY: base-def-check base-def-check-selftest

base-def-check:
	@mkdir -p $(ECO_CHECK_DIR)
	python3 scripts/check_base_def.py --def $(START_DEF) --hash $(BASE_DEF_HASH) > $(ECO_CHECK_DIR)/base_def.rpt 2>&1; \
	    status=$$?; cat $(ECO_CHECK_DIR)/base_def.rpt; exit $$status

base-def-check-selftest:
	rm -rf $(SELFTEST)/base
	mkdir -p $(SELFTEST)/base
	$(BAD_INPUT) byte $(START_DEF) $(SELFTEST)/base/byte.def
	! python3 scripts/check_base_def.py --def $(SELFTEST)/base/byte.def --hash $(BASE_DEF_HASH) \
	    > $(SELFTEST)/base/byte.log
	grep -H 'BASE DEF HASH FAIL: .* has sha256' $(SELFTEST)/base/byte.log
	! python3 scripts/check_base_def.py --def $(SELFTEST)/base/none.def --hash $(BASE_DEF_HASH) \
	    > $(SELFTEST)/base/missing.log
	grep -H 'BASE DEF HASH FAIL: cannot read' $(SELFTEST)/base/missing.log

# Rerouted nets, cells, pins and supply
ECO_DEF     ?= $(ECO_DIR)/layout/final.def
FIX_NETS    ?= $(ECO_DIR)/layout/fix_nets.txt
DEF_COMPARE  = python3 scripts/eco_def_compare.py --start $(START_DEF)

.PHONY: eco-def-compare eco-def-compare-selftest

eco-def-compare:
	@mkdir -p $(ECO_CHECK_DIR)
	$(DEF_COMPARE) --fix $(ECO_DEF) --fix-nets $(FIX_NETS) --list $(ECO_CHECK_DIR)/rerouted_nets.txt \
	    > $(ECO_CHECK_DIR)/def_compare.rpt 2>&1; status=$$?; tail -n 5 $(ECO_CHECK_DIR)/def_compare.rpt; exit $$status

eco-def-compare-selftest:
	rm -rf $(SELFTEST)/def
	mkdir -p $(SELFTEST)/def
	$(BAD_INPUT) net $(START_DEF) $(SELFTEST)/def/moved_net.def --prefix _0 --list spare_c00_tie0 \
	    --fix-nets $(SELFTEST)/def/other_net.txt --fix-nets-with $(SELFTEST)/def/moved_net.txt
	$(BAD_INPUT) net $(START_DEF) $(SELFTEST)/def/clock_net.def --prefix clknet_leaf_ \
	    --fix-nets-with $(SELFTEST)/def/clock_net.txt
	$(BAD_INPUT) component $(START_DEF) $(SELFTEST)/def/moved_cell.def --name spare_c00_AND2x2_0
	$(BAD_INPUT) supply $(START_DEF) $(SELFTEST)/def/supply.def
	head -c 40000000 $(START_DEF) > $(SELFTEST)/def/truncated.def
	printf 'clknet_0 clknet_1\n' > $(SELFTEST)/def/two_names.txt
	! $(DEF_COMPARE) --fix $(SELFTEST)/def/moved_net.def --fix-nets $(SELFTEST)/def/other_net.txt \
	    > $(SELFTEST)/def/unlisted.log
	grep -H 'FAIL net _000001_ differs and is not in the fix list' $(SELFTEST)/def/unlisted.log
	$(DEF_COMPARE) --fix $(SELFTEST)/def/moved_net.def --fix-nets $(SELFTEST)/def/moved_net.txt \
	    > $(SELFTEST)/def/listed.log
	grep -H 'DEF COMPARE PASS: 1 of' $(SELFTEST)/def/listed.log
	! $(DEF_COMPARE) --fix $(SELFTEST)/def/clock_net.def --fix-nets $(SELFTEST)/def/clock_net.txt \
	    > $(SELFTEST)/def/clock.log
	grep -H 'FAIL clock net clknet_leaf_.* differs' $(SELFTEST)/def/clock.log
	! $(DEF_COMPARE) --fix $(SELFTEST)/def/moved_cell.def --fix-nets $(SELFTEST)/def/other_net.txt \
	    > $(SELFTEST)/def/cell.log
	grep -H 'FAIL component spare_c00_AND2x2_0 changed' $(SELFTEST)/def/cell.log
	! $(DEF_COMPARE) --fix $(SELFTEST)/def/supply.def --fix-nets $(SELFTEST)/def/other_net.txt \
	    > $(SELFTEST)/def/supply.log
	grep -H 'FAIL supply net VDD changed' $(SELFTEST)/def/supply.log
	! $(DEF_COMPARE) --fix $(SELFTEST)/def/truncated.def --fix-nets $(SELFTEST)/def/other_net.txt \
	    > $(SELFTEST)/def/truncated.log
	grep -H 'DEF COMPARE FAIL: cannot compare: .*no NETS section' $(SELFTEST)/def/truncated.log
	! $(DEF_COMPARE) --fix $(START_DEF) --fix-nets $(SELFTEST)/def/two_names.txt > $(SELFTEST)/def/list_line.log
	grep -H 'DEF COMPARE FAIL: cannot compare: .*is not one net name' $(SELFTEST)/def/list_line.log
	! $(DEF_COMPARE) --fix $(START_DEF) --fix-nets $(SELFTEST)/def/none.txt > $(SELFTEST)/def/missing.log
	grep -H 'DEF COMPARE FAIL: cannot compare: FileNotFoundError' $(SELFTEST)/def/missing.log

# Layers of the GDS
# The compare takes about 80 s for two identical layouts and up to two
# minutes with a few routing layers changed.
START_GDS   ?= $(BUILD)/layout/final.gds
ECO_GDS     ?= $(ECO_DIR)/layout/final.gds
ECO_THREADS ?= 4
GDS_COMPARE  = $(PYTHON_EXE) scripts/eco_gds_compare.py --start $(START_GDS) --platform $(PLATFORM_DIR) \
    --threads $(ECO_THREADS)

.PHONY: eco-gds-compare eco-gds-compare-selftest

eco-gds-compare:
	@mkdir -p $(ECO_CHECK_DIR)
	$(GDS_COMPARE) --fix $(ECO_GDS) > $(ECO_CHECK_DIR)/gds_compare.rpt 2>&1; status=$$?; \
	    cat $(ECO_CHECK_DIR)/gds_compare.rpt; exit $$status

eco-gds-compare-selftest:
	rm -rf $(SELFTEST)/gds
	mkdir -p $(SELFTEST)/gds
	$(BAD_INPUT) gds-via $(START_GDS) $(SELFTEST)/gds/via.gds --cell spare_c00_NAND2x1_0 --pin A
	$(BAD_INPUT) gds-shape $(START_GDS) $(SELFTEST)/gds/m1.gds --layer 19/0 --box 100 60 101 60.1
	$(BAD_INPUT) gds-shape $(START_GDS) $(SELFTEST)/gds/m8.gds --layer 80/0 --box 60 62 61 62.1
	$(BAD_INPUT) gds-base $(START_GDS) $(SELFTEST)/gds/base.gds --layer 7/0
	$(GDS_COMPARE) --fix $(SELFTEST)/gds/via.gds > $(SELFTEST)/gds/via.log
	grep -H 'GDS LAYER COMPARE PASS: .* differ (19/0, 20/0, 21/0)' $(SELFTEST)/gds/via.log
	! $(GDS_COMPARE) --fix $(SELFTEST)/gds/m1.gds > $(SELFTEST)/gds/m1.log
	grep -H 'FAIL M1 differs outside pin-access vias' $(SELFTEST)/gds/m1.log
	! $(GDS_COMPARE) --fix $(SELFTEST)/gds/m8.gds > $(SELFTEST)/gds/m8.log
	grep -H 'FAIL layer 80/0 .*(top supply)' $(SELFTEST)/gds/m8.log
	! $(GDS_COMPARE) --fix $(SELFTEST)/gds/base.gds > $(SELFTEST)/gds/base.log
	grep -H 'FAIL layer 7/0 .*(base)' $(SELFTEST)/gds/base.log
	! $(GDS_COMPARE) --fix $(SELFTEST)/gds/none.gds > $(SELFTEST)/gds/missing.log
	grep -H 'GDS LAYER COMPARE FAIL: cannot compare: .*no GDS' $(SELFTEST)/gds/missing.log

# Spare table with the used spares
FIX_CELLS       ?= $(ECO_DIR)/layout/fix_cells.txt
ECO_SPARE_TABLE ?= $(ECO_CHECK_DIR)/spare_groups.rst
SPARE_TABLE      = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/spare_table.py

.PHONY: eco-spare-table eco-spare-table-selftest

eco-spare-table:
	@mkdir -p $(dir $(ECO_SPARE_TABLE))
	$(SPARE_TABLE) --def $(ECO_DEF) --used $(FIX_CELLS) --output $(ECO_SPARE_TABLE)

eco-spare-table-selftest:
	rm -rf $(SELFTEST)/spare
	mkdir -p $(SELFTEST)/spare
	$(BAD_INPUT) spare-pin $(START_DEF) $(SELFTEST)/spare/used.def --cell spare_c00_NAND2x1_0 --pin A
	printf 'spare_c00_NAND2x1_0\n' > $(SELFTEST)/spare/used.txt
	: > $(SELFTEST)/spare/none.txt
	$(SPARE_TABLE) --def $(SELFTEST)/spare/used.def --used $(SELFTEST)/spare/used.txt \
	    --output $(SELFTEST)/spare/listed.rst > $(SELFTEST)/spare/listed.log
	grep -H '^   \* - spare_c00_NAND2x1_0' $(SELFTEST)/spare/listed.rst
	! $(SPARE_TABLE) --def $(SELFTEST)/spare/used.def --used $(SELFTEST)/spare/none.txt \
	    --output $(SELFTEST)/spare/unlisted.rst > $(SELFTEST)/spare/unlisted.log
	grep -H 'spare_c00_NAND2x1_0 used but not listed' $(SELFTEST)/spare/unlisted.log

# The floorplan check's list of the spares that the fix uses: the ECO DEF
# without the list, and with an unwired spare added to it, must fail.
FLOORPLAN_ECO_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py \
    --floorplan-def $(BUILD)/layout/1_floorplan.def --flow flow --limits signoff/link_tracker.limits.toml --def $(ECO_DEF)

.PHONY: floorplan-used-selftest
floorplan-used-selftest:
	rm -rf $(SELFTEST)/floorplan
	mkdir -p $(SELFTEST)/floorplan
	! $(FLOORPLAN_ECO_CHECK) > $(SELFTEST)/floorplan/unlisted.log
	grep -H '^FAIL spare inputs tied' $(SELFTEST)/floorplan/unlisted.log
	{ cat $(FIX_CELLS); echo spare_c00_AND2x2_0; } > $(SELFTEST)/floorplan/used.txt
	! $(FLOORPLAN_ECO_CHECK) --used $(SELFTEST)/floorplan/used.txt > $(SELFTEST)/floorplan/idle.log
	grep -H 'spare_c00_AND2x2_0 drives nothing' $(SELFTEST)/floorplan/idle.log

# All checks
.PHONY: eco-own-checks eco-own-checks-selftest

eco-own-checks: base-def-check eco-def-compare eco-gds-compare eco-spare-table

eco-own-checks-selftest: base-def-check-selftest eco-def-compare-selftest eco-gds-compare-selftest eco-spare-table-selftest \
        floorplan-used-selftest fix-check-selftest
	@echo "metal-only fix checks self-test: each check failed on every bad input with its own message"
