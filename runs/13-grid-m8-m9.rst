Run 13: M8 at 10.8 um, wide M9, lockup latches beside their launching flop
==========================================================================

Run 13 (``build/layout_s5``, ``make gds`` from the floorplan with 8 threads)
took the last grid of run 11's table: M7 stays at 21.6 um for each net, M8
runs at 10.8 um for each net and M9 is 3.2 um wide. The readers went back
outside the bands, and the stitching step now puts each lockup latch beside
the flop that launches into it, whose clock it takes, instead of beside the
next domain's flop.

Global route ended with no edge over its tracks and 172 edges in the 25%
reserve (run 10: 231), detailed routing with no violation, and the flow read
setup +32.0 ps and hold +8.3 ps after the ECO round (cell area 15,370 um2).

The flow's own latency table at SS still put rx0_clk at 177 to 230 ps. The
tree was not at fault: rx0's clock mux stood at (1.7, 55.9) um, in lane 7's
band. The first placement had left the mux overlapping that band, the
placement stage had then taken every cell inside a band into that band's
group, and the clock-tree stage's move of the mux to its pin was undone by
legalization, which keeps a group's cells in its own region. Each band had
taken 250 to 400 such cells of other logic as well.

The fix, run 14: only cells that the flow adds (buffers, inverters, delay
cells, clock muxes and lockup latches) join a band, other logic that overlaps
a band is moved out by legalization, and the clock-tree stage takes each
clock root out of any group before it moves it to its pin.
