# A mutant of the transaction core against the original, from reset, by eqcheck
#
# The reference is the original RTL; the candidate is a copy with one line
# changed by sed, synthesized by gatesyn. Both sit behind the same wrapper in
# tests/cases: by default the fabric wrapper, which keeps the request channel
# to its rules (read or write opcode, reserved bits zero, last on a read and on
# a write's second beat); with MUTANT_UNIT=packer the packer alone behind
# sources that keep to its append contract (tests/cases/packer_contract.sv).
# Exit 0 of eqcheck means no input sequence after reset tells them apart.

BUILD ?= build
MUTANT_DIR ?= $(BUILD)/mutant_equiv_$(MUTANT_UNIT)
MUTANT_FILE ?= rtl/core/transmit_packer.sv
MUTANT_FROM ?= (count_q != 5'd0) & boundary & split_q
MUTANT_TO ?= 1'b1 \& boundary \& split_q
MUTANT_WALL_S ?= 3600
MUTANT_THREADS ?= 4
MUTANT_PLATFORM ?= /opt/orfs/flow/platforms/asap7

MUTANT_COMMA := ,
MUTANT_SPACE := $(subst ,, )
MUTANT_LIB_DIR := $(MUTANT_PLATFORM)/lib/NLDM
MUTANT_LIBS := $(MUTANT_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $(MUTANT_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $(MUTANT_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $(MUTANT_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $(MUTANT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(MUTANT_LIB_DIR)/fakeregfile_128x64.lib \
    $(MUTANT_LIB_DIR)/fakeram_256x128.lib
MUTANT_UNIT ?= core
ifeq ($(MUTANT_UNIT),packer)
MUTANT_TOP := packer_contract
MUTANT_CORE := rtl/lib/clock_gate.sv rtl/core/transmit_packer.sv tests/cases/packer_contract.sv
else
MUTANT_TOP := legal_fabric_core
MUTANT_CORE := rtl/link/link_pkg.sv rtl/lib/clock_gate.sv rtl/lib/sync_cell.sv rtl/lib/header_store.sv \
    rtl/lib/staging_store.sv rtl/lib/replay_store.sv $(sort $(wildcard rtl/core/*.sv)) \
    tests/cases/legal_fabric_core.sv
endif

.PHONY: equiv-mutant

# eqcheck refuses inputs in its working folder and paths through a link, so the
# inputs lie one folder below and the job runs in the real folder. Registers
# are kept as written, so that no unreset register of the reference is left
# without a partner in the candidate.
equiv-mutant: $(MUTANT_CORE)
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)/inputs
	sed "s/$(MUTANT_FROM)/$(MUTANT_TO)/" $(MUTANT_FILE) > $(MUTANT_DIR)/inputs/$(notdir $(MUTANT_FILE))
	! cmp -s $(MUTANT_FILE) $(MUTANT_DIR)/inputs/$(notdir $(MUTANT_FILE))
	gatesyn ref --top $(MUTANT_TOP) $(addprefix --lib ,$(MUTANT_LIBS)) \
	    --findings $(MUTANT_DIR)/inputs/ref.findings -o $(MUTANT_DIR)/inputs/ref.v $(MUTANT_CORE) \
	    > $(MUTANT_DIR)/ref.log 2>&1 || { tail -n 20 $(MUTANT_DIR)/ref.log; exit 1; }
	gatesyn --top $(MUTANT_TOP) $(addprefix --lib ,$(MUTANT_LIBS)) --threads $(MUTANT_THREADS) \
	    --same-polarity --registers keep --keep-power-up --dont-use 'DFFASRHQN*' \
	    -o $(MUTANT_DIR)/inputs/net.v \
	    $(subst $(MUTANT_FILE),$(MUTANT_DIR)/inputs/$(notdir $(MUTANT_FILE)),$(MUTANT_CORE)) \
	    > $(MUTANT_DIR)/synth.log 2>&1 || { tail -n 20 $(MUTANT_DIR)/synth.log; exit 1; }
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
	    "  - ['inputs/net.v', 'inputs/ref.v.boxes']" \
	    "verilog_design1_top: '$(MUTANT_TOP)'" \
	    "verilog_design2_top: '$(MUTANT_TOP)'" \
	    "liberty_files: [$(subst $(MUTANT_SPACE),$(MUTANT_COMMA)$(MUTANT_SPACE),$(strip $(abspath $(MUTANT_LIBS))))]" \
	    "mode: reset" \
	    "reset: {rst: 1}" \
	    "reset_cycles: 15" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: [clk]" \
	    "control_rule: off" \
	    "threads: $(MUTANT_THREADS)" \
	    "budget_wall_s: $(MUTANT_WALL_S)" \
	    "report_json: equiv.json" \
	    "log_file: equiv.log" \
	    "trace_vcd: diff.vcd" \
	    > $(MUTANT_DIR)/job.yaml
	cd $$(realpath $(MUTANT_DIR)) && eqcheck --config job.yaml > equiv.out 2>&1; \
	    status=$$?; tail -n 3 equiv.out; \
	    if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved"; exit 1; fi
