Run 28: release 1.4, closing run
================================

``make signoff`` in a fresh clone of commit 6b1a326, with the locked files
beside the clone and an empty build folder. It took 60.8 minutes: 347 s to
rebuild release 1.3 from synthesis to GDS, 140 s for the ECO (the synthesis of
the patched RTL, the mapping, the pin moves, two rounds of routing and the
GDS), then the hand-off views of both and the sign-off command on both
configurations beside the own checks. CI ran on another clone at the same
time.

::

   BASE DEF HASH PASS: build/layout/final.def has sha256 e0e83b1f...ddd91d as eco/release_1.3_final_def.sha256 expects
   SIGNOFF PASS link_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS link_tracker_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   DEF COMPARE PASS: 156 of 56857 nets differ, 156 of them in the fix list of 156; ... no clock net differs
   GDS LAYER COMPARE PASS: 46 layers compared, 12 differ (20/0, 21/0, 25/0, ... 70/0); only routing layers and pin-access vias on M1 differ
   LEF EQUAL: the release 1.4 abstract equals release 1.3's

The routing check of the ECO found three M2 line-end violations in the first
round, between the carry1 and generate32 nets where two abutting spares of c10
drive them, left spare_c10_AO332x1_0 aside, and found none in the second. The
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
   * - setup, functional SS (design; hold decision in the project's timing)
     - +93.4 ps; +76.0 ps
   * - hold at FF, shift and functional (design; the fix's cells)
     - +3.1 ps, +6.3 ps; +38.3 ps
   * - rx4 latest register at SS, margin
     - 171.3 ps, 28.7 ps
   * - core_clk and tx_clk at SS
     - 304.0 to 347.0 ps (skew 43.0), 171.3 to 177.7 ps (skew 6.4)
   * - workload power, IR drop
     - 37.71 mW, 1.12%
   * - spares used, pins moved, nets rerouted
     - 54, 18, 156
   * - bench at a binding limit (ID_LIMIT 8, IDs living 300 ns)
     - a read every 30.40 cycles against 30.04, at most 8 IDs in flight
   * - bench at no limit
     - a completion every 3.94 cycles at a 622.1 ns round trip

The bench's twelve runs stayed within the 40 s that the sign-off command
advises (no note), and the three planted faults each failed the config run.
The --record run wrote 22 figures for link_tracker_eco to runs/signoff.csv,
the first for that configuration.

Not checked in this run: the base configuration's own checks other than the
floorplan check, since its layout is release 1.3's, byte for byte, whose own
checks passed in run 25. The latest core_clk pin, an SRAM write clock, reads
8.2 ps later than in run 25's clock tree report; the cause was not traced.
