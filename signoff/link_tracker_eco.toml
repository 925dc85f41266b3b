include = ["signoff/link_tracker.limits.toml", "signoff/power_sources.toml"]
name = "link_tracker_eco"
design = "build/eco/src/design.json"
patience = 3

[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/link_tracker.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/rtl/models/fakeram_256x128.sv"]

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
from = ["g_lane[*].u_*", "u_transmit_framer.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the chain outputs show the last flop of each chain; the chains are ordered after the clock tree, lane domains first, then the transmit domain, then the core, so a chain that ends outside the core ends on a register of a lane's modules or of the transmit framer, whose instances are named here (in the routed layout chains 0 to 4 end in lanes 1, 2, 4, 5 and 6 and chain 5 in u_transmit_framer; every other chain ends in the core and is no crossing); in functional mode nothing reads the chain outputs, and in shift mode all flops run on scan_clk"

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
from = ["g_lane[*].u_lane_receiver.u_handshake.down_flag_q", "g_lane[*].u_lane_receiver.u_handshake.ack_flag_q", "g_lane[*].u_elastic_reader.u_handshake.down_flag_q", "g_lane[*].u_elastic_reader.u_handshake.ack_flag_q", "u_transmit_fifo.u_core_handshake.down_flag_q", "u_transmit_fifo.u_core_handshake.ack_flag_q", "u_transmit_fifo.u_tx_handshake.down_flag_q", "u_transmit_fifo.u_tx_handshake.ack_flag_q", "u_transaction_core.u_link_control.tx_send_lrst", "u_transaction_core.u_link_control.lrst_round"]
reason = "reset handshake flags the link-reset request level and its round bit, which never change together, each a single bit that holds for many cycles of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_receiver.g_entry[*].buffer_q", "u_transmit_fifo.g_entry[*].fifo_q"]
reason = "elastic-buffer and transmit-FIFO words, read only where the synchronized write pointer shows them written and stable"

# The spare cells that the ID_LIMIT fix leaves unused need no entry here, as
# in release 1.3.

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock domains; in functional mode they feed only scan inputs, which scan_en deselects"

# The release 1.3 layout, which the metal-only ECO of release 1.4 starts from
[frozen]
start = "build/layout/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "release 1.4 is a metal-only ECO on the release 1.3 routed layout: every cell keeps its master and place, spare cells are rewired in M1 to M7 and their vias, and M8 and M9 carry no signal"

# Targets of release 1.4
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.050

[[goal]]
figure = "power_mw"
max = 55

# the nets that the mapped fix names (eco/id_limit_fix.py prints the count): its new nets, the
# existing nets whose pins change and the spare tie nets that lose pins
[[goal]]
figure = "nets_rerouted"
max = 156

# Planted faults in the ID_LIMIT logic, which the sign-off mutants seldom hit:
# each patches the RTL patch, and make eco-sources builds the copies again
[[fault]]
patch = "eco/faults/limit_never_holds.patch"
build = "make eco-sources"
fails = "bench:run/test=config"

[[fault]]
patch = "eco/faults/limit_decode_removed.patch"
build = "make eco-sources"
fails = "bench:run/test=config"

[[fault]]
patch = "eco/faults/limit_reset_removed.patch"
build = "make eco-sources"
fails = "bench:run/test=config"
