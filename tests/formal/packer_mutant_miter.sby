# Equivalence of the packer and one mutant of it under the append contract,
# from one shared power-up once a reset has been seen. MUTANT_DIR is filled in
# by the make target that writes the mutant.
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top packer_mutant_miter ICGx1_ASAP7_75t_L.sv clock_gate.sv transmit_packer.sv packer_contract.sv transmit_packer_mutant.sv packer_contract_mutant.sv packer_mutant_miter.sv
prep -top packer_mutant_miter
formalff -declockgate
prep -top packer_mutant_miter

[files]
tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/lib/clock_gate.sv
rtl/core/transmit_packer.sv
tests/cases/packer_contract.sv
MUTANT_DIR/transmit_packer_mutant.sv
MUTANT_DIR/packer_contract_mutant.sv
tests/formal/packer_mutant_miter.sv
