Run 05: first routes
====================

The routing stage (``route.tcl``) global-routes the clock-tree database of run
04 on M2 to M7 with the platform's adjustment of 25% on every layer, repairs
setup and hold on the global routes at both corners, fills the rows and routes
in detail. The router's own check must end with no violation. The global
route must end with no overflow against the adjusted capacity, and the stage
now stops when it does not.

Global route
------------

No global route of the present floorplan has been free of overflow. The first
one, on the netlist of run 04, left 87 gcell edges one track over the adjusted
capacity. The router reported that all of them still had free tracks, and that
0.4% of the die was above what detailed routing can fill. The congestion
report puts the overflow in two places:

* below and beside the second header SRAM, at x = 130 to 150 um and
  y = 50 to 100 um, where the request stream from the east pins meets the
  header SRAMs' pin channel, on the horizontal layers;
* along the edges of the replay SRAMs and the header SRAMs, where their
  obstructions cover M1 to M4 and leave M6 as the only horizontal layer over
  them.

Two changes of the adjustment were tried on that database, each read from the
map, and neither is kept:

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Edges over capacity
     - Die above what detailed routing can fill
   * - 25% on every layer (platform)
     - 87
     - 0.4%
   * - 15% on M4 and M6
     - 16
     - 3.5%
   * - 15% on M4, 5% on M6
     - 2
     - 5.5%

The count fell while the router's own estimate of what it could not fill
grew, so we read it as overflow moved into the detailed route, not removed.
The stage keeps the platform's setting. On the netlist of the present working
tree, ``make layout`` stops at the global route with 135 edges over capacity,
in the same two places. This needs a floorplan or placement change, for
example a wider channel beside the second header SRAM or a lower placement
density there, and it was not made here.

Detailed route
--------------

The first detailed route, made before the stage stopped on overflow, ended with
327 violations after four rounds, all but a few of them M4 spacing, end of
line and shorts at the pins of the second header SRAM. The router reported
pins hemmed in by obstructions. Further trials in a scratch folder showed that
the violations follow the SRAM's position against the M5 tracks (offset
0.012 um, pitch 0.048 um) rather than its neighbourhood. We call the distance from
an M5 track to the SRAM's left edge its phase:

.. list-table::
   :header-rows: 1

   * - Run
     - SRAMs (R0) and their phase (um)
     - Router violations
   * - first route
     - header 1 at 0.042, others 0.006 to 0.030
     - 327, at header 1
   * - header 1 moved four sites west
     - all 0.006 to 0.030
     - 0
   * - header channel 20 um
     - all 0.006 to 0.030
     - 0
   * - working-tree netlist, header 1 moved four sites west
     - staging 0 and 2 at 0.024
     - 378, at staging 0 and 2
   * - working-tree netlist, every SRAM at 0.018
     - all 0.018
     - 0

With every SRAM at phase 0.018 (``macros.tcl`` snapping each x to the next
site that has it, at most seven sites), the design routed clean, and the ECO
round then repaired the one failing setup path (-10.7 ps on extracted wires)
and routed again clean. That trial is the only complete one so far:

.. list-table::
   :header-rows: 1

   * - Figure, every SRAM at phase 0.018, overflow accepted
     - Value
   * - global route edges over capacity, before and after repair
     - 177, 149
   * - router violations, after routing and after the ECO round
     - 0, 0
   * - worst setup and hold slack after the ECO round, extracted (ps)
     - +0.1, +8.4
   * - insertion at SS, rx3 and rx7 (ps)
     - 203.2, 200.7
   * - cell area after repair on global routes (um2), SLVT share
     - 15,248, 2.2%
   * - GDS
     - merged, 94 MB, SRAMs left empty

Sign-off's slack and electrical checks (``--only slack,electrical``) were run
on that trial's DEF through a scratch configuration:

.. code-block:: text

   fail setup/func/SS: -0.003066 ns, scan_lockup_6_454/Q to g_lane[0].u_elastic_reader.u_handshake.u_flag_sync.stage1_q[0]$_DFF_P_/SI
   fail hold/shift/SS: -0.35929 ns, g_lane[1].u_lane_receiver.wr_ptr_gray_q[3]$_DFFE_PP_/QN to g_lane[1].u_elastic_reader.u_wr_ptr_sync.stage1_q[3]$_DFF_P_/D; 1393 of 32421 endpoints miss
   fail output_hold/shift/SS: -0.17362 ns, g_lane[1].u_lane_receiver.wr_ptr_gray_q[1]$_DFFE_PP_/QN to scan_out[1]; 264 of 648 endpoints miss
   fail slew/func/SS: 13 pins over; worst _051743_/A2 0.398 ns (at most 0.32)
   fail port_buffers: 439 ports meet logic with no buffer or pad between

Hold passed at every corner of the functional mode. Setup missed by 3 ps on a
path that the flow read at +0.1 ps, so the later stages now repair setup to a
margin of 10 ps. The slew misses are on scan_clk, which now runs from its pin
on the south edge to the ten muxes at their own clock pins with no buffer. The
flow held scan_clk at 0 in every repair, so ``cts.tcl`` now lifts that case
for one repair after the muxes move. The shift mode was never repaired by the
flow, which loads the functional constraints alone. There the core tree gets
scan_clk about 290 ps after the lane trees, through the slow scan_clk net and
its longer tree, so paths from a lane into the core's synchronizers miss hold.
The ports have no buffers because no stage inserts them.

The trial was made again with those two changes and the same floorplan. It
routed clean, the ECO round took setup from -10.5 to +11.6 ps on extracted
wires, and the GDS was merged. Sign-off's slack and electrical checks then
read:

.. list-table::
   :header-rows: 1

   * - Item
     - First trial
     - Second trial
   * - setup, func, worst (ps)
     - -3.1
     - +9.3
   * - hold, func, SS / TT / FF
     - met
     - met
   * - hold, shift, worst at SS (ps) and endpoints missed at FF
     - -359, 1,547
     - -288, 1,070
   * - output hold, shift, endpoints missed
     - 264 to 266
     - 266
   * - slew
     - 13 pins over
     - met
   * - port buffers
     - 439 ports without
     - 453 ports without

The shift mode and the port buffers stay open. The skew between the trees in
the shift mode has to come down first, or hold repair will pad every crossing
into the core by up to 300 ps. The skew comes from where each tree meets
scan_clk and from the trees' different lengths.

The snapping of the SRAMs was not put into ``macros.tcl``, and the phases that
failed (0.024 and 0.042) rest on three cases. Antennas are not checked in any
meaningful way, because the ASAP7 technology LEF has no antenna rules.
