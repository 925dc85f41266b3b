include = ["signoff/link_tracker.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/layout"

[files]
synth = "build/synth/link_tracker.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/link_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/link_tracker_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Clock-domain crossings

[[crossing]]
scheme = "other"
from = ["g_lane[*].u_*", "u_transmit_f*"]
to = ["scan_out"]
modes = ["func"]
reason = "the chain outputs show the last flop of each chain; the chains are ordered after the clock tree, lane domains first, then the transmit domain, then the core, so a chain that ends outside the core ends on a register of a lane's modules or of the transmit domain (u_transmit_fifo's read side or u_transmit_framer), and which register it is moves with the flop count (in release 1.8's layouts of both blocks chains 0 to 4 end in lanes 1, 2, 4, 5 and 6, and chain 5 ends in the transmit FIFO's read register in link_tracker and in the transmit framer's data_q in link_tracker_south; every other chain ends in the core and is no crossing); in functional mode nothing reads the chain outputs, and in shift mode all flops run on scan_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pipe_tx_rst_n", "pipe_rx*_rst_n"]
modes = ["func"]
reason = "each domain's reset pin, synchronized on both edges by two plain flops in its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_receiver.wr_ptr_gray_q", "g_lane[*].u_elastic_reader.rd_ptr_gray_q", "u_transmit_fifo.wr_ptr_gray_q", "u_transmit_fifo.rd_ptr_gray_q", "g_lane[*].u_lane_receiver.overflow_flag_q"]
gated_by = ["g_lane[*].u_lane_receiver.u_handshake.u_flag_sync.stage2_q", "g_lane[*].u_lane_receiver.u_handshake.down_flag_q", "g_lane[*].u_elastic_reader.u_handshake.u_flag_sync.stage2_q", "g_lane[*].u_elastic_reader.u_handshake.down_flag_q", "u_transmit_fifo.u_core_handshake.u_flag_sync.stage2_q", "u_transmit_fifo.u_core_handshake.down_flag_q", "u_transmit_fifo.u_tx_handshake.u_flag_sync.stage2_q", "u_transmit_fifo.u_tx_handshake.down_flag_q"]
reason = "Gray-coded pointers and the overflow flag; the receiving side's reset handshake clears the synchronizer while the far side is down"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_receiver.u_handshake.down_flag_q", "g_lane[*].u_lane_receiver.u_handshake.ack_flag_q", "g_lane[*].u_elastic_reader.u_handshake.down_flag_q", "g_lane[*].u_elastic_reader.u_handshake.ack_flag_q", "u_transmit_fifo.u_core_handshake.down_flag_q", "u_transmit_fifo.u_core_handshake.ack_flag_q", "u_transmit_fifo.u_tx_handshake.down_flag_q", "u_transmit_fifo.u_tx_handshake.ack_flag_q"]
reason = "reset handshake flags, each a single bit that holds for many cycles of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_transaction_core.u_link_control.tx_send_lrst", "lrst_round_q"]
reason = "the link-reset request level and its round bit. The round has no reset and holds for at least 32 core cycles between two changes. It flips on the core edge where the request ends, so the two synchronizers may show the two bits changing a tx cycle apart. The framer therefore holds the round that it had before the request rose until the last LRST_REQ block of the run has ended, and no block mixes rounds. A request shorter than a tx cycle may send no LRST_REQ at all"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_receiver.g_entry[*].buffer_q", "u_transmit_fifo.g_entry[*].fifo_q"]
reason = "elastic-buffer and transmit-FIFO words, read only where the synchronized write pointer shows them written and stable"

# The spare cells (instances spare_*) need no entry here. Their outputs drive
# nothing and their inputs are tied, and structure, equiv, rtl and crossings
# passed on the release 1.3 layout without one; their flops are plain sinks of
# the clock trees.

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock domains; in functional mode they feed only scan inputs, which scan_en deselects"

# Targets of the release
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.050

[[goal]]
figure = "power_mw"
max = 55

# Planted faults in the ID_LIMIT logic, which the sign-off mutants seldom hit.
# Each patches rtl/, which the bench reads directly, so nothing is rebuilt.
[[fault]]
patch = "tests/faults/limit_never_holds.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/limit_decode_removed.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/limit_reset_removed.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/limit_takes_credits_value.patch"
fails = "bench:run/test=config"

# Planted faults of the credit, completion port, link reset and transmit
# repairs of releases 1.7 and 1.8, each the fault that its bench case was
# written for

[[fault]]
patch = "tests/faults/credits_held_behind_head.patch"
fails = "bench:run/test=meeting"

[[fault]]
patch = "tests/faults/completion_port_gap.patch"
fails = "bench:run/test=skew_align"

[[fault]]
patch = "tests/faults/lrst_round_per_word.patch"
fails = "bench:run/test=lane3_reset"

[[fault]]
patch = "tests/faults/lrst_round_flips_in_down.patch"
fails = "bench:run/test=lane3_reset"

[[fault]]
patch = "tests/faults/lrst_round_core_reset.patch"
fails = "bench:run/test=lane3_reset"

[[fault]]
patch = "tests/faults/lrst_round_core_tx_reset.patch"
fails = "bench:run/test=lane3_reset"

[[fault]]
patch = "tests/faults/link_down_cuts_message.patch"
fails = "bench:run/test=reset_sweep"

[[fault]]
patch = "tests/faults/core_reset_cuts_message.patch"
fails = "bench:run/test=reset_sweep"
