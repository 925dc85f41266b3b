Run 34: release 1.6, closing run
================================

``make signoff`` in a fresh clone of commit 0c961e2, with the locked files
beside the clone and an empty build folder. It built link_tracker (289 s from
synthesis to GDS) and link_tracker_south (260 s from its copies to GDS) side
by side with 4 threads each, wrote both blocks' hand-off views, and ran the
sign-off command on both configurations beside every own check of both. It
took 50 minutes.

Verdicts
--------

::

   SIGNOFF PASS link_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS link_tracker_south: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both configurations passed goals 6 of 6 (setup at least 50 ps, power at most
55 mW and the limits file's bench figures and die), faults 4 of 4 (each planted
ID_LIMIT fault failed the bench's config run), mutants 30 of 30 and 19 of 20
(mutant 93, proved equivalent inside the core, the one survivor) and coverage
96.9% of lines and 94.1% of branches. Every own check passed on both blocks
(runs/34-own-checks-excerpt.txt): floorplan and spare plan on the placed and
final layouts with the self-test (22 of 22), read-backs of every view, the
clock tree report at SS, TT and FF in both modes with the 335 ps target and its
self-test, the clock routing rule check with its self-test (4 of 4), the Gray
bus report, scan shift of 32 chains, the four-state bench, the formal proofs
and the scan path proof with their self-tests, the abstract check with its
self-test, the view-name check (157 names shared, all the kit's) and the
replay store check. The sign-off lines are in runs/34-signoff-excerpt.txt.

The placed and final DEFs of both blocks are equal byte for byte to run 33's,
so the pictures of run 33 show these layouts. Their sha256 are committed under
releases/ (release_1.6_*_def.sha256), and CI holds each block's placed DEF to
its file.

.. list-table::
   :header-rows: 1

   * - Figure
     - link_tracker
     - link_tracker_south
     - Target
   * - worst setup slack, functional, SS
     - +120.9 ps (fab_req_header[31] into the intake)
     - +114.4 ps (fab_req_header[29] into the intake)
     - at least +50 ps
   * - worst hold slack, FF
     - +6.0 ps (functional), +8.4 ps (shift)
     - +6.4 ps (functional), +10.4 ps (shift)
     - above 0
   * - latest rx register at SS
     - 159.4 ps (rx3), margin 40.6 ps
     - 166.0 ps (rx3), margin 34.0 ps; skew at most 31.5 ps
     - margin at least 20 ps
   * - core_clk at SS, with the SRAM clock pins
     - 262.2 to 317.9 ps, skew 55.7 ps
     - 257.1 to 294.0 ps, skew 36.8 ps
     - at most 335 ps (release target), skew 80 ps
   * - tx_clk at SS
     - 166.7 to 176.7 ps, skew 10.0 ps
     - 181.6 to 190.4 ps, skew 8.8 ps
     - at most 350 ps, 80 ps
   * - Gray buses: worst bit, spread, buffer word
     - 156.3 ps, 28.9 ps, 831.1 ps
     - 158.2 ps, 22.2 ps, 752.6 ps
     - 600 ps, 100 ps, 1,250 ps
   * - workload power
     - 37.79 mW
     - 37.63 mW
     - at most 55 mW
   * - static IR drop, worst rail
     - 1.12% (VDD)
     - 1.98% (VSS, staging bank 3)
     - at most 2.5%
   * - latency, latest lane to completion header
     - 12.87 cycles, at most 14.61 over the skew and ppm sweep
     - the same
     - at most 15 cycles
   * - SLVT cells of the final layout
     - 1.6%
     - 2.2%
     - at most 28%
   * - farthest cell from a spare group
     - 22.4 um
     - 22.1 um
     - 25 um
   * - starting utilization
     - 53.1%
     - 53.1%
     - 53%, within 0.5 points

Both blocks' figures were written to runs/signoff.csv for the record check of
``signoff run --release``. The SLVT shares come from scripts/slvt_share.py on
run 33's final DEFs, which are equal to this run's.

``signoff run --release`` on the same clone and build, one output folder per
configuration and both side by side with 7 jobs each, then ended ``SIGNOFF
PASS link_tracker: 30 passed`` and ``SIGNOFF PASS link_tracker_south: 30
passed``, the record check comparing 24 of 24 figures in each, in 38 minutes
(runs/34-release-excerpt.txt).

``bash .ci/run`` on a clean clone of commit dff0d9d with an empty HOME, run
alone afterwards, passed 13 of 13 steps in 20.0 minutes: the function group
(the bench, coverage, mutants and faults of link_tracker, the faults on
link_tracker_south's copies, the replay store check and the formal proofs)
took 862 s, both placements with their placed DEF checks 68 s, both placed
equivalences 24 s, both early sign-off runs 219 s and both floorplan checks
with the documents check 30 s. Both placed DEFs equalled the hashes under
releases/.
