Run 33: first layout of both blocks from the release 1.6 RTL
=============================================================

Both blocks were built from commit 88e025a in the working build folder, their
layouts side by side with 4 threads each (5 min 9 s from synthesis to both
GDS), then their hand-off views, the sign-off command on both configurations
and every own check of both, as make signoff runs them. The bench was still
release 1.4's, merged into tb/ without the new register rule, so the
function checks were expected to fail, and they did.

.. list-table::
   :header-rows: 1

   * - Figure
     - link_tracker
     - link_tracker_south
   * - setup, functional, SS (sign-off)
     - +120.9 ps
     - +114.4 ps
   * - hold, FF (sign-off)
     - +6.0 ps
     - +6.4 ps
   * - core tree at SS, clock tree report
     - 262.2 to 317.9 ps, skew 55.7 ps
     - 257.1 to 294.0 ps, skew 36.8 ps
   * - tx tree at SS
     - 166.7 to 176.7 ps
     - 181.6 to 190.4 ps
   * - router violations after detailed routing
     - 0
     - 0
   * - workload power
     - 37.79 mW
     - 37.63 mW
   * - starting utilization, floorplan check
     - 53.1%
     - 53.1%
   * - farthest cell from a spare group, channels and strips / elsewhere
     - 21.2 / 22.4 um
     - 21.2 / 22.1 um

Both sign-off runs ended SIGNOFF FAIL with 23 checks passed. bench, coverage,
mutants and gatesim failed on the config run, whose release 1.4 bench expects
the shared value register (review R43). link_tracker_south's faults failed
because its entries still named the retired patches. crossings failed on both
blocks with one unlisted crossing, u_transmit_fifo.read_flit_q[6] (tx_clk) to
scan_out[5] in link_tracker and read_flit_q[99] in link_tracker_south:

::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_transmit_fifo.read_flit_q[6] (tx_clk) to scan_out[5] (core_clk)
    fail other/g_lane[*].u_*: u_transmit_framer.*: matches no crossing that an earlier entry has not taken

The new placement ends chain 5 on the transmit FIFO's read register instead of
the transmit framer. Its entry now names u_transmit_fifo.read_flit_q[*]
(commit da9e49b), and a crossings-only run passed on both blocks.

Every own check passed on both blocks: floorplan with its self-test (22 of
22), clock trees at SS, TT and FF in both modes with the 335 ps target and its
self-test, the clock routing rule and its self-test, Gray buses, scan shift of
32 chains, proofs, read-backs, view names and the abstract check, which found
both LEFs' outline and pins equal to the released ones. The replay store check
failed on the same config run.

link_tracker's core tree came 33.6 ps later than in trial run D of run 32
(317.9 against 284.3 ps, the latest sink a register in both), with
the spare groups in the channels and the fixed die as the differences. It
stays 17.1 ps under the 335 ps target. Part of it is there at the tree stage,
whose log gives a register mean of 287.8 ps at SS against trial run D's 274.9
ps, and the rest comes with routing and extraction. The cause was not traced
further.

Pictures, with the SRAMs and lane bands labelled: runs/33-placed.png and
runs/33-routed.png (link_tracker), runs/33-south-placed.png and
runs/33-south-routed.png (link_tracker_south). The spare groups in the
channels show as short white rows between the SRAMs.
