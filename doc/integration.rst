Integration notes for link_tracker
==================================

link_tracker is a hard block of about 195 x 130 um in ASAP7, signed off flat at
800 MHz on the slow corner. The chip uses two instances, one for each x8 half
of the bifurcated x16 host link. The two instances share core_clk and the
fabric's clocking, and each has its own PHY clocks, resets and scan ports.
Nothing connects the two instances inside the blocks.

The west edge faces the PHY and the east edge faces the fabric. The block
routes signals on M1 to M7 and leaves M8 and M9 to the power grid, so chip
signals must not be routed over it on M1 to M7.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Source
     - Frequency
     - Root inside the block
     - Tree limits (insertion, skew)
   * - core_clk
     - chip PLL
     - 800 MHz
     - u_core_clk_mux, beside the pin on the north edge
     - 350 ps, 80 ps
   * - pipe_rx0_clk to pipe_rx7_clk
     - PHY, recovered per lane
     - 500 MHz +/- 300 ppm
     - g_lane[n].u_rx_clk_mux, in lane n's band on the west edge
     - 200 ps, 80 ps
   * - pipe_tx_clk
     - PHY transmit PLL
     - 500 MHz
     - u_tx_clk_mux, in the tx pin group on the west edge
     - 350 ps, 80 ps
   * - scan_clk
     - test pin
     - 100 MHz
     - every mux above, selected by scan_mode
     -

Every functional clock pin drives exactly one mux, which is the root of the
block's own tree for that clock, and scan_clk reaches all ten muxes. The
hand-off timing models carry the insertion delay of each tree, so the chip's
tree can balance core_clk against the fabric's registers. The rx lane clocks
and pipe_tx_clk are asynchronous to core_clk, and the block needs no phase
relation between any two of them.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget at the block's pins
   * - pipe_rx<n>_data, _data_valid, _start_block, _sync_header
     - pipe_rx<n>_clk at the pin
     - data valid from 250 ps to 1,000 ps after the lane clock edge
   * - pipe_tx_data, _data_valid, _start_block, _sync_header
     - pipe_tx_clk at the pin
     - 800 ps of the cycle are left to the PHY
   * - fab_req_*, fab_cpl_*, fab_link_up
     - core_clk at the mean arrival at the block's registers
     - inputs arrive within 560 ps, outputs leave 625 ps for the fabric
   * - every port, shift mode
     - scan_clk
     - 5 ns in and 5 ns out

The budgets assume that every input is driven by a BUFx2_ASAP7_75t_L or
stronger and that every output sees at most 4 fF, so the fabric and the PHY
should meet the pins with a register or buffer placed close to them. The fabric
channels follow the valid/ready rules of *Interface of link_tracker*, section
Fabric request channel. fab_req_ready, fab_link_up and the fab_cpl outputs come
straight from registers in the block.

Resets and their order
----------------------

Each clock domain has its own active-low reset pin: core_rst_n,
pipe_rx<n>_rst_n and pipe_tx_rst_n. The pins may change at any time, since both
edges are synchronized inside the block. A reset must stay low for at least 16
cycles of its own domain's clock, while that clock runs, and the other clocks
of the block must run too. A lane or tx reset is thus at least 32 ns and a core
reset at least 20 ns.

At power-up we suggest this order:

#. Hold every reset pin of the block low.
#. Start core_clk and pipe_tx_clk, and wait for the PHY to recover every
   lane clock.
#. Keep each reset low for at least 16 cycles of its clock after that clock
   is stable.
#. Release the resets in any order.

The block then brings the link up by itself. Until it is up, fab_link_up and
fab_req_ready are low and no request is taken.

A reset of one domain alone may come at any time, in traffic. It takes the link
down, and every request that was outstanding ends with one completion of status
3, except after a core reset, which drops them. A PHY that loses a lane's clock
should hold that lane's reset low until the clock is back, because the block's
reset handshake for the lane needs the lane clock to run. The link stays down
during that time.

Link bring-up
-------------

After its resets end, the block goes through these steps without any help from
the chip:

#. It ends every outstanding request with a status-3 completion on fab_cpl,
   so fab_cpl_ready must be high for it to finish.
#. It sends LRST_REQ blocks and ignores everything it receives until LRST_ACK
   has arrived on all eight lanes.
#. It sends a SKP ordered set and then data blocks, and aligns its receive
   lanes on the remote's first data block after a SKP ordered set.
#. It sends its staging credits in a CREDIT slot and raises fab_link_up, and
   fab_req_ready can rise from then on.

The remote end must answer LRST_REQ as *Interface of link_tracker*, section
Link up and link reset, requires. fab_link_up falls whenever the link goes down
again, and the fabric can then expect a status-3 completion for every request
that the block had accepted. A completion whose first beat was taken before the
link went down finishes normally.

Power
-----

VDD and VSS enter the block from the chip's bumps on M9, and the block's M8 and
M9 straps carry them down to its grid. The block's static IR drop is limited to
2.5% of the supply per rail, measured from the points where the bumps land on
M9, with the SRAMs counted at 4 mW for each fakeram_256x128 and 2 mW for each
fakeregfile_128x64. The chip's own drop down to those points comes on top of it
and is part of the chip's budget.

Scan
----

The block has 32 scan chains of at most 500 flops, from scan_in[k] to
scan_out[k]. In shift mode scan_mode and scan_en are high, and scan_clk at 100
MHz reaches every clock root in the block. Lockup latches are placed inside the
block wherever a chain passes from one of its clock trees to another. Where the
chip joins its own chains to scan_in or scan_out, it must allow for the block's
scan_clk insertion delay, which the Liberty views carry. scan_mode is a static
signal, and scan_mode and scan_en must be low in functional use.

Hand-off views
--------------

One clean run of make signoff builds every view below from the repository's own
checkout and the installed tools.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed layout, in which the SRAM placeholders stay abstract because the kit has no layout for them
   * - LEF
     - the abstract, with pins, obstructions on M1 to M7 and the power pins
   * - Liberty
     - timing models at the SS and FF corners, with the insertion delay of every clock
   * - Verilog netlist
     - the routed netlist, scan chains included
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the func and shift modes, at the block's ports
   * - PIPE pin order
     - the rule in *Specification of link_tracker*, section Floorplan, and every pin's layer and position in the document *PIPE pin order*

Timing through the SRAMs rests on the kit's typical-only SRAM models with a 10%
derate, so every figure on such a path, in the Liberty views too, is an
estimate.

Pin order
---------

The PHY pins are on the west edge and follow our own PIPE pin order, given in
*Specification of link_tracker*, section Floorplan, subsection PIPE pin order.
The receive lanes fill the south half of the edge, lane 0 southmost, each in a
band of its own with its clock in the middle of its data bits. The transmit bus
fills the north half. The document *PIPE pin order* lists the layer and
position of every PHY pin of the placed layout. The fabric request channel and
fab_link_up are on the north half of the east edge and the completion channel
on the south half, each with its handshake next to the middle of the edge.
core_clk and core_rst_n are in the middle of the north edge, and the scan
ports are on the south edge.

The order is given for the block unrotated. An instance mirrored about the
x axis (MX) has lane 0 at the north end of its west edge. A mirror about the
y axis would turn the PHY pins away from the PHY and is not used.
