# Sign-off from a clean checkout: layout to GDS, hand-off views, the sign-off
# command and the project's own checks

BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RESULTS_DIR  ?= $(BUILD)/layout
HANDOFF_DIR  ?= $(BUILD)/handoff
CONFIG       ?= signoff/link_tracker.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --record
# The own checks run beside the sign-off command, a few at a time.
CHECK_JOBS   ?= 3

REPORT_DIR   ?= $(BUILD)/reports
SCAN_DIR     ?= $(BUILD)/scan_shift
SCAN_THREADS ?= 4
CORNERS      ?= SS TT FF
MODES        ?= func shift
TOP          ?= link_tracker

FINAL_NETLIST = $(HANDOFF_DIR)/$(TOP).v
FINAL_SPEF    = $(HANDOFF_DIR)/$(TOP).spef
TIMING_ENV    = TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(FINAL_NETLIST) SPEF=$(FINAL_SPEF)
TIMING_INPUTS = $(FINAL_NETLIST) $(FINAL_SPEF) scripts/timing_setup.tcl

CLOCK_TREE_RUNS = $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(corner)_$(mode)))

.PHONY: signoff signoff-run signoff-checks signoff-summary gray-bus-report clock-tree-report scan-shift

# Both blocks are built from a clean checkout, their layouts side by side with
# SIGNOFF_LAYOUT_THREADS threads each, then their hand-off views. The sign-off
# command runs on both configurations and every own check on both layouts, all
# of them even where one fails. The flow's ECO stage runs on every call of make
# and writes the final database again, so the later steps take both layouts as
# they stand (-o, and SOUTH_CHECK_PREREQUISITES empty).
# Each planted fault and mutant is a Verilator build of the bench whose largest
# unit takes up to 4.6 GB to compile, and the two sign-off runs hold about 6 GB
# each. With eleven faults a block, 6 jobs a run ran the 48 GB machine out of
# memory in the faults check (run 36), so each run takes 3.
SIGNOFF_LAYOUT_THREADS ?= 4
SIGNOFF_RUN_JOBS       ?= 3
SIGNOFF_CHECK_JOBS     ?= 5
SIGNOFF_KEEP = -o $(RESULTS_DIR)/11_eco.odb -o $(SOUTH_LAYOUT)/11_eco.odb
SIGNOFF_CLEAN = $(BUILD)/synth $(RESULTS_DIR) $(BUILD)/signoff $(HANDOFF_DIR) $(REPORT_DIR) $(SCAN_DIR) \
    $(READBACK_DIR) $(FORMAL_DIR) $(SIM_DIR) $(FLOORPLAN_SELFTEST_DIR) $(VIEW_NAMES_DIR) $(BUILD)/store_check \
    $(BUILD)/slvt_selftest $(SOUTH_DIR)

# The clock routing rule check of each block joins here, by its target names
# (CLOCK_RULE_CHECKS) and the reports whose last line starting CLOCK RULE the
# summary prints (CLOCK_RULE_REPORTS). make signoff fails while none has joined.
CLOCK_RULE_CHECKS  ?=
CLOCK_RULE_REPORTS ?=

# Verdicts outside each block's summary: the replay store check of the RTL and
# the clock routing rule check of both layouts
BOTH_SUMMARY_REPORTS = $(BUILD)/store_check/store_check.log $(CLOCK_RULE_REPORTS)

SIGNOFF_OWN_CHECKS = floorplan-reports gray-bus-report gray-bus-report-selftest clock-tree-report scan-shift \
    sim-fourstate handoff-readback handoff-readback-selftest formal-proofs formal-selftest scan-proof \
    scan-proof-selftest store-check slvt-final slvt-final-selftest
SIGNOFF_SOUTH_CHECKS = south-own-checks

signoff:
	mkdir -p $(BUILD); date +%s > $(BUILD)/signoff_start.txt
	rm -rf $(SIGNOFF_CLEAN)
	$(MAKE) --no-print-directory -j 2 -O THREADS=$(SIGNOFF_LAYOUT_THREADS) SYNTH_THREADS=$(SIGNOFF_LAYOUT_THREADS) \
	    signoff-layout signoff-south-layout
	$(MAKE) --no-print-directory -j 2 -O $(SIGNOFF_KEEP) SOUTH_CHECK_PREREQUISITES= handoff south-handoff
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) $(SIGNOFF_KEEP) SOUTH_CHECK_PREREQUISITES= SIGNOFF_JOBS=$(SIGNOFF_RUN_JOBS) \
	    signoff-run south-signoff-run $(SIGNOFF_OWN_CHECKS) $(SIGNOFF_SOUTH_CHECKS) $(CLOCK_RULE_CHECKS); \
	    status=$$?; \
	    if [ -z "$(strip $(CLOCK_RULE_CHECKS))" ]; then \
	        echo "clock routing rule: no check has joined CLOCK_RULE_CHECKS, so none ran"; status=1; \
	    fi; \
	    echo "link_tracker:"; $(MAKE) --no-print-directory signoff-summary; \
	    echo "link_tracker_south:"; $(MAKE) --no-print-directory SOUTH_CHECK_PREREQUISITES= south-signoff-summary; \
	    echo "both blocks:"; $(MAKE) --no-print-directory both-summary; \
	    cat $(BUILD)/build_time.txt $(SOUTH_DIR)/build_time.txt; \
	    echo "make signoff: $$(( ($$(date +%s) - $$(cat $(BUILD)/signoff_start.txt)) / 60 )) min" | tee $(BUILD)/signoff_time.txt; \
	    exit $$status

# Each block's synthesis and layout to GDS, with its time
.PHONY: signoff-layout signoff-south-layout both-summary
signoff-layout:
	start=$$(date +%s); $(MAKE) --no-print-directory gds && \
	    echo "link_tracker, synthesis to GDS: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/build_time.txt

signoff-south-layout:
	start=$$(date +%s); $(MAKE) --no-print-directory south-layout && \
	    echo "link_tracker_south, its copies, synthesis to GDS: $$(( $$(date +%s) - start )) s" \
	    | tee $(SOUTH_DIR)/build_time.txt

both-summary:
	@for report in $(BOTH_SUMMARY_REPORTS); do \
	    verdict="not run"; \
	    if [ -f $$report ]; then verdict="$$(grep -E '^(STORE CHECK|CLOCK RULE)' $$report | tail -n 1)"; fi; \
	    printf '%-36s %s\n' "$$(basename $$(dirname $$report))/$$(basename $$report)" "$${verdict:-no verdict}"; \
	done
	@if [ -z "$(strip $(CLOCK_RULE_REPORTS))" ]; then printf '%-36s %s\n' "clock routing rule" "not run"; fi

signoff-checks: signoff-run $(SIGNOFF_OWN_CHECKS)

SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)

signoff-run: $(RESULTS_DIR)/final.gds
	@mkdir -p $(REPORT_DIR)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(REPORT_DIR)/signoff.log 2>&1; \
	    status=$$?; \
	    tail -n 25 $(REPORT_DIR)/signoff.log; exit $$status

# One line a check, from the reports of the last run
SUMMARY_REPORTS = $(REPORT_DIR)/signoff.log $(REPORT_DIR)/gray_bus.rpt \
    $(REPORT_DIR)/floorplan_placed.rpt $(REPORT_DIR)/floorplan_final.rpt $(REPORT_DIR)/floorplan_selftest.rpt \
    $(addprefix $(READBACK_DIR)/,lef.log gds.log liberty_ss.log liberty_ff.log sdc_func.log sdc_shift.log) \
    $(foreach run,$(CLOCK_TREE_RUNS),$(REPORT_DIR)/clock_tree_$(run).rpt) $(SCAN_DIR)/scan_shift.log \
    $(FORMAL_DIR)/proofs/formal.log $(FORMAL_DIR)/selftest/formal.log \
    $(SCAN_PROOF_DIR)/proof/scan_proof.log $(SCAN_PROOF_DIR)/selftest/scan_selftest.log \
    $(REPORT_DIR)/clock_tree_target_selftest.log $(REPORT_DIR)/clock_rule.rpt $(REPORT_DIR)/clock_rule_selftest.rpt \
    $(REPORT_DIR)/abstract_pins.rpt $(REPORT_DIR)/slvt_final.rpt $(REPORT_DIR)/slvt_selftest.rpt

signoff-summary:
	@for report in $(SUMMARY_REPORTS); do \
	    verdict="not run"; \
	    if [ -f $$report ]; then \
	        verdict="$$(grep -E '^(SIGNOFF|floorplan check|GRAY BUS REPORT|CLOCK TREE REPORT|SCAN SHIFT|(LEF|GDS|LIBERTY|SDC) READBACK|FORMAL (PROOFS|SELFTEST)|SCAN PATH (PROOF|SELFTEST)|CLOCK TREE TARGET SELFTEST|CLOCK RULE (CHECK|SELFTEST)|ABSTRACT PINS|SLVT SHARE( SELFTEST)?) ' $$report | tail -n 1)"; \
	    fi; \
	    printf '%-36s %s\n' "$$(basename $$(dirname $$report))/$$(basename $$report)" "$${verdict:-no verdict}"; \
	done

# The floorplan and spare-cell plan on the placed and final layouts, and the
# check's self-test on bad copies of the placed one
.PHONY: floorplan-reports
floorplan-reports: $(REPORT_DIR)/floorplan_placed.rpt $(REPORT_DIR)/floorplan_final.rpt $(REPORT_DIR)/floorplan_selftest.rpt

FLOORPLAN_USED ?=
FLOORPLAN_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py \
    --floorplan-def $(RESULTS_DIR)/1_floorplan.def --flow flow --limits $(FLOORPLAN_LIMITS) --outline $(OUTLINE) \
    $(FLOORPLAN_USED)
FLOORPLAN_SCRIPTS = scripts/check_floorplan.py scripts/outline_settings.py $(OUTLINE)

$(REPORT_DIR)/floorplan_placed.rpt: $(RESULTS_DIR)/7_placed.odb $(FLOORPLAN_SCRIPTS)
	@mkdir -p $(REPORT_DIR)
	$(FLOORPLAN_CHECK) --def $(RESULTS_DIR)/7_placed.def > $@.new 2>&1; status=$$?; tail -n 20 $@.new; mv $@.new $@; exit $$status

$(REPORT_DIR)/floorplan_final.rpt: $(RESULTS_DIR)/11_eco.odb $(FLOORPLAN_SCRIPTS)
	@mkdir -p $(REPORT_DIR)
	$(FLOORPLAN_CHECK) --def $(RESULTS_DIR)/final.def > $@.new 2>&1; status=$$?; tail -n 20 $@.new; mv $@.new $@; exit $$status

$(REPORT_DIR)/floorplan_selftest.rpt: $(RESULTS_DIR)/7_placed.odb $(FLOORPLAN_SCRIPTS) tests/floorplan_selftest.py
	@mkdir -p $(REPORT_DIR)
	$(MAKE) --no-print-directory check-floorplan-selftest > $@.new 2>&1; status=$$?; tail -n 10 $@.new; mv $@.new $@; exit $$status

# Gray buses and buffer words at SS
gray-bus-report: $(REPORT_DIR)/gray_bus.pass

$(REPORT_DIR)/gray_bus.pass: $(TIMING_INPUTS) $(FUNC_SDC) scripts/gray_bus_report.tcl
	@mkdir -p $(REPORT_DIR)
	rm -f $@
	$(TIMING_ENV) SDC=$(FUNC_SDC) sta -no_splash -exit scripts/gray_bus_report.tcl > $(REPORT_DIR)/gray_bus.rpt 2>&1; \
	    status=$$?; grep -v '^Warning' $(REPORT_DIR)/gray_bus.rpt | tail -n 90; exit $$status
	touch $@

# Clock trees at every corner and in every mode
clock-tree-report: $(foreach run,$(CLOCK_TREE_RUNS),$(REPORT_DIR)/clock_tree_$(run).pass)

$(REPORT_DIR)/clock_tree_%.pass: $(TIMING_INPUTS) $(FUNC_SDC) flow/constraints/link_tracker_shift.sdc \
        scripts/clock_tree_report.tcl
	@mkdir -p $(REPORT_DIR)
	rm -f $@
	$(TIMING_ENV) CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) \
	    SDC=flow/constraints/link_tracker_$(word 2,$(subst _, ,$*)).sdc \
	    sta -no_splash -exit scripts/clock_tree_report.tcl > $(REPORT_DIR)/clock_tree_$*.rpt 2>&1; \
	    status=$$?; grep -v '^Warning' $(REPORT_DIR)/clock_tree_$*.rpt | tail -n 30; exit $$status
	touch $@

# Scan shift through every chain of the final netlist, in the simulator (Poppy)
# The chains expected are those of the stitched database. The cells come from
# the slow Liberty, and the clock gates, which its reader leaves out, from the
# setup script.
scan-shift: $(SCAN_DIR)/scan_shift.pass

SCAN_LIBERTY = $(foreach flavor,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))))
SCAN_GENERATED = $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/extra_cells.sv $(SCAN_DIR)/scan_shift_dut.sv
SCAN_SOURCES = $(SCAN_DIR)/cells.v $(SCAN_DIR)/extra_cells.sv rtl/models/fakeram_256x128.sv \
    rtl/models/fakeregfile_128x64.sv $(FINAL_NETLIST) $(SCAN_DIR)/scan_shift_dut.sv tb/scan_shift_tb.sv

$(SCAN_DIR)/stitched.v: $(RESULTS_DIR)/6_stitched.odb scripts/def_to_verilog.tcl
	@mkdir -p $(SCAN_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(RESULTS_DIR)/6_stitched.def VERILOG=$@ \
	    openroad -no_splash -exit scripts/def_to_verilog.tcl > $(SCAN_DIR)/stitched.log 2>&1 \
	    || { tail -n 20 $(SCAN_DIR)/stitched.log; exit 1; }

$(SCAN_DIR)/cells.v: $(SCAN_LIBERTY)
	@mkdir -p $(SCAN_DIR)
	TMPDIR=/tmp yosys -q -l $(SCAN_DIR)/cells.log \
	    -p 'read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $@' > /dev/null

$(SCAN_GENERATED) &: $(FINAL_NETLIST) $(SCAN_DIR)/stitched.v scripts/scan_shift_setup.py
	python3 scripts/scan_shift_setup.py --top $(TOP) --netlist $(FINAL_NETLIST) --stitched $(SCAN_DIR)/stitched.v \
	    --chains $(SCAN_DIR)/scan_chains.svh --cells $(SCAN_DIR)/extra_cells.sv --wrapper $(SCAN_DIR)/scan_shift_dut.sv

# Every flop starts unknown in the simulator's four states, and the first pass
# through each chain must clear it.
$(SCAN_DIR)/scan_shift.pass: $(SCAN_SOURCES) $(SCAN_DIR)/scan_chains.svh
	rm -f $@
	poppy sim --top scan_shift_tb -I $(SCAN_DIR) --timescale 1ns/1ps -nospecify \
	    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) $(SCAN_SOURCES) > $(SCAN_DIR)/scan_shift.log 2>&1; \
	    status=$$?; grep -E '^chain|SCAN SHIFT' $(SCAN_DIR)/scan_shift.log | tail -n 45; exit $$status
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log
	touch $@

# The Gray bus report on three broken inputs: a pointer bus renamed away in the
# netlist and its parasitics, one pointer bit without its bound, and a SPEF cut
# after its first net. Each run must fail with its own miss.
GRAY_SELFTEST_DIR ?= $(REPORT_DIR)/gray_selftest
GRAY_REPORT = TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) sta -no_splash -exit scripts/gray_bus_report.tcl
GRAY_SELFTESTS = $(addprefix $(GRAY_SELFTEST_DIR)/, missing_bus.fails unbounded_bit.fails no_parasitics.fails)

.PHONY: gray-bus-report-selftest
gray-bus-report-selftest: $(GRAY_SELFTESTS)
	@echo "Gray bus report self-test: each broken input failed"

$(GRAY_SELFTESTS): $(TIMING_INPUTS) $(FUNC_SDC) scripts/gray_bus_report.tcl

$(GRAY_SELFTEST_DIR)/missing_bus.fails:
	@mkdir -p $(GRAY_SELFTEST_DIR)
	rm -f $@
	sed 's/\(u_transmit_fifo[\\]*\.wr_ptr_\)gray_q/\1code_q/' $(FINAL_NETLIST) > $(GRAY_SELFTEST_DIR)/missing_bus.v
	sed 's/\(u_transmit_fifo[\\]*\.wr_ptr_\)gray_q/\1code_q/' $(FINAL_SPEF) > $(GRAY_SELFTEST_DIR)/missing_bus.spef
	! NETLIST=$(GRAY_SELFTEST_DIR)/missing_bus.v SPEF=$(GRAY_SELFTEST_DIR)/missing_bus.spef SDC=$(FUNC_SDC) \
	    $(GRAY_REPORT) > $(GRAY_SELFTEST_DIR)/missing_bus.rpt 2>&1
	grep -H '^missing Gray pointer bus u_transmit_fifo.wr_ptr_gray_q$$' $(GRAY_SELFTEST_DIR)/missing_bus.rpt
	grep -H '^GRAY BUS REPORT FAIL' $(GRAY_SELFTEST_DIR)/missing_bus.rpt
	touch $@

$(GRAY_SELFTEST_DIR)/unbounded_bit.fails: tests/cases/gray_bus_unbounded_bit.sdc
	@mkdir -p $(GRAY_SELFTEST_DIR)
	rm -f $@
	cat $(FUNC_SDC) $< > $(GRAY_SELFTEST_DIR)/unbounded_bit.sdc
	! NETLIST=$(FINAL_NETLIST) SPEF=$(FINAL_SPEF) SDC=$(GRAY_SELFTEST_DIR)/unbounded_bit.sdc \
	    $(GRAY_REPORT) > $(GRAY_SELFTEST_DIR)/unbounded_bit.rpt 2>&1
	grep -H '^g_lane\[3\]\.u_lane_receiver\.wr_ptr_gray_q .*FAIL (1 bits unbounded)' $(GRAY_SELFTEST_DIR)/unbounded_bit.rpt
	grep -H '^GRAY BUS REPORT FAIL' $(GRAY_SELFTEST_DIR)/unbounded_bit.rpt
	touch $@

$(GRAY_SELFTEST_DIR)/no_parasitics.fails:
	@mkdir -p $(GRAY_SELFTEST_DIR)
	rm -f $@
	awk '/^\*D_NET/ && ++nets == 2 { exit } 1' $(FINAL_SPEF) > $(GRAY_SELFTEST_DIR)/no_parasitics.spef
	! NETLIST=$(FINAL_NETLIST) SPEF=$(GRAY_SELFTEST_DIR)/no_parasitics.spef SDC=$(FUNC_SDC) \
	    $(GRAY_REPORT) > $(GRAY_SELFTEST_DIR)/no_parasitics.rpt 2>&1
	grep -H 'loaded drivers have no parasitics' $(GRAY_SELFTEST_DIR)/no_parasitics.rpt
	touch $@
