# Proof behind the hold false paths on SI (func mode) and D (shift mode) of the
# scan flops, and from the lockup latches (func mode): the walk also follows
# each lockup latch's output and fails on any load other than a scan input

SCAN_PROOF_DIR ?= $(BUILD)/formal/scan
SCAN_PROOF_NETLIST ?= $(FINAL_NETLIST)
SCAN_PROOF_PLATFORM ?= $(PLATFORM_DIR)
SCAN_PROOF_TIMEOUT ?= 600
SCAN_PROOF_THREADS ?= 4
SCAN_PROOF_SOURCES := scripts/scan_paths.py tests/formal/scan_cell_select.sv
scan_comma := ,
SCAN_PATHS = python3 scripts/scan_paths.py --platform $(SCAN_PROOF_PLATFORM) --timeout $(SCAN_PROOF_TIMEOUT) \
    --threads $(SCAN_PROOF_THREADS)

.PHONY: scan-proof scan-proof-selftest

# Every check runs, and the log ends on one verdict.
scan-proof: $(SCAN_PROOF_NETLIST) $(SCAN_PROOF_SOURCES)
	rm -rf $(SCAN_PROOF_DIR)/proof
	mkdir -p $(SCAN_PROOF_DIR)/proof
	status=0; \
	    for check in walk cells direct; do \
	        $(SCAN_PATHS) $$check --netlist $(SCAN_PROOF_NETLIST) --out $(SCAN_PROOF_DIR)/proof/$$check \
	            >> $(SCAN_PROOF_DIR)/proof/scan_proof.log 2>&1 || status=1; \
	    done; \
	    if [ $$status = 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	    echo "SCAN PATH PROOF $$verdict" >> $(SCAN_PROOF_DIR)/proof/scan_proof.log; \
	    cat $(SCAN_PROOF_DIR)/proof/scan_proof.log; exit $$status

# bad inputs
SCAN_SELFTEST_DIR = $(SCAN_PROOF_DIR)/selftest
SCAN_SEQ_LVT = $(firstword $(sort $(wildcard $(SCAN_PROOF_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)))
SCAN_NEXT_STATE := "(!D \* !SE) + (!D \* !SI) + (SE \* !SI)"
SCAN_LEAK_FUNC := "(!D * !SE * !SI) + (D * !SE * SI) + (SE * !SI)"
SCAN_LEAK_SHIFT := "(!D * !SE) + (SE * !SI * !D) + (SE * SI * D)"
SCAN_TIE := TIELOx1_ASAP7_75t_L scan_selftest_tie (.L(scan_selftest_low));
SCAN_INVERTER := INVx1_ASAP7_75t_L scan_selftest_inverter (.A(scan_en), .Y(scan_selftest_inverted));
SCAN_AND := AND2x2_ASAP7_75t_L scan_selftest_and (.A(scan_en), .B(scan_mode), .Y(scan_selftest_gated));
SCAN_LOOP := BUFx2_ASAP7_75t_L scan_selftest_buffer (.A(scan_selftest_loop), .Y(scan_selftest_loop));
SCAN_PROCESS := always @(posedge scan_clk) scan_selftest_held <= scan_en;

# $(call scan_rewire,NAME,CELL,PIN,NET,LINE): the netlist with the first PIN of
# a CELL instance moved to NET, and LINE added before endmodule
define scan_rewire
	awk -v net='$(4)' '!done && /^ $(2)/ { inside = 1 } \
	    inside && !done && sub(/\.$(3)\([^)]*\)/, ".$(3)(" net ")") { done = 1 } { print }' \
	    $(SCAN_PROOF_NETLIST) | sed '/^endmodule/i\ $(5)' > $(SCAN_SELFTEST_DIR)/$(1).v
	! cmp -s $(SCAN_PROOF_NETLIST) $(SCAN_SELFTEST_DIR)/$(1).v
endef

# $(call scan_refuted,NAME,CHECK,ARGUMENTS,STATUS,TEXT): CHECK must end with
# STATUS (1 refuted, 2 could not run) and print TEXT
define scan_refuted
	status=0; $(SCAN_PATHS) $(2) $(3) --out $(SCAN_SELFTEST_DIR)/$(1) > $(SCAN_SELFTEST_DIR)/$(1).log 2>&1 \
	    || status=$$?; \
	    if [ $$status = $(4) ] && grep -q -F -- '$(5)' $(SCAN_SELFTEST_DIR)/$(1).log; then \
	        echo "$(1): $(2) failed as expected ($(5))" | tee -a $(SCAN_SELFTEST_DIR)/scan_selftest.log; \
	    else \
	        echo "$(1): $(2) ended with status $$status, expected $(4) and '$(5)'" \
	            | tee -a $(SCAN_SELFTEST_DIR)/scan_selftest.log; \
	        tail -n 20 $(SCAN_SELFTEST_DIR)/$(1).log; exit 1; \
	    fi
endef

scan-proof-selftest: $(SCAN_PROOF_NETLIST) $(SCAN_PROOF_SOURCES)
	rm -rf $(SCAN_SELFTEST_DIR)
	mkdir -p $(SCAN_SELFTEST_DIR)
	$(call scan_rewire,tied,SDFH,SE,scan_selftest_low,$(SCAN_TIE))
	$(call scan_rewire,other_port,SDFH,SE,scan_mode,)
	$(call scan_rewire,inverted,SDFH,SE,scan_selftest_inverted,$(SCAN_INVERTER))
	$(call scan_rewire,logic,SDFH,SE,scan_selftest_gated,$(SCAN_AND))
	$(call scan_rewire,loop,SDFH,SE,scan_selftest_loop,$(SCAN_LOOP))
	$(call scan_rewire,floating,SDFH,SE,scan_selftest_floating,)
	$(call scan_rewire,gate_tied,ICG.*entry_gate,SE,scan_selftest_low,$(SCAN_TIE))
	$(call scan_rewire,unreadable,SDFH,SE,scan_en,$(SCAN_PROCESS))
	net=$$(grep -m 1 -o 'scan_lockup_[0-9_]*_Q' $(SCAN_PROOF_NETLIST)); test -n "$$net"; \
	    awk -v net="$$net" '!done && /^ SDFH/ { inside = 1 } \
	    inside && !done && sub(/\.D\([^)]*\)/, ".D(" net ")") { done = 1 } { print }' \
	    $(SCAN_PROOF_NETLIST) > $(SCAN_SELFTEST_DIR)/latch_load.v
	! cmp -s $(SCAN_PROOF_NETLIST) $(SCAN_SELFTEST_DIR)/latch_load.v
	sed '0,/^ SDFHx1_ASAP7_75t_L /s// SDFHx9_ASAP7_75t_L /' $(SCAN_PROOF_NETLIST) > $(SCAN_SELFTEST_DIR)/unknown_cell.v
	! cmp -s $(SCAN_PROOF_NETLIST) $(SCAN_SELFTEST_DIR)/unknown_cell.v
	sed 's/next_state : $(SCAN_NEXT_STATE)/next_state : $(SCAN_LEAK_FUNC)/' $(SCAN_SEQ_LVT) \
	    > $(SCAN_SELFTEST_DIR)/leak_func.lib
	! cmp -s $(SCAN_SEQ_LVT) $(SCAN_SELFTEST_DIR)/leak_func.lib
	sed 's/next_state : $(SCAN_NEXT_STATE)/next_state : $(SCAN_LEAK_SHIFT)/' $(SCAN_SEQ_LVT) \
	    > $(SCAN_SELFTEST_DIR)/leak_shift.lib
	! cmp -s $(SCAN_SEQ_LVT) $(SCAN_SELFTEST_DIR)/leak_shift.lib

	$(call scan_refuted,tied,walk,--netlist $(SCAN_SELFTEST_DIR)/tied.v,1,tie cell TIELOx1_ASAP7_75t_L scan_selftest_tie)
	$(call scan_refuted,other_port,walk,--netlist $(SCAN_SELFTEST_DIR)/other_port.v,1,reaches port scan_mode)
	$(call scan_refuted,inverted,walk,--netlist $(SCAN_SELFTEST_DIR)/inverted.v,1,odd number of inverters)
	$(call scan_refuted,logic,walk,--netlist $(SCAN_SELFTEST_DIR)/logic.v,1,driven by AND2x2_ASAP7_75t_L)
	$(call scan_refuted,loop,walk,--netlist $(SCAN_SELFTEST_DIR)/loop.v,1,loop through net scan_selftest_loop)
	$(call scan_refuted,floating,walk,--netlist $(SCAN_SELFTEST_DIR)/floating.v,1,has no driver)
	$(call scan_refuted,gate_tied,walk,--netlist $(SCAN_SELFTEST_DIR)/gate_tied.v,1,FAIL clock gate)
	$(call scan_refuted,latch_load,walk,--netlist $(SCAN_SELFTEST_DIR)/latch_load.v,1,pin D$(scan_comma) not a scan input)
	$(call scan_refuted,unreadable,walk,--netlist $(SCAN_SELFTEST_DIR)/unreadable.v,2,cannot run)
	$(call scan_refuted,missing,walk,--netlist $(SCAN_SELFTEST_DIR)/missing.v,2,cannot run)
	$(call scan_refuted,unknown_cell,cells,--netlist $(SCAN_SELFTEST_DIR)/unknown_cell.v,2,no Liberty model)
	$(call scan_refuted,leak_func,cells,--netlist $(SCAN_PROOF_NETLIST) \
	    --liberty $(SCAN_SELFTEST_DIR)/leak_func.lib,1,func (SE = 0): next state ignores SI: FAIL)
	$(call scan_refuted,leak_shift,cells,--netlist $(SCAN_PROOF_NETLIST) \
	    --liberty $(SCAN_SELFTEST_DIR)/leak_shift.lib,1,shift (SE = 1): next state ignores D: FAIL)
	$(call scan_refuted,tied_miter,direct,--modes shift --netlist $(SCAN_SELFTEST_DIR)/tied.v,1,FAIL$(scan_comma) next:)
	$(call scan_refuted,leak_func_miter,direct,--modes func --netlist $(SCAN_PROOF_NETLIST) \
	    --liberty $(SCAN_SELFTEST_DIR)/leak_func.lib,1,FAIL$(scan_comma) next:)
	echo "SCAN PATH SELFTEST PASS" | tee -a $(SCAN_SELFTEST_DIR)/scan_selftest.log
