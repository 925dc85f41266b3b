Run 22: the release 1.2 ECO and its closing make signoff
========================================================

``make signoff`` in a fresh clone of commit 17be5bd, with the locked files
beside the clone and an empty build folder. It rebuilt release 1.1 from
synthesis to GDS with 8 threads, checked that the final DEF is release 1.1's
byte for byte, made the release 1.2 ECO on that routed database, wrote the
hand-off views of the ECO database, and then ran the sign-off command on both
configurations (``-j 6 --record`` each) beside the ECO's own checks, the LEF
comparison and the replay store check. It took 49 minutes. 22-eco-map.png
shows where the ECO put its cells, and 22-signoff-excerpt.txt,
22-own-checks-excerpt.txt and 22-release-excerpt.txt hold the reports' lines.
22-eco-figures.rst and release-1.2-figures.json were written by
eco/eco_figures.py in this run (``make eco-figures``).

Verdict
-------

Both configurations signed off::

   SIGNOFF PASS link_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS link_tracker_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check of release 1.2 passed 7 of 7 items against the release 1.1
DEF (ports, pins, pin order, outline, placement, clock tree), with the 75 cells
that signoff/link_tracker_eco.toml lists under except, and its goals check
passed 9 of 9. Every own check on the ECO database passed: the Gray bus report,
the clock tree report at SS, TT and FF in both modes, the scan shift simulation
of all 32 chains, the four-state simulation, the read-backs of the LEF, GDS,
both Liberty models and both SDC files with their self-test, the formal proofs
for mutant 93 with their self-test, the scan path proof with its self-test, and
the patch's own self-test. The ECO's LEF equals release 1.1's, and the replay
store check passed in all twelve bench runs.

``signoff run --release`` then ran on the same clone and build for each
configuration, with its own output folder, and ended ``SIGNOFF PASS
link_tracker: 29 passed`` and ``SIGNOFF PASS link_tracker_eco: 30 passed``,
the record check comparing 24 of 24 figures in each. ``bash .ci/run`` with an
empty HOME passed all eight steps on a clean clone of commit b17dc29 in 25.3
minutes beside the two release runs, and on one of commit c9957f8 in 22.6
minutes alone.

The ECO
-------

The patch changes the next state of the 14 credit counter flops of the match
unit (pending_q and remote_credit_q) and nothing else. eco/cone_transplant.py
found them by random simulation of the rebuilt and the patched netlist, built
their new cones from 109 cells and nets that the layout already had, and left
41 cells of the old cones without loads, which were removed. The new cells went
into free sites beside their logic (at most 6.1 um away) with every start cell
locked, and 222 nets were routed again with no router violation.

On the extracted wires the new logic missed setup by 110.7 ps, on the path from
fab_cpl_ready through the freed-slot count and the gathered-credit adders into
pending_q[6]. The repair resized cells on that path and inserted 21 buffers and
one hold cell, which took the flow's worst setup slack to +54.6 ps. Its own
sizing moved 15 resized start cells and 19 neighbours of theirs by 0.054 to
3.132 um, and the final legalization then held every start cell of unchanged
size in place.

.. list-table:: The ECO, as the frozen check counts it
   :header-rows: 1

   * - Figure
     - Run 22
     - Goal
   * - cells added (patch 109, repair 22)
     - 131
     - at most 300
   * - cells removed
     - 41
     -
   * - start cells resized
     - 141
     -
   * - start cells moved
     - 34
     - at most 50
   * - nets rerouted
     - 739 of 56,790 (1.3%)
     - at most 1,135 (2%)
   * - run time, synthesis of the patch to GDS
     - 184 s
     -
   * - run time of the release 1.1 rebuild, synthesis to GDS
     - 283 s
     -

Both run times are wall clock on 8 threads, on a machine that ran nothing else
at the time. The ECO's time includes the synthesis of the patched RTL.

.. list-table:: Worst paths through the new logic, flow's extraction after the repair
   :header-rows: 1

   * - Path
     - Corner
     - Slack
   * - fab_cpl_ready to pending_q[6], setup
     - slow
     - +54.6 ps
   * - fab_cpl_ready to pending_q[1], setup
     - slow
     - +66.2 ps
   * - data_credits[6] to pending_q[0], hold
     - fast
     - +38.7 ps
   * - data_credits[1] to pending_q[1], hold
     - fast
     - +49.2 ps

Figures against release 1.1
---------------------------

Release 1.1's figures are this run's base configuration, which equal run 21's
(the final DEF is the same). 22-eco-figures.rst has the full table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, worst over modes and corners
     - +62.4 ps
     - +64.8 ps (functional, SS)
   * - hold slack, worst
     - +7.8 ps (functional, FF)
     - +7.7 ps (functional, FF)
   * - workload power
     - 37.53 mW
     - 37.55 mW
   * - combinational power
     - 2.78 mW
     - 2.79 mW
   * - standard-cell area
     - 9,767.7 um2
     - 9,775.7 um2
   * - placed standard cells
     - 55,364
     - 55,454
   * - wire length
     - 565,853 um
     - 567,743 um
   * - static IR drop, worst rail
     - 1.14%
     - 1.14%
   * - core_clk at SS, with the SRAM clock pins (own report)
     - 275.7 to 317.6 ps
     - 275.7 to 317.6 ps
   * - latest rx register at SS, margin to 200 ps (own report)
     - 172.0 ps (rx4), 28.0 ps
     - 172.0 ps (rx4), 28.0 ps
   * - Gray pointer bits, worst and spread (own report)
     - 189.3 ps, 75.0 ps
     - 189.3 ps, 75.0 ps
   * - Liberty read-back at SS, setup and hold
     - +80.1 ps, +84.0 ps (run 21)
     - +76.7 ps, +84.0 ps
   * - mutants caught (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - line and branch coverage
     - 97.13%, 94.17%
     - 97.13%, 94.24%
   * - request and completion intervals
     - 3.78 and 3.94 cycles
     - 3.78 and 3.94 cycles

No clock buffer or clock sink changed, so the clock trees and the rx margins
are those of release 1.1 to the tenth of a picosecond.

What went wrong on the way
--------------------------

An earlier ``make signoff``, of commit 5b4da28 with the figures script not
yet committed, failed the frozen check with 43 moved cells that were not
listed. Two builds of the same patch had given different patches: the transplant took the first of
several nets with one signature in the order of a Python set, which changes
from run to run, and so picked different but equal nets with different
arrival times (setup before repair -119.2, -113.9 and, in the run whose
exceptions were listed, -30.9 ps). Commit 23c4d8e takes the net fewest gates
deep and then by name; two builds then gave the same patch and DEF byte for
byte, and the except list was written from that build.

A clean run of commit a248598 was stopped 12 minutes in. Its own-check
targets had called the base flow again, whose ECO stage wrote the release 1.1
final database and GDS anew, and the release 1.2 ECO then ran a second time
while both sign-off runs were reading those files. Commit 17be5bd keeps the
checks from rebuilding either layout, and in this run each layout step ran
once.

Not checked
-----------

- Capture mode (scan_mode high, scan_en low) is neither timed nor simulated.
- The bench's twelve runs took 44 s in the sign-off run of release 1.2, over
  the 40 s that the sign-off command advises for gate-level runs and mutants.
- The transplant judges equal nets by logic depth, not by their timing, so the
  repair had 110.7 ps to make up. The sign-off figures above are after it.
