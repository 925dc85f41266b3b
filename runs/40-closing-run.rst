Run 40: release 1.8, closing run
================================

``make signoff`` in a fresh clone of commit c61ab37, with the locked files
beside the clone and an empty build folder. Nothing else ran on the machine
but the layout pictures' scripts, for about a minute. It built link_tracker
(426 s from synthesis to GDS) and link_tracker_south (370 s from its copies to
GDS) side by side with 4 threads each, wrote both blocks' hand-off views, and
ran the sign-off command on both configurations, 3 jobs each, beside every own
check of both. It took 131 minutes.

Verdicts
--------

::

   SIGNOFF PASS link_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS link_tracker_south: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both configurations passed goals 6 of 6, faults 12 of 12 (the four ID_LIMIT
faults, the seven of release 1.7 and lrst_round_core_tx_reset, each failing
its run), gatesim, mutants 30 of 30 and 19 of 20 (row 94, the packer's tail
flush, proved equivalent inside the core, the one survivor) and coverage 97.7%
of lines and 95.0% of branches. Every own check passed on both blocks
(runs/40-own-checks-excerpt.txt), the four-state run with link_round drawn at
random among them; the view-name check found 171 names shared, all the kit's.
The sign-off lines are in runs/40-signoff-excerpt.txt. The bench's twelve runs
took 63 s and 59 s in the two configurations, over the 40 s that the sign-off
command advises.

Both blocks' placed DEFs are equal byte for byte to those of runs 38 and 39,
and the final DEFs to those of a trial layout of the same commit. Their sha256
are committed under releases/ (release_1.8_*_def.sha256). The pictures
runs/40-placed.png, runs/40-routed.png and their south counterparts were drawn
from the trial layout's DEFs, which are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - link_tracker
     - link_tracker_south
     - Target
   * - worst setup slack, functional, SS
     - +68.9 ps (fab_req_header[39] into the intake's hash register)
     - +81.6 ps (fab_cpl_ready into header store bank 0)
     - at least +50 ps
   * - worst hold slack, FF
     - +6.2 ps (functional), +9.1 ps (shift)
     - +9.2 ps (functional), +7.9 ps (shift)
     - above 0
   * - latest rx register at SS
     - 158.9 ps (rx2), margin 41.1 ps
     - 164.7 ps (rx3), margin 35.3 ps
     - margin at least 20 ps
   * - core_clk at SS, with the SRAM clock pins
     - 264.2 to 315.8 ps, skew 51.6 ps
     - 245.4 to 286.1 ps, skew 40.7 ps
     - at most 335 ps (release target), skew 80 ps
   * - tx_clk at SS
     - 167.7 to 173.3 ps
     - 170.1 to 175.7 ps
     - at most 350 ps, skew 80 ps
   * - Gray buses: worst bit, spread, buffer word
     - 227.4, 34.8, 1,090.0 ps
     - 168.0, 41.2, 1,055.0 ps
     - 600, 100, 1,250 ps
   * - workload power, static IR drop
     - 37.71 mW, 1.11% VDD, 1.04% VSS
     - 37.40 mW, 1.39% VDD, 1.97% VSS
     - 55 mW, 2.5%
   * - SLVT share of the final layout
     - 1.80%
     - 2.25%
     - at most 28%
   * - farthest cell from a spare group
     - 22.3 um (20.6 um in the channels and strips)
     - 22.2 um (21.2 um in the channels and strips)
     - 25 um
   * - starting utilization
     - 53.3%
     - 53.3%
     - 53%, within 0.5 points
   * - cell area, synthesized cells
     - 9,939.8 um2, 49,097
     - 10,015.4 um2, 49,097
     -

Against release 1.7 (run 37), setup fell by 27.4 ps in link_tracker and 7.6 ps
in link_tracker_south. The worst paths are fabric port inputs, as before. The
RTL changed only in the round bit's registers, yet synthesis gave 239 fewer
cells (49,097 against 49,336); the cause of the smaller margin was not traced. link_tracker's worst Gray bit is now the round
bit lrst_round_q (227.4 ps, a single-bit crossing), against 203.7 ps in
release 1.7. The routing stage's last design repair and the ECO round now see
the slew on scan_mode's nets (run 39); the final DEFs of both blocks differ
from run 39's, the placed ones do not.

Not run: ``signoff run --release`` on this build.
