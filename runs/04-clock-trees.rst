Run 04: clock trees
===================

``make cts`` on the placed design of run 03, 8 threads, with the slow (SS) and
fast (FF) libraries loaded together. The trees start at the clock muxes, the
SRAM clock pins are hung on the core tree after it is built, the clock wires
are estimated on M5, and the constraints are read again once the tree stands.
Setup and hold are then repaired at both corners with a hold margin of 10 ps.

The placer had left every clock mux where the scan_mode and scan_clk nets
pulled it. The core mux sat at (2.0, 55.4) um, about 165 um of wire from the
core_clk pin on the north edge, so ``cts.tcl`` moves each mux next to its clock
port before the tree is built. The first tree, built that way with LVT
buffers, still missed the insertion targets. Two causes were found in its
clock paths:

* The tree builder also buffered the two-pin net from each clock port to its
  mux, which put two buffers (about 35 ps at SS) in front of every tree. These
  nets are now left out of the tree.
* The SRAMs hung straight on a leaf net. Their clock pins load 25 fF each, so
  the header SRAMs were clocked at up to 433 ps. Each SRAM now has a buffer of
  its own on the nearest leaf net. Hung one level higher, they were clocked
  60 ps before the registers, because the leaves sit at different depths.

SLVT clock buffers and a slew aim of 60 ps at SS (the libraries would give
33 ps) took about one buffer level out of the rx trees. The largest slew at a
register clock pin is now 60 ps at SS.

Clock arrival at SS, early and late derates included. The first tree's figures
are the latest arrival at any clock sink. The present ones count register clock
pins alone, with clock gates and SRAMs left out (``report_register_latency`` in
``stage.tcl``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Target (ps)
     - First tree, latest (ps)
     - Now, earliest to latest (ps)
     - Now, spread (ps)
   * - core_clk
     - 350
     - 433 (at an SRAM)
     - 213.6 to 280.8
     - 67.2
   * - rx0_clk .. rx7_clk
     - 200
     - 188 to 246
     - 128.3 to 206.7
     - 30.6 to 37.1
   * - tx_clk
     - 350
     - 201
     - 119.0 to 146.1
     - 27.1

rx3_clk misses by 6.7 ps. Its registers were placed at x = 50 to 65 um,
y = 1 to 8 um, away from the lane's band on the west edge at y = 24 to 32 um,
so the tree starts with about 77 um of wire from the mux. The other lanes stay
in or near their bands. Keeping each lane's logic in its band, for example by
a placement region, is the fix that we expect to hold, and it was not tried
here. The figures above count the 5% derates on both sides; without them rx3
ends at about 197 ps.

After repair the worst setup slack is +6.5 ps and the worst hold slack +9.1 ps
(placement estimates, both corners). Hold repair inserted 8,319 buffers
(+4.6% of cell area), almost all on scan-in pins, where chain neighbours
share a clock. The hold repair took setup from +105.7 to +6.5 ps.

Not checked here: skew as sign-off measures it, clock slew at the typical
corner, and the scan shift mode, whose constraints the flow does not load.
