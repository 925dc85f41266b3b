Run 38: release 1.8, first make signoff
=======================================

``make signoff`` in a fresh clone of commit 033ac2a, with the locked files
beside the clone; from about its 20th minute the crossings check below ran
beside it. It built
link_tracker (456 s from synthesis to GDS) and link_tracker_south (411 s from
its copies) with the round bit's repair, wrote the hand-off views and started
the sign-off command on both configurations.

link_tracker_south's crossings check failed::

   FAIL  crossings    6 of 8 items passed, 309 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_transmit_framer.data_q[185] (tx_clk) to scan_out[5] (core_clk).
           fail other/g_lane[*].u_*: u_transmit_fifo.read_flit_q[*]: matches no crossing that an earlier entry has not taken

The scan-chain entry named the transmit domain's chain end by instance,
u_transmit_fifo.read_flit_q, as release 1.6's and 1.7's layouts had it. The
repair removed two core flops (u_tx_reset_core_sync) and round_base_q and
added link_round, so the chains, which are cut by flop count in domain order,
end elsewhere. In link_tracker_south chain 5 now ends on the transmit
framer's data_q; in link_tracker it still ends on the FIFO's read register,
and link_tracker's crossings check passed 8 of 8.

The entry now names the transmit domain's registers as u_transmit_f*, both
transmit modules, with the reason (commit 38f693b). ``signoff run --only
crossings`` of link_tracker_south with the new entry on run 38's layout passed
8 of 8 in 124 s. The run was then stopped, after these checks had passed on
link_tracker: lock, placement, size, structure, grid, design, lvs, macros,
crossings, electrical, parasitics, slack, corners and power; and on
link_tracker_south: lock, placement, size, structure, grid, design and lvs.
Run 39 repeats the whole make signoff from commit 38f693b.
