# The transaction core's sources keep to the packer's append contract, proved
# from any power-up once a reset has been seen: every input free, memories boxed.
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top core_packer_contract ICGx1_ASAP7_75t_L.sv memory_boxes.sv link_pkg.sv clock_gate.sv sync_cell.sv header_store.sv staging_store.sv replay_store.sv lowest_select.sv config_registers.sv link_round.sv link_control.sv request_intake.sv transaction_table.sv flit_decoder.sv match_unit.sv replay_unit.sv transmit_packer.sv transaction_core.sv core_packer_contract.sv
prep -top core_packer_contract
cutpoint -blackbox
formalff -declockgate
prep -top core_packer_contract

[files]
tb/cells/ICGx1_ASAP7_75t_L.sv
tests/formal/memory_boxes.sv
rtl/link/link_pkg.sv
rtl/lib/clock_gate.sv
rtl/lib/sync_cell.sv
rtl/lib/header_store.sv
rtl/lib/staging_store.sv
rtl/lib/replay_store.sv
rtl/core/lowest_select.sv
rtl/core/config_registers.sv
rtl/core/link_round.sv
rtl/core/link_control.sv
rtl/core/request_intake.sv
rtl/core/transaction_table.sv
rtl/core/flit_decoder.sv
rtl/core/match_unit.sv
rtl/core/replay_unit.sv
rtl/core/transmit_packer.sv
rtl/core/transaction_core.sv
tests/formal/core_packer_contract.sv
