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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock domains; in functional mode they feed only scan inputs, which scan_en deselects"

# The release 1.1 layout, which the functional ECO of release 1.2 starts from
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 41 cells of the old credit counters' next-state logic that the patch
# leaves without loads are removed. The setup repair on the extracted wires
# moved 34 start cells by 0.054 to 3.132 um: 15 that it gave another size, and
# 19 of the same size that it pushed aside to make room for them or for its
# buffers. The list is that of the deterministic ECO run of make.
except = ["_069761_", "_069762_", "_069763_", "_069766_", "_069769_", "_069773_", "_069776_", "_069780_",
          "_078343_", "_078344_", "_078345_", "_078347_", "_078348_", "_078349_", "_078350_", "_078351_",
          "_078352_", "_078353_", "_078354_", "_078355_", "_078357_", "_078358_", "_078359_", "_078360_",
          "_078361_", "_078362_", "_078363_", "_078364_", "_078365_", "_078366_", "_078367_", "_078368_",
          "_078369_", "_078370_", "_078371_", "_078372_", "_078373_", "_078374_", "_078375_", "_078376_",
          "_078377_", "_051270_", "_052333_", "_052334_", "_052337_", "_054257_", "_055586_", "_064884_",
          "_067071_", "_067074_", "_067078_", "_070608_", "_075908_", "_075926_", "_077253_", "hold6072",
          "hold6274", "hold6324", "hold6357", "hold8340", "input2", "input277", "input289", "input354",
          "rebuffer1845", "rebuffer3075", "rebuffer3118", "rebuffer3136", "rebuffer3948", "rebuffer7526",
          "rebuffer7564", "u_transaction_core.u_match_unit.pending_q[2]$_DFF_P_",
          "u_transaction_core.u_request_intake.g_entry[2].entry_header_q[23]$_DFF_P_",
          "u_transaction_core.u_transaction_table.g_entry[19].retry_count_q[1]$_DFF_P_",
          "u_transaction_core.u_transaction_table.g_entry[78].hash_q[12]$_DFF_P_"]
reason = "release 1.2 is a functional ECO on the release 1.1 routed layout: new cells go into free sites beside their logic, every other start cell keeps its place, and the cells listed under except were removed as dead logic or resized and moved by the setup repair"

# Targets of release 1.2
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 50

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.050

[[goal]]
figure = "power_mw"
max = 55

# 2% of the 56,790 nets of the release 1.1 layout
[[goal]]
figure = "nets_rerouted"
max = 1135
