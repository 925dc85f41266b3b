Run 02: first placement of the full design
==========================================

``make synth place`` at commit 6e2e635 (ENTRIES = 124), 8 threads. This is the
first placed floorplan of the real netlist.

.. image:: 02-first-placement.png

The outline comes from the synthesized netlist's area (12,513 um2 with the
macros) at 53.1% starting utilization: die 190.78 x 127.17 um, core
188.62 x 125.01 um in 463 rows. The replay SRAMs stand east of the west column
against the north edge, the header SRAMs on the north edge further east and the
four staging SRAMs on the south edge. All 15,720 flops were swapped for scan
flops and stitched into 32 chains of 491 to 492 flops with 9 lockup latches.
After scan, taps and repair the utilization is 60%.

Placed timing at SS, ideal clocks, 5% OCV and the specification's uncertainties:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup slack (ps)
   * - core_clk
     - +105.7
   * - rx0_clk .. rx7_clk
     - +809 or better
   * - Gray pointer bounds (600 ps)
     - +398 or better

The worst core path runs from the intake's header entry into the replay unit's
state. The target at placement (core no worse than -62 ps, rx and tx no
worse than -100 ps) is met, so no RTL change followed.

Two things were seen and not yet mended: the scan swap uses RVT scan flops and
``INVxp33`` cells, where the design's base flavor is LVT and the platform bars
the ``xp`` cells. Hold, clock trees and parasitics were not part of this run.
