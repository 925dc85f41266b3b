rtl/link/link_pkg.sv
rtl/lib/clock_gate.sv
rtl/lib/clock_mux.sv
rtl/lib/sync_cell.sv
rtl/lib/reset_sync.sv
rtl/lib/header_store.sv
rtl/lib/staging_store.sv
rtl/lib/replay_store.sv
rtl/link/pointer_handshake.sv
rtl/link/lane_receiver.sv
rtl/link/elastic_reader.sv
rtl/link/deskew_framer.sv
rtl/link/transmit_fifo.sv
rtl/link/transmit_framer.sv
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
rtl/link_tracker.sv
