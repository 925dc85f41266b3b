Run 21: the closing make signoff of release 1.1
===============================================

``make signoff`` in a fresh clone of commit 0b26b51, with the locked files
beside the clone and an empty build folder: synthesis, the layout with 8
threads, the hand-off views, the sign-off command (``-j 8 --record``) and the
project's own checks. It took 38 minutes. The layout is identical to run 20's
(final DEF equal byte for byte); commit 0b26b51 changed only a comment of the
functional constraints and the scan path proof. The pictures are
21-placed.png and 21-routed.png; 21-signoff-excerpt.txt,
21-own-checks-excerpt.txt and 21-release-excerpt.txt hold the reports' lines.

Verdict
-------

The sign-off command ended ``SIGNOFF PASS link_tracker: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, with the lock
check comparing 3 of 3 items. Every own check passed: the Gray bus report and
its self-test, the clock tree report at SS, TT and FF in both modes, the scan
shift simulation of all 32 chains, the four-state simulation, the read-backs of
the LEF, GDS, both Liberty models and both SDC files with their self-test, the
formal proofs for mutant 93 with their self-test, and the scan path proof with
its self-test (now with the lockup latch loads: 50 latches, 50 scan inputs).
``signoff run --release --out build/signoff/release`` on the same clone and
build ended ``SIGNOFF PASS link_tracker: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, with the record check comparing 24 of 24
figures that this run had written to runs/signoff.csv.

The exceptions check still lists the three false paths that may lie inside
one clock as in need of the project's proof; each names ``make scan-proof``
beside it, and that proof passed in this run.

Figures against release 1.0
---------------------------

Release 1.0's figures are run 17's (runs/release-1.0-figures.json), this run's
are in runs/release-1.1-figures.json, and runs/21-release-figures.rst has every
table that tools/release_figures.py made from this run's build.

.. list-table:: Power, workload run at TT, functional mode (sign-off power check)
   :header-rows: 1

   * - Group
     - Release 1.0 (mW)
     - Release 1.1 (mW)
     - Change
   * - macros, from the SRAM views
     - 31.29
     - 6.04
     - -25.25
   * - macros, fixed per macro (limits)
     - 20.00
     - 20.00
     - 0
   * - sequential
     - 6.70
     - 5.24
     - -1.46
   * - clock
     - 3.96
     - 3.48
     - -0.49
   * - combinational
     - 3.32
     - 2.78
     - -0.53
   * - leakage (inside the groups above)
     - 1.15
     - 1.14
     - -0.01
   * - total
     - 65.26
     - 37.53
     - -27.73

.. list-table:: Standard-cell area by origin (fillers, taps and decaps left out)
   :header-rows: 1

   * - Origin
     - Release 1.0 (um2)
     - Release 1.1 (um2)
     - Change
   * - synthesized logic and scan flops
     - 9,103.2
     - 8,882.1
     - -221.1
   * - hold cells
     - 898.2
     - 194.2
     - -704.0
   * - timing repair
     - 389.3
     - 235.1
     - -154.2
   * - port buffers
     - 99.7
     - 98.6
     - -1.1
   * - clock tree buffers
     - 106.4
     - 77.4
     - -28.9
   * - SRAM clock taps and delay buffers
     - 3.2
     - 1.5
     - -1.7
   * - scan chain cells
     - 5.3
     - 14.3
     - +9.0
   * - scan clock delay buffers
     - 11.4
     - 0.9
     - -10.4
   * - clock gates
     - 169.0
     - 244.8
     - +75.8
   * - tie cells
     - 18.2
     - 18.8
     - +0.6
   * - total (sign-off cell_area_um2)
     - 10,803.8
     - 9,767.7
     - -1,036.0 (-9.6%)

.. list-table:: Hold cells
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - shift mode only
     - 7,497
     - 77
   * - functional mode only
     - 5,182
     - 2,349
   * - both modes
     - 18
     - 0
   * - total in the layout
     - 12,697
     - 2,426
   * - hold repair passes, as the layout logs count them
     - clock tree stage 351 and 9,751; routing stage 118, 47, 653 and 1,805;
       no ECO pass
     - clock tree stage 135 (setup repair) and 1,467 (hold repair); routing
       stage 35, 2, 231 and 296; ECO 260
   * - by the flow's pass lists
     - not recorded
     - clock tree hold 1,467 (shift 60), setup repair after the tree 135,
       global route hold 296 (shift 8), setup repair at global route 268
       (shift 1), ECO 260 (shift 8)

Release 1.0 did not list hold cells by pass; its column counts the logs'
'Inserted N hold buffers' lines. At the routing stage, 35, 2 and 231 (268) come
from setup repair, which mends hold on the way, and 296 from hold repair. The ECO pass is the one that reads the port budgets again on the
extracted wires (run 19, trial I, and commit e9f64f7): it found 632 endpoints
inside its 10 ps margin, worst -17.5 ps at a request intake data register fed
from a fab_req_data port, and ended at +10.1 ps; tools/release_figures.py
counts 252 of its 260 cells as functional-mode and 8 as shift-mode hold cells.

.. list-table:: Clock trees at SS, functional mode (own clock tree report)
   :header-rows: 1

   * - Clock
     - Release 1.0 (ps)
     - Release 1.1 (ps)
   * - core_clk, with the SRAM clock pins
     - 265.2 to 315.3, skew 50.2
     - 275.7 to 317.6, skew 41.9
   * - rx0 to rx7, latest register
     - 167.7 to 193.1 (rx7 latest)
     - 143.7 (rx7) to 172.0 (rx4)
   * - rx skew, worst lane
     - 17.3
     - 12.1 (rx2)
   * - tx_clk
     - 149.1 to 160.6, skew 11.5
     - 183.9 to 191.7, skew 7.8

The smallest margin to the 200 ps rx limit is 28.0 ps (rx4), against 6.9 ps
(rx7) in release 1.0: the lane entry gates now drive their 36 flops without a
buffer tree of their own. tx_clk's latest register is 31.1 ps later than in
release 1.0, since the shift trees were aimed 40 ps late against the core
(trial G), and stays 158 ps inside its 350 ps limit.

Flops behind a clock gate: 12,951 of 15,734 (82.3%), against 10,911 (69.3%);
core_clk from 8,607 to 10,391 and tx_clk from 0 to 256.

Other figures
-------------

Setup +62.4 ps (functional, SS, fab_cpl_ready to the match unit), hold +7.8 ps
(functional, FF, flit decoder to a staging SRAM's write data pin); shift-mode
hold at least +8.6 ps (FF, fab_req_data[129] to a request intake data
register). Static IR drop 1.14% on VDD and 1.00% on VSS, against 2.24% and
2.32%. Die 189.972 x 126.630 um (24,056 um2). Gray pointer bits at most
189.3 ps, spread at most 75.0 ps; buffer words at most 807.5 ps. Coverage
97.1% of lines and 94.2% of branches. Mutants 30 of 30 and 18 of 20 control
caught; survivors 93 (proved equivalent inside the core) and 109 (listed in
the README).

Continuous integration
----------------------

``bash .ci/run`` on a clean clone of commit 0b26b51 with an empty HOME passed
five of its six steps in 18.6 minutes and failed the floorplan check, which
still read the chain count from the scan stitch script, where the release 1.1
refactor no longer keeps it. Commit 1ceb331 reads it from the scan helpers;
that script is not read by ``make signoff``. The README gives the CI run on
the fixed commit.
