Run 10: SRAM taps, lane bands and delay cells at the chain heads
================================================================

Four changes on the flow of run 09, ``make gds`` from the floorplan with 8
threads into ``build/layout_s2``, on the working tree after commit cee8c2e
(the flow's changes were committed later with run 13):

* The clock-tree stage moves each SRAM's clock buffer to the tree net, within
  40 um, whose arrival plus the buffer's own delay lands the SRAM nearest the
  registers' mean at SS, and puts delay buffers in front of any that is still
  early.
* Each lane's receiver is fenced into a band beside its own pins on the west
  edge (29 rows by 36 um), and cells that later steps add inside a band join
  it before each legalization.
* A delay cell (``HB4xp67``) stands at the head of every scan chain, beside
  its first flop, and the ECO stage no longer swaps the scan inputs' port
  buffers for weak hold buffers.
* The ECO round aims 10% inside the slew limit.

Results
-------

Global route ended with no edge over its tracks (231 edges in the 25%
reserve), detailed routing with no violation, and the ECO round needed one
slew repair. ``signoff run --only slack,electrical`` on the result
(build/signoff/r10):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   13 of 15 items passed
         fail pending/slew/func/SS: nothing fails under the pending row ...: remove the row
         fail pending/slew/shift/SS: nothing fails under the pending row ...: remove the row
   figures: period_ns=1.25 setup_slack_ns=0.018787 hold_slack_ns=0.00673

The ten slew pins of run 09 are gone; electrical failed only on the two
pending rows that no longer apply. The project's clock tree report at SS,
func (build/reports_r10):

.. list-table::
   :header-rows: 1

   * - Clock
     - Run 09 earliest to latest (ps)
     - Run 10 earliest to latest (ps)
     - Limit (insertion, skew)
   * - core_clk
     - 207.4 to 340.4, skew 132.9
     - 277.1 to 320.0, skew 42.9
     - 350, 80
   * - rx0_clk
     - 179.3 to 192.8
     - 206.6 to 223.7
     - 200, 80
   * - rx2_clk
     - 189.1 to 205.9
     - 171.9 to 181.6
     - 200, 80

The SRAM taps closed core skew: the SRAM pins now land at 277 to 320 ps
against registers at 287 to 313 ps. rx2 came inside its band, but rx0 grew a
tree of 62 buffers and seven levels where the other lanes have 17 to 64
buffers, and its earliest sink was ``scan_lockup_0_355``, a lockup latch on
rx0's clock that the stitching step had placed beside the next domain's flop,
far from the band. The Gray bus report passed (18 pointer buses, worst bit
121 ps).
