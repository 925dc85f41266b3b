Run 17: the closing make signoff
================================

``make signoff`` in a fresh clone of commit 9b49ff2, with an empty build
folder: synthesis, the layout with 8 threads, the hand-off views, then the
sign-off command (``-j 8 --record``) with the project's own checks beside it.
It took 36 minutes from start to end. The layout is identical to those of runs
15 and 16 (final.def equal line for line), so the figures of run 15's record
on hold, cell area and clock trees hold for this run too. The pictures are
17-placed.png and 17-routed.png, and 17-signoff-excerpt.txt and
17-own-checks-excerpt.txt hold the reports' main lines.

The sign-off command ended ``SIGNOFF PASS link_tracker: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. Every own check
passed: the Gray bus report and its self-test, the clock tree report at SS, TT
and FF in both modes, the scan shift simulation of all 32 chains, the
four-state simulation, and the read-backs of the LEF, GDS, both Liberty models
and both SDC files, with their self-test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 17
   * - setup, hold (worst over modes and corners)
     - +126.0 ps, +2.1 ps
     - +50.6 ps, +7.5 ps
   * - static IR drop, VDD and VSS
     - 3.92%, 4.02%
     - 2.24%, 2.32%
   * - slew pins over the limit
     - 10
     - 0
   * - core_clk sinks at SS, skew
     - 207.4 to 340.4 ps, 132.9 ps
     - 265.2 to 315.3 ps, 50.2 ps
   * - latest rx register at SS
     - 205.9 ps (rx2)
     - 193.1 ps (rx7)
   * - Gray pointer bits, worst bit and spread
     - 121 ps, 26 ps
     - 157.4 ps, 34.1 ps
   * - power
     - 65.0 mW
     - 65.3 mW
   * - cell area (standard cells)
     - 10,836 um2
     - 10,804 um2
   * - mutants caught
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches
     - 96.9%, 94.1%
     - 97.2%, 94.4%

Setup slack fell from +126 to +51 ps, with the wider spread of the lanes'
logic in their bands and the denser M8 and M9 grid; the Gray pointer bits grew
by 36 ps for the same reason and stay far inside their 600 ps limit.

After the run, ``signoff run --release`` was run on the same clone and build
(build/signoff/release); its result is in the release note.
