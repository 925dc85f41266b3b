Run 24: release 1.3, first clean sign-off with spare cells
==========================================================

``make signoff`` in a fresh clone of commit 5f286ac, with the locked files
beside the clone and an empty build folder. It took 36.5 minutes, 266 s of
them from synthesis to GDS, while CI ran on another clone. The sign-off
command ended ``SIGNOFF PASS link_tracker: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, and every own check passed. The
layout holds the 34 spare groups of the plan (1,256 cells, four core_clk flops
in each core group), and structure, equiv, rtl and crossings passed without
an entry for them.

Two targets of release 1.3 were missed all the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Target
   * - worst setup slack, functional, SS
     - +30.3 ps (fab_cpl_ready to u_match_unit.pending_q[6])
     - at least +50 ps
   * - latest rx register at SS
     - 181.8 ps (rx4, spare_l4_DFFHQNx1_0), a margin of 18.2 ps
     - margin at least 20 ps

Setup. The path runs from fab_cpl_ready through the release 1.2 credit count,
a chain of seven full adders, into pending_q. In run 24's routed database it
had +34.8 ps in the flow. The ECO stage then found hold at -3.6 ps and its hold
repair made the port buffer of fab_cpl_ready (input2) a delay cell,
HB2xp67, which added 51 ps to every path from the port. The repairs kept only
10 ps of setup, so nothing stopped it. An earlier build of the same RTL with
two flops a core group had +85.3 ps, with the port buffer a BUFx6f. The
repairs now keep 50 ps of setup, the hold repair included (commit 02e2094). A
trial build with that margin reached +87.4 ps after the ECO stage, with
nearly the same cells (55,111 standard cells besides taps and spares, against
55,130).

Lane trees. Every lane's tree buffers stood outside its band: the tree
builder's legalizer moves new cells out of a fenced region, to the east of
lanes 0 to 3 and up to 30 um north of lanes 4 to 7, into the transmit
region's south rows. Lane 4's root buffer stood at (39.9, 45.6) um and its
leaves at y = 64 um, driving registers at y = 32 to 40 um. The spare flop in
the band's middle was the farthest sink. The clock tree stage now moves each
lane tree buffer back to the middle of its loads inside the band and adds it
to the band's group. In the trial build the stage's own estimate of the latest
rx4 register fell from 196.5 to 177.6 ps, and every lane's from 2 to 17 ps.

The other figures of run 24: hold +8.1 ps, 37.72 mW, IR drop 1.11%, die
191.160 x 127.440 um. The clock tree report read core_clk 300.5 to 338.2 ps
with the SRAM pins (skew 37.7 ps) and tx_clk 168.3 to 174.8 ps.
