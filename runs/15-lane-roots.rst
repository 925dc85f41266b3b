Run 15: clock roots taken out of other lanes' bands
===================================================

Run 15 (``build/layout_s7``) kept run 13's database up to placement and ran
the clock-tree stage on from there with 8 threads, with its one fix: each clock
root leaves any band's group before it moves to its pin. Global route ended
with no edge over its tracks (183 edges in the reserve), detailed routing with
no violation, and the ECO round found nothing to mend.

Checks on the result: ``signoff run --only slack,electrical,ir``
(build/signoff/r15), then every check of the sign-off command in a clean clone
of commit 5b2e9a9 reading this layout, and the project's clock tree and Gray
bus reports on its hand-off views (build/reports_r15).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   figures: ir_drop_pct=2.318 (VSS; VDD 2.24%) setup_slack_ns=0.050608 hold_slack_ns=0.007519
   FAIL  crossings    5 of 7 items passed
         fail unlisted/func: ... u_transmit_framer.data_q[33] (tx_clk) to scan_out[5] (core_clk)
   CLOCK TREE REPORT PASS: SS func
   GRAY BUS REPORT PASS: 64 buses and flags (18 pointer buses), 9 word groups

The crossings miss came from the scan-out entry, which named the last flop of
run 09's chains. Chain 5 now ends in the transmit framer, so the entry names
every transmit-side register (``u_transmit_*``); with it, ``--only crossings``
passed on the same layout.

.. list-table:: Clock trees at SS, func (ps)
   :header-rows: 1

   * - Clock
     - Run 09
     - Run 15
     - Limit
   * - core_clk
     - 207.4 to 340.4, skew 132.9
     - 265.2 to 315.3, skew 50.2
     - 350, 80
   * - rx0_clk to rx7_clk, latest
     - 153.1 to 205.9
     - 167.7 to 193.1
     - 200
   * - rx skew, worst
     - 16.8
     - 17.3
     - 80
   * - tx_clk
     - 148.1 to 160.7
     - 149.1 to 160.6
     - 350, 80

rx7 is the latest lane, 6.9 ps inside its limit. Its clock path at SS runs
through the port buffer (19.8 ps), the lane's SLVT clock mux, which drives
nine loads with a 63 ps edge (49.4 ps), and a BUFx12 (32.0 ps) before it
reaches the clock gates at about 130 ps. A strong buffer behind each mux was
tried from the clock-tree stage on (build/layout_s8, with 6 threads), but its
global route left one edge over its tracks and it was not routed; the flow
stays as in run 15.

Hold and the repairs
--------------------

Hold is worst in the shift mode at FF, +7.5 ps, on a chain hop between two
flops of lane 0's buffer (``g_entry[1].buffer_q[30]`` to
``g_entry[6].buffer_q[30]``). In the functional mode it is +8.1 ps at FF, from
the match unit's slot register into a staging SRAM's input. Standard-cell area
by origin in the final database (the SRAMs add 4,660 um2):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - synthesized logic, scan flops and their resizing
     - 50,328
     - 9,272
   * - hold buffers (clock-tree and route stages)
     - 12,697
     - 898
   * - timing repair buffers and rebuilt logic
     - 4,245
     - 387
   * - port buffers
     - 1,293
     - 96
   * - clock tree leaf buffers
     - 640
     - 98
   * - scan clock delay buffers
     - 156
     - 11

Cell area, SRAMs included, grew from 12,422 um2 after synthesis to 14,335
after placement (scan flops, port buffers, design repair), 15,264 after the
clock trees and their repair, and 15,443 after routing; the ECO round added
none. Nearly all hold buffers come from the clock-tree stage's repair in the
shift mode (9,751 in one pass), where every register takes scan_clk through
the mux and tree of its own domain.
