Run 16: first clean make signoff
================================

``make signoff`` in a fresh clone of commit 08459b4, with an empty build
folder, 8 threads for the layout and ``-j 8`` for the sign-off command. The
layout came out identical to run 15's (final.def equal line for line), as the
flow repeats exactly at a fixed thread count.

The sign-off command ended ``SIGNOFF PASS link_tracker: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, with
``--record`` writing its figures to runs/signoff.csv. The project's own checks:

.. code-block:: text

   gray_bus.rpt                 GRAY BUS REPORT PASS: 64 buses and flags (18 pointer buses), 9 word groups
   lef.log                      LEF READBACK FAIL: 548 misses in build/handoff/link_tracker.lef
   gds.log                      GDS READBACK PASS: build/handoff/link_tracker.gds
   liberty_ss.log               LIBERTY READBACK PASS: build/handoff/link_tracker_ss.lib at SS
   liberty_ff.log               LIBERTY READBACK PASS: build/handoff/link_tracker_ff.lib at FF
   sdc_func.log                 SDC READBACK PASS: build/handoff/link_tracker_func.sdc
   sdc_shift.log                SDC READBACK PASS: build/handoff/link_tracker_shift.sdc
   clock_tree_*                 CLOCK TREE REPORT PASS (SS, TT and FF, func and shift)
   scan_shift.log               SCAN SHIFT PASS: 32 chains

Both self-tests (read-backs and Gray bus report) passed, and so did the
four-state simulation. The LEF read-back failed because the committed *PIPE
pin order* had been generated from an earlier placement: 548 of the 566 PHY
pin heights differed from the abstract by up to 1.1 um, with order and layers
in agreement. Reading the abstract also showed an obstruction on M9 over the
whole outline, where the block's only shapes are its supply pins.

Fixes for run 17: the pin order generated from this run's placed layout
(which passes the LEF read-back of this run's abstract), the M9 obstruction
taken out of the abstract, and a read-back rule, with its self-test case, that
fails an obstruction on M9 (it failed on this run's abstract).
