Integration notes for link_tracker
==================================

link_tracker is a hard block of 191.160 x 127.440 um in ASAP7, signed off flat at
800 MHz on the slow corner. The chip uses two blocks of this design, one for
each x8 half of the bifurcated x16 host link: link_tracker for the half whose
PHY lanes arrive from the west, and its second layout link_tracker_south
(section link_tracker_south) for the half whose lanes come up from the chip's
south edge. The two blocks share core_clk and the fabric's clocking, and each
has its own PHY clocks, resets and scan ports. Nothing connects the two
blocks.

The west edge faces the PHY and the east edge faces the fabric. The block
routes its signals on M1 to M7 and its supply grid up to M9. The abstract
obstructs M1 to M8 over the whole outline, so the chip routes nothing across
the block. M9 holds only the supply straps, which are the block's VDD and VSS
pins, and is left open for the chip's bump vias. The chip reaches the block
only at the pins on the four edges and at the supply pins on M9.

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
block's own tree for that clock, and scan_clk reaches all ten muxes. The rx
lane clocks and pipe_tx_clk are asynchronous to core_clk, and the block needs
no phase relation between any two of them.

The Liberty views carry each tree as a shortest and a longest clock tree path
from the clock pin. For core_clk these are 269.8 and 321.3 ps at SS and 151.6
and 195.0 ps at FF (run 25, release 1.3). The chip's tree should balance core_clk so that the fabric's registers see it at the
block's mean register arrival. The timing arcs of the views already contain
the trees, so the views must be timed with propagated clocks. With ideal clocks
OpenSTA adds the clock tree path on top of the arcs, and the fabric ports then
read worse by about that path than the routed netlist shows (about 190 ps at SS
on the views of run 09).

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

Pin order
---------

The PHY pins are on the west edge and follow our own PIPE pin order, given in
*Specification of link_tracker*, section Floorplan, subsection PIPE pin order.
The receive lanes fill the south half of the edge, lane 0 southmost, each in a
band of its own with its clock in the middle of its data bits. The transmit bus
fills the north half. The pins alternate between M4 and M6, and the document
*PIPE pin order* lists the layer and position of every PHY pin. The fabric
request channel and fab_link_up are on the north half of the east edge and the
completion channel on the south half, each with its handshake next to the
middle of the edge, again alternating between M4 and M6. core_clk and
core_rst_n are in the middle of the north edge and the scan ports on the south
edge, all on M5.

The order is given for the block unrotated. An instance mirrored about the
x axis (MX) has lane 0 at the north end of its west edge. A mirror about the
y axis would turn the PHY pins away from the PHY and is not used.

Resets
------

Each clock domain has its own active-low reset pin: core_rst_n,
pipe_rx<n>_rst_n and pipe_tx_rst_n. The pins may change at any time, since both
edges are synchronized inside the block. A reset must stay low for at least 16
cycles of its own domain's clock while that clock runs, and the other clocks of
the block must run too. The 16 cycles cover the synchronizer, the flush of
state without a reset and the pointer handshake with the far side of every
crossing, as *Specification of link_tracker*, section Resets, works out.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - At the PHY pins
     - At the fabric pins
   * - core_rst_n
     - 16 core_clk cycles, 20 ns
     - the link goes down and is brought up again after the reset
     - fab_req_ready, fab_cpl_valid and fab_link_up low during the reset, outstanding requests dropped without completions
   * - pipe_rx<n>_rst_n
     - 16 cycles of the lane clock, 32 ns
     - the lane's words are ignored, and the link goes down
     - fab_link_up and fab_req_ready fall, and every outstanding request ends with one completion of status 3
   * - pipe_tx_rst_n
     - 16 pipe_tx_clk cycles, 32 ns
     - pipe_tx_data_valid low during the reset, and the link goes down
     - as for a lane reset

The fabric's side of the request channel must be reset with core_rst_n. It
withdraws a beat on offer and forgets a write whose first beat was taken, since
the block takes the next beat after the reset as the first beat of a request.

The link stays down until the pointer handshakes of the reset have finished,
whatever the pin does by then. A completion whose first beat is offered at or
before the core edge at which fab_link_up falls finishes normally. A PHY that
loses a lane's clock should hold that lane's reset low until the clock is back,
because the lane's handshake needs the lane clock to run.

At power-up we suggest this order:

#. Hold every reset pin of the block low.
#. Start core_clk and pipe_tx_clk, and wait for the PHY to recover every
   lane clock.
#. Keep each reset low for at least 16 cycles of its clock after that clock
   is stable.
#. Release the resets in any order.

No reset clears the link-reset round bit, so after power-up the resets may be
held and released in any combination and at any time, also while the remote
end still sends LRST_ACK (*Interface of link_tracker*, section Link up and link
reset). Its value at power-up, and after a scan test, is either round.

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
that the block had accepted.

Supply pins and bumps
---------------------

VDD and VSS are the block's only supply pins. Each is a set of vertical M9
straps, 3.2 um wide, every 10.8 um for each net (17 for VDD and 18 for VSS),
running from y = 0.52 to 126.37 um for VDD and from 1.07 to 126.37 um for VSS. The block's M8 and M9 straps carry the supply
down to its own grid.

The static IR-drop figure of the block assumes a flip-chip bump array fixed to
the die: 16 um pads on a checkerboard 43.2 um apart in x and 40 um apart in y,
with pad centres at x = 8.0 + 43.2k um (k = 0 to 4) and y = 20, 60 and 100 um.
A pad carries VDD where its row and column numbers add up to an even number, so
the block has 8 VDD and 7 VSS pads. Each pad feeds every M9 strap of its net
that runs under it, at five points along its 16 um. For an instance mirrored
about the x axis the rows move to y = 27.44, 67.44 and 107.44 um.

The limit is 2.5% of the supply per rail from those feed points down, with the
SRAMs counted at 4 mW for each fakeram_256x128 and 2 mW for each
fakeregfile_128x64. The closing sign-off run of release 1.3 (run 25) measured
1.12% on the worse rail. A chip whose bumps land elsewhere must
repeat the analysis with its own bump positions, and the chip's drop down to
the bumps comes on top of the block's.

Scan
----

The block has 32 scan chains of at most 500 flops (491 to 492 in the layout of run 25), from scan_in[k] to scan_out[k]. In shift mode scan_mode and scan_en are
high and scan_clk at 100 MHz reaches every clock root in the block. Lockup
latches are placed inside the block wherever a chain passes from one clock tree
to another. Only the functional and shift modes are timed, and the shift mode
only with the shift SDC on the netlist and parasitics, because the Liberty
views are written from the functional constraints. Where the chip joins its own
chains to scan_in or scan_out it must meet the 5 ns budgets against scan_clk.

Requirements on the chip
------------------------

The chip must provide the following:

- core_clk at 800 MHz, balanced to the block's mean register arrival as
  described under Clocks;
- from the PHY, the eight recovered lane clocks and pipe_tx_clk, and the PIPE
  signals within the budgets above, in our pin order;
- a reset pin for each domain, held low for its minimum time with every clock
  running, and a lane's reset held low while its clock is lost;
- fabric channels that keep the valid/ready rules, with fab_cpl_ready high
  while the block ends the old link's requests;
- scan_mode and scan_en low in functional use, and scan_clk and scan_in held
  low there too, because the functional constraints assume it;
- VDD and VSS bumps on the block's M9 straps, placed as under Supply pins and
  bumps;
- no routing over the block, and orientation R0 or MX only (R0 or MY for
  link_tracker_south);
- a remote link end that follows the link reset handshake.

Hand-off views
--------------

One clean run of make signoff builds every view below, for both blocks, from
the repository's own checkout and the installed tools. In release 1.6 each
block's views come from its own final database, and only the LEF, the PIPE pin
order and the bump plan stay as released (section Release 1.6). The release
1.2 views came from the ECO on release 1.1's routed database (see Release 1.2
ECO below), and the release 1.4 views from the metal-only ECO on release 1.3's.
Each Liberty view is written in a session of its own corner, so the FF view
carries the fast corner's clock-to-output and clock tree delays.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed layout, in which the SRAM placeholders stay abstract because the kit has no layout for them
   * - LEF
     - the abstract, with the signal pins, VDD and VSS on M9, and obstructions over the outline on M1 to M8
   * - Liberty
     - timing models at the SS and FF corners in the functional mode, with the clock tree paths of every clock
   * - Verilog netlist
     - the routed netlist, scan chains included
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the func and shift modes, at the block's ports
   * - PIPE pin order
     - the rule in *Specification of link_tracker*, section Floorplan, and every pin's layer and position in the document *PIPE pin order*

Estimates
---------

The SRAMs have typical-only views, which timing uses at every corner with a
10% derate. Every figure that rests on them is an estimate: timing through the
SRAMs, the arcs of the Liberty views whose paths start or end at an SRAM (the
slowest fabric input arc, from fab_cpl_ready, ends at a header SRAM's read
address), the SRAM powers behind the IR-drop figure, and the block's power.

Read-backs of the views
-----------------------

We read every view back as chip integration would, and any miss fails the
check. ``make handoff-readback`` runs them all and writes its logs to
``build/handoff_readback``.

.. list-table::
   :header-rows: 1

   * - View
     - Tool
     - What is checked
   * - LEF
     - the router, with the kit's technology and cell LEFs
     - the macro's class and size against the layout's die and the 3:2 outline, every signal pin on its edge and layer and in the order that the pin placement gives, every PHY pin at the height that the document *PIPE pin order* lists, VDD and VSS on M9 only with every bump feed point of the IR-drop analysis on a strap of its net, obstructions over the whole outline on M1 to M7, and no obstruction on M9
   * - GDS
     - KLayout
     - a single top cell link_tracker whose die area equals the LEF outline, nothing outside it, and for every LEF pin a pin shape over the LEF shape and a label of its name inside it
   * - Liberty, SS and FF
     - OpenSTA
     - a wrapper with every LEF pin links to the model with no warning and no open pin, the wrapper's budgets (the Port timing table, with the fabric clocked at the mean of the model's two core tree paths) leave check_setup clean, and setup and hold slack are reported
   * - SDC, func and shift
     - OpenSTA
     - the SDC read on the hand-off netlist with no message at all, so no object is left unmatched

Each read-back was seen to fail once on a bad input: a LEF with pipe_rx3_clk
moved, one without fab_cpl_ready and one with M9 obstructed (for the LEF and
GDS checks), a Liberty
without fab_cpl_ready, and an SDC that names a port the block does not have.
``make handoff-readback-selftest`` builds these inputs from the views and passes
only when each check fails with the miss that was put in.

The document *PIPE pin order* is generated from the placed layout
(``make pin-order``). Run 16 read the LEF back against a copy generated from an
earlier placement and failed on 548 of the 566 PHY pin heights, by up to
1.1 um, with order and layers in agreement. The document was then generated
from run 16's layout. Release 1.1's smaller die moved 554 of the pins by up to
1.63 um, and release 1.3's larger one moves the west pins north by up to
0.83 um. Each time the document was generated again from the placed layout
before the closing run. The read-backs of each closing run are listed in the release
note.

.. list-table:: Liberty read-back, worst slack in the wrapper
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - 110.0 ps
     - 81.4 ps
   * - FF
     - 351.4 ps
     - 20.3 ps

These are the figures of run 25's views (release 1.3). On the views of run 09 the SS setup
figure of the wrapper (145.1 ps) equalled the flat timing of the routed netlist
with the same budgets (145.2 ps), which was run once by hand as a cross-check;
that cross-check was not repeated on later runs.

To read back views that are already built without making them again, give make
``-o`` for each view, since the views follow the ECO stage, which runs on every
call.

Spare cells
-----------

From release 1.3 the block carries spare cells for a later fix in metal alone.
In release 1.6 they stand in 41 groups: 27 core groups, 12 of them in the SRAM
pin channels and kept-free strips and the rest on a staggered grid over the
core, six in the transmit region (the west column north of the lane bands) and
one in the middle of each lane band. Every standard cell, the channels and
strips included, lies within 25 um (x plus y) of a group that holds a flop of
its region's clock and every gate type of the mix. Up to release 1.5 the
channels and strips had no group and were left out of the reach. The document *Spare cell groups* lists each group with its place and content, and
*Specification of link_tracker*, section Spare cells, gives the plan.

.. list-table:: Content of a group
   :header-rows: 1

   * - Group
     - Flops (DFFHQNx1)
     - Gates
     - Tie cells (TIELOx1)
   * - core, c00 to c26
     - 4 on core_clk
     - INVx1 2, INVx2, BUFx2, BUFx4, NAND2x1 2, NOR2x1, AND2x2 2, OR2x2,
       AND3x1, OR3x1, AO21x1, OA21x2, OAI21x1, AO32x1 2, AO221x1, OA211x2,
       OA332x1, AO332x1, XOR2x2, XNOR2x2, FAx1 (25)
     - 10
   * - transmit, t0 to t5
     - 2 on pipe_tx_clk, 1 on core_clk
     - as a core group
     - 10
   * - lane, l0 to l7
     - 1 on its lane's pipe_rx<n>_clk
     - each type of a core group once (21)
     - 9

All gates are LVT. Every spare is named ``spare_<group>_<type>_<index>``, for
example ``spare_c07_NAND2x1_1``, and is placed FIXED. Every input pin of a spare,
flops' D pins included, is tied low by a tie cell of the same group, which
drives at most eight pins on the net ``spare_<group>_tie<k>``. The gates'
outputs and the flops' QN pins are left open.

Each spare flop's CLK pin is an ungated leaf of the clock tree of its region,
balanced with the other registers, so using one changes no clock net. The flops
have no reset pin and are not on the scan chains: a fix that needs a reset
builds it from a spare AND gate in front of D, and a spare flop that a fix
uses is not scanned. No SE or SI pin, chain or lockup latch changes.

A metal-only fix must keep every cell where it stands and may change only the
signal wiring: the routing layers M2 to M7 and the vias V1 to V6, and on M1
only the rectangles under the VIA12s of the pins that it reaches or frees. M8
and M9 hold the supply grid and do not change. For each spare pin that the fix uses, the tie net's wire to that pin
is removed and the new net is routed to it. A tie cell whose last load is
taken keeps driving an open net.

link_tracker_south
------------------

The endpoint whose PHY lanes come up from the chip's south edge uses
link_tracker_south, a second layout of the same design in an outline turned by
90 degrees (*Specification of link_tracker*, section Derivative
link_tracker_south). It is a hard block of 127.440 x 191.160 um. From release
1.6 it is built from link_tracker's RTL, with the register rule of section
Release 1.6. Its
ports, clocks, port budgets, resets, link bring-up, scan and supply rules are
link_tracker's, so every section above holds for it except where this section
says otherwise. It carries spare cells by the plan of section Spare cells, in
41 groups in release 1.6 (33 in release 1.5), 11 of them in its channels and
strips. The views of link_tracker_south come from its
own sign-off run, and the positions given here are those of its first placement
(run 29).

Edges and pins
~~~~~~~~~~~~~~

Each edge of link_tracker_south carries what the edge of link_tracker 90
degrees clockwise of it carries, so the PHY pins face south and the fabric pins
north.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - south
     - the eight receive lanes in the east half, lane 0 eastmost, each in a group of 7.83 um with its clock among its data bits; the transmit bus in the west half, pipe_tx_data[0] next to the middle
     - M5 and M7, alternating
   * - north
     - the fabric request channel and fab_link_up in the west half, the completion channel in the east half, each with its handshake next to the middle
     - M5 and M7, alternating
   * - west
     - core_clk and core_rst_n at the middle (y = 96.06 and 95.10 um)
     - M4
   * - east
     - the scan ports, from y = 38.1 to 54.5 um, between the lane bands and the staging SRAMs
     - M4

The PIPE pin order is link_tracker's, read from east to west along the south
edge, and the layer and position of every PHY pin will be listed in the
document *PIPE pin order of link_tracker_south*, generated from the layout in
the same way as *PIPE pin order*. The order is given for the block unrotated.
An instance mirrored about the y axis (MY) keeps its PHY pins on the south edge
with lane 0 at the west end, and its core_clk pin moves to the east edge. A
mirror about the x axis would turn the PHY pins away from the PHY and is not
used.

The clock roots follow the pins: u_core_clk_mux at the middle of the west edge,
each lane's mux at its clock pin on the south edge and u_tx_clk_mux at
pipe_tx_clk, in the west half of the south edge. The tree limits are
link_tracker's. The clock tree paths in the Liberty views are the derivative's
own, so the chip balances core_clk to each block's own mean register arrival.

Supply pins and bumps
~~~~~~~~~~~~~~~~~~~~~

VDD and VSS are vertical M9 straps, 3.2 um wide, every 10.8 um for each net, 11
for VDD and 12 for VSS, running the height of the die. The IR-drop figure
assumes link_tracker's bump array on this outline: pad centres at x = 8.0, 51.2
and 94.4 um and y = 20, 60, 100, 140 and 180 um, with VDD where the row and
column numbers add up to an even number, so 8 VDD and 7 VSS pads. The east 25
um of the die, over the staging SRAMs and lanes 0 to 2, has no pad. For an
instance mirrored about the y axis the columns move to x = 119.44, 76.24 and
33.04 um. A chip whose bumps land elsewhere must repeat the analysis.

Views and names
~~~~~~~~~~~~~~~

The hand-off comprises the same views as link_tracker's, built from the
derivative's own final layout, and each carries the derivative's name.

.. list-table::
   :header-rows: 1

   * - View
     - Names that it holds
   * - GDS
     - top cell link_tracker_south, the kit's cells, and the via cells that the GDS merge makes, each with the prefix link_tracker_south\_
   * - LEF
     - macro link_tracker_south
   * - Liberty, SS and FF
     - libraries link_tracker_south_ss and link_tracker_south_ff, cell link_tracker_south
   * - Verilog netlist
     - one flat module link_tracker_south, instantiating only kit cells, fakeram_256x128 and fakeregfile_128x64
   * - SPEF
     - design link_tracker_south
   * - SDC, func and shift
     - link_tracker's constraints, written out on the derivative's layout
   * - PIPE pin order
     - *PIPE pin order of link_tracker_south*

The locked RTL and testbench name their top link_tracker, so make writes the
derivative's copies with three names changed: the top module, the testbench's
``link_tracker dut`` instance and the top in the design description. The
instance and net names inside the block are the same as link_tracker's, which
is harmless, since each block's names are local to it.

Both blocks stand in one chip, so their views share no cell or module name but
the kit's: the ASAP7 standard cells and the SRAM macros fakeram_256x128 and
fakeregfile_128x64, which both blocks use as the kit defines them. The layout
names each via that it generates after its layers and sizes (for example
via8_9_3200_1600_14_28_114_114, the M8 to M9 via of the supply grid), so both
layouts define vias of the same name. The GDS merge therefore gives every cell
that it makes from the derivative's DEF the prefix link_tracker_south\_, and
link_tracker's GDS keeps its names unchanged. The steps that write and read
back the views still take the name link_tracker, and no check yet compares the
names in both blocks' views (*Design review of link_tracker*, R34).

Release 1.6
-----------

Release 1.6 is a new layout of both blocks from one RTL. Release 1.4's
ID_LIMIT change is now part of the RTL, synthesized with the rest, and ID_LIMIT
has a value register of its own. Both blocks are laid out afresh, with spare
groups in the SRAM channels, a core clock tree aimed at 335 ps and the clock
trunks routed at double spacing (*Specification of link_tracker*, sections
Clock trees and Spare cells).

The abstracts do not change. The die, the rows, every pin with its layer and
position, and the supply pins are those of release 1.3 for link_tracker and of
release 1.5 for link_tracker_south, so the chip's floorplan, routing, PIPE pin
order and bump plan stand. The abstract check holds each block's LEF to a
digest of its released outline and pins. The GDS, netlist, SPEF, Liberty at SS
and FF and the two SDCs of both blocks are issued again, and every instance
name inside a block may differ from the last release.

The one change that firmware sees is in the configuration registers. Every
register written by a flit takes the value of the last CONFIG slot of that flit
that writes it, so a flit that writes DATA_CREDITS and ID_LIMIT sets both. On
releases 1.4 and 1.5 the two registers shared one value register: a flit that
wrote both left DATA_CREDITS as it was, and ID_LIMIT took the value of the last
slot that wrote either of them. A flit of ID_LIMIT 8 followed by DATA_CREDITS
64 therefore sets ID_LIMIT to 64 on release 1.5 and to 8 on release 1.6.
Firmware that must run on both steppings keeps writing the two registers in
separate flits, which gives the same result on every release. The timing of
each write is unchanged (*Interface of link_tracker*, section Configuration
registers).

.. list-table:: What differs from releases 1.4 and 1.5
   :header-rows: 1

   * - Item
     - Release 1.4 (link_tracker) and 1.5 (link_tracker_south)
     - Release 1.6 (both)
   * - a flit that writes DATA_CREDITS and ID_LIMIT
     - DATA_CREDITS unchanged, ID_LIMIT from the last slot of either
     - each from its own last slot
   * - netlist
     - link_tracker: release 1.3's cells with 54 spares rewired; link_tracker_south: synthesized
     - both synthesized from one RTL
   * - spare groups
     - 34 and 33, none in the SRAM channels
     - 41 each, 12 and 11 of them in the channels and strips
   * - abstract (LEF), PIPE pin order, bump plan
     - as released
     - unchanged

Release 1.4 ECO
---------------

Release 1.4 adds one configuration register, ID_LIMIT (register 3), which caps
the transaction IDs in flight (*Interface of link_tracker*, sections
Configuration registers and Ordering). Software that writes DATA_CREDITS and
ID_LIMIT must use separate flits: they share one value register, and a flit
that writes both leaves DATA_CREDITS as it was. At reset, and with ID_LIMIT at
0, the block behaves as release 1.3.

The change is made in metal alone on the release 1.3 layout. Every cell keeps
its master, name and place, and the base layers, M8, M9, the clock tree, the
pins and the outline are unchanged. So the LEF is release 1.3's byte for byte,
and the PIPE pin order, the bump positions and the supply pins stand. The
netlist, SPEF, Liberty at SS and FF and the two SDCs are issued again, since
54 spares now carry logic. The fix's cells keep their spare names
(``spare_<group>_<type>_<index>``). Equivalence matches them to the RTL's new
registers by function, so no cell was renamed.

The spares used are listed with their function in the ECO's reports
(``fix_cells.rst``), and the document *Spare cell groups* marks them per
group. 1,202 spares are left for a later fix. The groups nearest the flit
decoder (c02, c03, c06 and c07) and the free-ID select (c10, c12 and c15) have
given up most of their complex gates and flops, so a second fix there should
first check what those groups still hold.

M1 changes only where a wire reaches a spare pin or leaves a tie: the VIA12 of
each pin access has its M1 rectangle on M1. The routing layers M2 to M7 and the
vias up to V6 change along the fix's nets.

Release 1.3
-----------

Release 1.3 is a new layout with the spares. Its RTL is that of release 1.2,
whose fix is now synthesized with the rest. The spares take sites, so the outline
counts them, and the die grows from 189.972 x 126.630 um to 191.160 x 127.440
um. The lane bands and every pin move with it, so the LEF, the document *PIPE
pin order* and the bump positions under Supply pins and bumps are issued again.
Every view of release 1.2 is replaced.

Release 1.2 ECO
---------------

Release 1.2 changes one function of the block (the staging credit of an ignored
DATA is returned, *Interface of link_tracker*) and keeps its layout. The change
was made as a functional ECO on the routed database of release 1.1, not by a
new layout. The outline, the pins and their order, the power grid and the
clock trees are those of release 1.1, and so is the placement of every cell
that release 1.1 kept, except 34 that the timing repair resized or pushed aside
by at most 3.1 um. Sign-off checks each of them against the release 1.1
database (the frozen check of the release 1.2 configuration), with those 34
cells and the 41 removed ones listed by name. For the chip this means:

- the LEF, the pin order and the bump plan of release 1.1 stay valid;
- the GDS, the netlist, the SPEF and the Liberty views change, and must be
  taken again from release 1.2;
- the clock tree paths in the Liberty views move by less than a picosecond, because
  no clock buffer or clock sink changed.

The layout had no spare cells, so this is an all-layer ECO. The new cells stand
in free sites of the rows next to the logic they join, and their nets were
routed afresh on every layer that the router uses, M2 to M7. A metal-only change
of a later release would need spare cells, which this layout does not have.

