# Equivalence of a gate netlist with the RTL, by eqcheck

BUILD ?= build
ENTRIES ?= 124
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILE_LIST ?= rtl/files.f
SYNTH_DIR ?= $(BUILD)/synth

# the top module on both sides: link_tracker, or link_tracker_south on its copies
EQUIV_TOP ?= link_tracker
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(EQUIV_TOP).v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_SCAN ?= 0
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 3600

EQUIV_CLOCKS := core_clk $(foreach lane,0 1 2 3 4 5 6 7,pipe_rx$(lane)_clk) pipe_tx_clk scan_clk
EQUIV_LISTED := $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^+/d' $(RTL_FILE_LIST) 2>/dev/null)
# A listed path counts from the list's own folder where the file is there (the
# patched copies), else from the checkout.
EQUIV_RTL := $(filter-out %/models/%,$(foreach file,$(EQUIV_LISTED),\
    $(firstword $(wildcard $(dir $(RTL_FILE_LIST))$(file)) $(wildcard $(file)))))
EQUIV_INCDIRS := $(patsubst +incdir+%,%,$(shell grep -o '^+incdir+[^ ]*' $(RTL_FILE_LIST) 2>/dev/null))
EQUIV_LIBS := $(foreach flavor,LVT RVT SLVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

comma := ,
empty :=
space := $(empty) $(empty)
equiv_list = [$(subst $(space),$(comma)$(space),$(strip $(1)))]

# With scan in the netlist, scan_en is held low and the chain outputs, which the
# RTL ties low, are taken off both sides.
ifeq ($(EQUIV_SCAN),1)
EQUIV_REF_FLAGS := --remove-port scan_out
EQUIV_JOB_SCAN := constants: {scan_en: 0}
else
EQUIV_REF_FLAGS :=
EQUIV_JOB_SCAN :=
endif

.PHONY: equiv
equiv: $(EQUIV_DIR)/equiv.pass

# eqcheck refuses inputs in its working folder and paths through a link, so the
# inputs lie one folder below and the job runs in the real folder. A read past
# the end of an array gives x in the reference and any value in the netlist, so
# where the findings show such an x the job lets it match any value.
$(EQUIV_DIR)/equiv.pass: $(EQUIV_NETLIST) $(EQUIV_RTL) $(RTL_FILE_LIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	gatesyn ref --top $(EQUIV_TOP) -G ENTRIES=$(ENTRIES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix -I ,$(EQUIV_INCDIRS)) $(EQUIV_REF_FLAGS) \
	    --findings $(EQUIV_DIR)/inputs/ref.findings -o $(EQUIV_DIR)/inputs/ref.v $(EQUIV_RTL) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
ifeq ($(EQUIV_SCAN),1)
	perl -0pe 's/(\bmodule\s+$(EQUIV_TOP)\b[^;]*?)\bscan_out\s*,\s*/$$1/s or s/(\bmodule\s+$(EQUIV_TOP)\b[^;]*?),\s*scan_out\s*\)/$$1)/s; s/\boutput\s+(\[31:0\]\s+)?scan_out\s*;/wire $$1scan_out;/' \
	    $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/net.v
	! grep -qE 'output\s.*\bscan_out\b' $(EQUIV_DIR)/inputs/net.v
else
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/inputs/net.v
endif
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/inputs/stages
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/inputs/ref.findings; then \
	    golden_x=dont_care; \
	    echo "the reference holds x (see ref.findings), so an x of the RTL lets any value pass"; \
	fi; \
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
	    "  - ['inputs/net.v', 'inputs/ref.v.boxes']" \
	    "verilog_design1_top: '$(EQUIV_TOP)'" \
	    "verilog_design2_top: '$(EQUIV_TOP)'" \
	    "liberty_files: $(call equiv_list,$(abspath $(EQUIV_LIBS)))" \
	    "mode: replace" \
	    "golden_x: $$golden_x" \
	    "coarse_cells: true" \
	    "clock: $(call equiv_list,$(EQUIV_CLOCKS))" \
	    "control_rule: off" \
	    $(if $(EQUIV_JOB_SCAN),"$(EQUIV_JOB_SCAN)") \
	    "hints: ['inputs/stages']" \
	    "threads: $(EQUIV_THREADS)" \
	    "budget_wall_s: $(EQUIV_WALL_S)" \
	    "report_json: equiv.json" \
	    "log_file: equiv.log" \
	    > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > equiv.out 2>&1; \
	    status=$$?; tail -n 5 equiv.out; \
	    if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved"; exit 1; fi
	touch $@

# The placed netlist, with scan, against the RTL
PLACED_DEF ?= $(BUILD)/layout/7_placed.def
EQUIV_PLACED_DIR ?= $(BUILD)/equiv_placed

.PHONY: equiv-placed
equiv-placed: $(PLACED_DEF) scripts/def_to_verilog.tcl
	mkdir -p $(EQUIV_PLACED_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PLACED_DEF) VERILOG=$(EQUIV_PLACED_DIR)/$(EQUIV_TOP).v \
	    openroad -no_splash -exit scripts/def_to_verilog.tcl > $(EQUIV_PLACED_DIR)/write.log 2>&1
	$(MAKE) equiv EQUIV_SCAN=1 EQUIV_NETLIST=$(EQUIV_PLACED_DIR)/$(EQUIV_TOP).v \
	    EQUIV_DIR=$(EQUIV_PLACED_DIR)/proof
