Run 37: release 1.7, closing run
================================

``make signoff`` in a fresh clone of commit b99a19e, with the locked files
beside the clone, an empty build folder and nothing else running on the
machine. It built link_tracker (407 s from synthesis to GDS) and
link_tracker_south (383 s from its copies to GDS) side by side with 4 threads
each, wrote both blocks' hand-off views, and ran the sign-off command on both
configurations, 3 jobs each, beside every own check of both. It took 119
minutes, against 54 for run 36 with 6 jobs a run.

Verdicts
--------

::

   SIGNOFF PASS link_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS link_tracker_south: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both configurations passed goals 6 of 6, faults 11 of 11 (the four ID_LIMIT
faults and the seven of this release, each failing its run), gatesim 24 of 24,
mutants 30 of 30 and 19 of 20 (row 94, the packer's tail flush, proved
equivalent inside the core, the one survivor) and coverage 97.7% of lines and
95.1% of branches. Every own check passed on both blocks
(runs/37-own-checks-excerpt.txt), the new SLVT check of the final layouts and
its self-test among them. The sign-off lines are in
runs/37-signoff-excerpt.txt. The bench's twelve runs took 59 s and 55 s in the
two configurations, over the 40 s that the sign-off command advises.

The placed and final DEFs of both blocks are equal byte for byte to those of
runs 35 and 36. Their sha256 are committed under releases/
(release_1.7_*_def.sha256), and CI holds each block's placed DEF to its file.
The pictures runs/37-placed.png, runs/37-routed.png and their south
counterparts were drawn from run 35's DEFs, which are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - link_tracker
     - link_tracker_south
     - Target
   * - worst setup slack, functional, SS
     - +96.3 ps (fab_req_header[7] into the intake)
     - +89.2 ps (fab_req_header[12] into the intake)
     - at least +50 ps
   * - worst hold slack, FF
     - +7.7 ps (functional), +4.7 ps (shift)
     - +7.2 ps (functional), +10.1 ps (shift)
     - above 0
   * - latest rx register at SS
     - 166.7 ps (rx4), margin 33.3 ps
     - 163.6 ps (rx3), margin 36.4 ps
     - margin at least 20 ps
   * - core_clk at SS, with the SRAM clock pins
     - 272.5 to 327.0 ps, skew 54.5 ps
     - 248.0 to 285.9 ps, skew 37.9 ps
     - at most 335 ps (release target), skew 80 ps
   * - tx_clk at SS
     - 164.7 to 170.2 ps
     - 163.7 to 174.5 ps
     - at most 350 ps, skew 80 ps
   * - Gray buses: worst bit, spread, buffer word
     - 203.7, 58.0, 1,072.9 ps
     - 193.4, 46.2, 1,036.7 ps
     - 600, 100, 1,250 ps
   * - workload power, static IR drop
     - 37.56 mW, 1.11% VDD, 1.04% VSS
     - 37.48 mW, 1.39% VDD, 1.97% VSS
     - 55 mW, 2.5%
   * - SLVT share of the final layout
     - 1.78%
     - 2.00%
     - at most 28%
   * - farthest cell from a spare group
     - 22.3 um
     - 22.2 um
     - 25 um
   * - cell area, synthesized cells
     - 9,932.7 um2, 49,336
     - 10,060.7 um2, 49,336
     -

Against release 1.6 (run 34), setup fell by 24.6 and 25.2 ps. The worst paths
are still fabric request inputs into the intake, under the fabric input
budget. The new RTL's worst own path in a trial layout, fab_cpl_ready into the
match unit's gathered-credit adder, is not among them. The transmit FIFO's
buffer word grew by about 240 and 280 ps, because the tx side now reads each
flit through the slot decode into its read register. Workload latency fell from
12.87 to 11.71 cycles and its worst over the sweep from 14.61 to 13.71, since
the completion port no longer idles a cycle after each completion.

Not run: ``signoff run --release`` on this build.
