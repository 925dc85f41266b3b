Run 31: release 1.5, closing run
================================

``make signoff`` in a fresh clone of commit bf9c806, with the locked files
beside the clone and an empty build folder. It rebuilt release 1.3 from
synthesis to GDS (214 s), the release 1.4 ECO on it (123 s), and
link_tracker_south from its copies to GDS (186 s), wrote the hand-off views of
the ECO database and of the derivative, and then ran the sign-off command on
all three configurations (``-j 5 --record`` each) beside every own check. It
took 72 minutes.

Run 30 was the same command on commit 46a9fdc. It rebuilt both released
layouts and the derivative, but the machine's disk filled while its three
sign-off runs wrote their folders ("No space left on device"), and the
sign-off runs of link_tracker_south (thirteen checks) and link_tracker, the
replay store check and the ECO figures failed on that error. Old build folders were removed
and the run made again as run 31; commit bf9c806 differs from 46a9fdc only in
documents and the run table.

Verdicts
--------

::

   SIGNOFF PASS link_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS link_tracker_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS link_tracker_south: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The release DEF checks passed: release 1.3's final DEF has sha256 e0e83b1f...
(as run 25's) and the release 1.4 ECO's dc9f3145... (as run 28's). Every own
check passed (runs/31-own-checks-excerpt.txt): on the ECO database as in run
28, and on link_tracker_south the floorplan check on the placed and final
layouts with its self-test (20 of 20), the read-backs of its views, the clock
tree report at SS, TT and FF in both modes, the Gray bus report, the scan shift
simulation of 32 chains, the four-state simulation, the formal proofs and the
scan path proof with their self-tests, and the view-name check (165 names in
both blocks' views, all the kit's) with its self-test. The sign-off lines are
in runs/31-signoff-excerpt.txt.

link_tracker_south's databases of every stage are equal, byte for byte, to
run 29's, so the pictures of run 29 (runs/29-south-placed.png,
runs/29-south-routed.png) show this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - link_tracker, release 1.4
     - link_tracker_south
     - Target
   * - worst setup slack, functional, SS
     - +93.4 ps
     - +77.6 ps (fab_req_header[24] into the intake)
     - at least +50 ps
   * - worst hold slack, FF
     - +3.1 ps (shift), +6.3 ps (functional)
     - +4.5 ps (shift), +8.4 ps (functional)
     - above 0
   * - latest rx register at SS
     - 171.3 ps (rx4), margin 28.7 ps
     - 168.9 ps (rx4), margin 31.1 ps
     - margin at least 20 ps
   * - core_clk at SS, with the SRAM clock pins
     - 304.0 to 347.0 ps, skew 43.0 ps
     - 263.4 to 317.8 ps, skew 54.4 ps
     - at most 350 ps, 80 ps
   * - tx_clk at SS
     - 171.3 to 177.7 ps, skew 6.4 ps
     - 183.9 to 189.3 ps, skew 5.3 ps
     - at most 350 ps, 80 ps
   * - workload power
     - 37.71 mW
     - 37.54 mW
     - at most 55 mW
   * - static IR drop, worst rail
     - 1.12%
     - 1.98% (VSS, staging bank 3)
     - at most 2.5%
   * - die
     - 191.160 x 127.440 um, 24,361 um2
     - 127.440 x 191.160 um, 24,361 um2
     - at most 24,700 um2
   * - placed standard cells, spares and repairs included
     - 56,302
     - 56,812
     - 

The derivative's figures were written to runs/signoff.csv for the record
check of ``signoff run --release``; those of link_tracker and
link_tracker_eco came out as run 28 had written them.

``signoff run --release`` on the same clone and build, one output folder per
configuration, then ended ``SIGNOFF PASS link_tracker: 29 passed``,
``SIGNOFF PASS link_tracker_eco: 31 passed`` and ``SIGNOFF PASS
link_tracker_south: 30 passed``, the record check comparing 24 of 24 figures in
each (runs/31-release-excerpt.txt). ``bash .ci/run`` on a clean clone of
bf9c806 with an empty HOME, run alone afterwards, passed 13 of 13 steps in 17.2
minutes.
