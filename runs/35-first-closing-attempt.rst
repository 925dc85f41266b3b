Run 35: release 1.7, first make signoff
=======================================

``make signoff`` in a fresh clone of commit e81624e, the release 1.7 RTL with
its bench cases and planted faults, with the locked files beside the clone. It
built both blocks (link_tracker 498 s from synthesis to GDS, link_tracker_south
470 s from its copies) while other benches were built and run on the machine,
and it was stopped before its end once the three faults below were clear. It
decided three changes.

link_tracker's sign-off run was killed by the kernel's out-of-memory handler
after its crossings check had passed (8 of 8, with the new synchronizer
entries). At that moment the machine also ran a sign-off bench run with eleven
planted faults and a reviewer's bench builds beside the two sign-off runs and
the own checks. The closing run was therefore made with nothing else running.

link_tracker_south's clock routing rule check failed with 3 misses, all one
shape::

   neighbours closer than the rule: 3 (M5 3)
     M5 pipe_tx_clk (32.976 0.000) (33.000 0.072): pipe_tx_rst_n at 0.024 um, rule 0.048 um

The shape is the router's pin access (taper) of the tx clock port. The released
abstract puts pipe_tx_rst_n's pin on the next M5 track, and the RTL now also
takes pipe_tx_rst_n to a reset synchronizer in the core clock, so a wire of it
leaves its pin beside the clock's. The check already leaves taper within 1 um
of a clock net's own cells uncounted and lists it; it now does the same at the
net's own port pins (commit 10ae488). On run 35's final DEFs it then counts 0
misses on both blocks and lists 2,323 (south) and 1,936 (link_tracker)
neighbours of taper, and its self-test still fails 4 of 4 bad inputs.

link_tracker_south's gate-level simulation failed every one of its 24 runs with
one error at 625 ps::

   BENCH ERROR 625: link up with no LRST_ACK sent for an LRST_REQ after the last slot at -1.0 ns

The bench's new link-up check of the late LRST_ACK cases read fab_link_up
before the first reset, where the gate-level run starts every flop at a random
value. The check now starts after the first reset (commit 0139e3c), like the
bench's other port checks. With that bench, the sign-off command's gate-level
runs of link_tracker's synthesized netlist (``--only =gatesim``, stopped after
eight of the twelve runs) ended in BENCH PASS in all 32 starts that they had
made: config, core_reset_edge, lane3_reset, reset_alone, reset_sweep,
traffic with seeds 1 and 2, and workload, each from all ones and from three
random states.

Everything else that ran on link_tracker_south passed: lock, placement, size,
grid, structure, design, crossings, lvs, electrical, parasitics, corners, slack
(33 of 33), routing, macros, coverage, bench, power, equiv, ir, exceptions,
clocks, constrained, sdc, drc, rtl, mutants and goals, with every own check
but the clock routing rule check. Its core tree read 248.0 to 285.9 ps at SS
(SRAM pins 258.1 to 278.3 ps).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 35
     - Cause
     - Change
   * - link_tracker sign-off
     - killed at 197 s (out of memory)
     - other runs beside it
     - closing run alone
   * - south clock routing rule
     - 3 misses
     - taper at the tx clock port beside a neighbour pin's new wire
     - port pins count as pin access (10ae488)
   * - south gate-level simulation
     - 0 of 24
     - bench check active before the first reset
     - check starts after the first reset (0139e3c)
