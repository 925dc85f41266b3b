# Formal proofs with SymbiYosys for the packer's tail-flush mutant (row 94 of
# the mutation draw), and their self-test.
#
#   formal-proofs    1. core_packer_contract.sby: the transaction core's sources
#                       keep to the packer's append contract, from any power-up
#                       once a reset has been seen;
#                    2. packer_mutant_miter.sby: behind that contract, the packer
#                       and mutant 94 agree at every output after a reset, each
#                       from a power-up of its own.
#                    Together: mutant 94 is equivalent inside the core.
#   formal-selftest  each proof on a bad input must end in a counterexample:
#                    a mutant that shows (the tail flush without the cut flag),
#                    one that shows at room_now first (room at seven slots in
#                    place of eight), mutant 94 behind a contract without the
#                    gating of the intake's chunks, and the core with a packer
#                    that grants the replay unit with up to 12 slots in the
#                    window.
#
# A proof passes only where SymbiYosys ends with DONE (PASS); a self-test case
# passes only where it ends with DONE (FAIL), that is with a counterexample.

FORMAL_DIR ?= $(BUILD)/formal
# RTL folder that the proofs read, rtl or a patched copy of it
FORMAL_RTL ?= rtl
FORMAL_RTL_EDIT := s\#^rtl/\#$(FORMAL_RTL)/\#
FORMAL_SOURCES := tb/cells/ICGx1_ASAP7_75t_L.sv rtl/lib/clock_gate.sv rtl/core/transmit_packer.sv \
    tests/cases/packer_contract.sv $(wildcard tests/formal/*.sv) $(wildcard tests/formal/*.sby) \
    $(sort $(wildcard rtl/core/*.sv)) rtl/lib/sync_cell.sv rtl/lib/header_store.sv rtl/lib/staging_store.sv \
    rtl/lib/replay_store.sv rtl/link/link_pkg.sv

# mutant 94 and the self-test's mutants, as sed edits of the RTL
FORMAL_TERM_94 := s/(count_q != 5'd0) & boundary & split_q/1'b1 \& boundary \& split_q/
FORMAL_TERM_SHOWN := s/(count_q != 5'd0) & boundary & split_q/(count_q != 5'd0) \& boundary \& 1'b1/
FORMAL_TERM_ROOM := s/assign room_now = base <= 5'd8;/assign room_now = base <= 5'd7;/
FORMAL_TERM_GRANT := s/replay_want & (base == 5'd0)/replay_want \& (base <= 5'd12)/
FORMAL_NO_GATING := s/^    assign intake_valid = .*/    assign intake_valid = intake_chunk_valid;/
FORMAL_RENAME := s/^module transmit_packer (/module transmit_packer_mutant (/
FORMAL_RENAME_CONTRACT := s/^module packer_contract (/module packer_contract_mutant (/; s/^    transmit_packer u_packer (/    transmit_packer_mutant u_packer (/

# $(call formal_verdict,NAME,EXPECTED): runs NAME.sby in FORMAL_DIR, appends one
# line to formal.log and fails unless SymbiYosys ended with DONE (EXPECTED)
define formal_verdict
	sby -f -d $(FORMAL_DIR)/$(1) $(FORMAL_DIR)/$(1).sby > $(FORMAL_DIR)/$(1).out 2>&1; \
	    done_line="$$(grep -o 'DONE ([A-Z]*' $(FORMAL_DIR)/$(1).out | tail -n 1)"; \
	    if [ "$$done_line" = "DONE ($(2)" ]; then \
	        echo "$(1): ended $(2), as expected" | tee -a $(FORMAL_DIR)/formal.log; \
	    else \
	        echo "$(1): ended '$${done_line:-without a verdict}', expected $(2)" | tee -a $(FORMAL_DIR)/formal.log; \
	        tail -n 20 $(FORMAL_DIR)/$(1).out; exit 1; \
	    fi
endef

# $(call formal_mutant,DIR,EDIT): the packer with one edit, as transmit_packer_mutant in DIR
define formal_mutant
	mkdir -p $(1)
	sed "$(2); $(FORMAL_RENAME)" rtl/core/transmit_packer.sv > $(1)/transmit_packer_mutant.sv
	sed "$(FORMAL_RENAME)" rtl/core/transmit_packer.sv > $(1)/renamed_only.sv
	! cmp -s $(1)/renamed_only.sv $(1)/transmit_packer_mutant.sv
	sed "$(FORMAL_RENAME_CONTRACT)" tests/cases/packer_contract.sv > $(1)/packer_contract_mutant.sv
endef

.PHONY: formal-proofs formal-selftest formal

formal: formal-proofs formal-selftest

formal-proofs: $(FORMAL_SOURCES)
	rm -rf $(FORMAL_DIR)/proofs
	mkdir -p $(FORMAL_DIR)/proofs
	rm -f $(FORMAL_DIR)/proofs/formal.log
	sed "$(FORMAL_RTL_EDIT)" tests/formal/core_packer_contract.sby > $(FORMAL_DIR)/proofs/core_contract.sby
	$(call formal_mutant,$(FORMAL_DIR)/proofs/m94,$(FORMAL_TERM_94))
	sed "s#MUTANT_DIR#$(FORMAL_DIR)/proofs/m94#; $(FORMAL_RTL_EDIT)" tests/formal/packer_mutant_miter.sby \
	    > $(FORMAL_DIR)/proofs/miter_94.sby
	$(MAKE) --no-print-directory FORMAL_DIR=$(FORMAL_DIR)/proofs formal-proof-core_contract formal-proof-miter_94
	echo "FORMAL PROOFS PASS: mutant 94 is equivalent inside the core" | tee -a $(FORMAL_DIR)/proofs/formal.log

formal-selftest: $(FORMAL_SOURCES)
	rm -rf $(FORMAL_DIR)/selftest
	mkdir -p $(FORMAL_DIR)/selftest
	$(call formal_mutant,$(FORMAL_DIR)/selftest/shown,$(FORMAL_TERM_SHOWN))
	sed "s#MUTANT_DIR#$(FORMAL_DIR)/selftest/shown#; $(FORMAL_RTL_EDIT)" tests/formal/packer_mutant_miter.sby \
	    > $(FORMAL_DIR)/selftest/miter_shown.sby
	$(call formal_mutant,$(FORMAL_DIR)/selftest/room,$(FORMAL_TERM_ROOM))
	sed "s#MUTANT_DIR#$(FORMAL_DIR)/selftest/room#; $(FORMAL_RTL_EDIT)" tests/formal/packer_mutant_miter.sby \
	    > $(FORMAL_DIR)/selftest/miter_room.sby
	$(call formal_mutant,$(FORMAL_DIR)/selftest/ungated,$(FORMAL_TERM_94))
	sed "$(FORMAL_NO_GATING)" tests/cases/packer_contract.sv > $(FORMAL_DIR)/selftest/ungated/packer_contract.sv
	sed -i "$(FORMAL_NO_GATING)" $(FORMAL_DIR)/selftest/ungated/packer_contract_mutant.sv
	! cmp -s tests/cases/packer_contract.sv $(FORMAL_DIR)/selftest/ungated/packer_contract.sv
	sed "s#MUTANT_DIR#$(FORMAL_DIR)/selftest/ungated#; s#^tests/cases/packer_contract.sv#$(FORMAL_DIR)/selftest/ungated/packer_contract.sv#; $(FORMAL_RTL_EDIT)" \
	    tests/formal/packer_mutant_miter.sby > $(FORMAL_DIR)/selftest/miter_ungated.sby
	mkdir -p $(FORMAL_DIR)/selftest/grant
	sed "$(FORMAL_TERM_GRANT)" rtl/core/transmit_packer.sv > $(FORMAL_DIR)/selftest/grant/transmit_packer.sv
	! cmp -s rtl/core/transmit_packer.sv $(FORMAL_DIR)/selftest/grant/transmit_packer.sv
	sed "s#^rtl/core/transmit_packer.sv#$(FORMAL_DIR)/selftest/grant/transmit_packer.sv#; $(FORMAL_RTL_EDIT)" \
	    tests/formal/core_packer_contract.sby > $(FORMAL_DIR)/selftest/core_grant.sby
	$(MAKE) --no-print-directory FORMAL_DIR=$(FORMAL_DIR)/selftest \
	    formal-refuted-miter_shown formal-refuted-miter_room formal-refuted-miter_ungated formal-refuted-core_grant
	echo "FORMAL SELFTEST PASS: each bad input ended in a counterexample" | tee -a $(FORMAL_DIR)/selftest/formal.log

formal-proof-%:
	$(call formal_verdict,$*,PASS)

formal-refuted-%:
	$(call formal_verdict,$*,FAIL)
