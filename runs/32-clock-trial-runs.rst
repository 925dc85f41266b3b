Run 32: clock trial runs A to E, SRAM taps and the clock routing rule
=====================================================================

Five trial runs of both blocks on the release 1.6 RTL (commit cbb817b), made
to find why the staging SRAM clocks came late and to route the core and tx
trees under a rule of double spacing. Each block ran on a working build folder
with 4 threads, the two side by side. Synthesis and placement took 49 and 50 s,
and the trees, routing, the ECO round and the GDS merge 3 min 55 s to 4 min
39 s a block. link_tracker_south's copies were made from rtl/ and tb/ by hand,
because its make target still applies release 1.4's patch. No sign-off command
was run.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
   * - A
     - release 1.5's flow unchanged
   * - B
     - A with the tree builder's rule on every level of every tree
       (``-apply_ndr full``), through detailed routing
   * - C
     - a branch for the late SRAM gates of each SRAM store, and the builder's
       rule given to every net of the core and tx trees above the leaves
   * - D
     - a branch for each SRAM instead (commit 93e57d1)
   * - E
     - D again from its commit. Both final DEFs equal D's byte for byte.

Cause of the late staging clocks
--------------------------------

The clock tree report now lists every SRAM clock pin with its gate, the delay
buffers in front of it and the tree net it hangs on. Read on run 31's views of
release 1.3, all eight staging pins hang on nets four buffers below the root,
as the leaves do, at 269.6 to 279.6 ps, and each gate with its 25 fF pin adds
46 to 54 ps::

     arrival  at gate    gate delays levels      tap  pin, tap net
       338.8    287.6    51.2      0      4    279.6  ...u_staging_store.g_bank[2].u_ram/wclk, clknet_leaf_28__021875_
       333.0    283.5    49.5      0      4    278.7  ...u_staging_store.g_bank[1].u_ram/wclk, clknet_4_1__f__021875_
       322.4    276.3    46.1      8      0     98.8  ...u_header_store.g_bank[0].u_ram/wclk, _021875_

The header and replay gates near the root found the root net within the taps'
40 um and were delayed to the registers' mean. Around the staging stack no net
within 40 um was early enough, and the taps only delay early gates, so the
staging pins stayed 32 to 47 ps after the mean at the tree stage. The cause is
the taps' reach. The fix is a branch of its own for each late SRAM, from the
nearest tree net early enough, after which the delay buffers trim its gates.

Release 1.4's extra 8.2 ps at staging bank 2's wclk is not from the ECO's
wires. The clock path gains time on every net from the root down, by 1.2 to
2.7 ps a wire, with the same routing in both final DEFs. Release 1.4's database
was read from its spliced DEF, and extracting release 1.3's own final DEF from
a database read the same way gives clknet_leaf_28 the 3,939 ohm (120 resistors)
of release 1.4's SPEF, against 2,890 ohm (88) from the flow's database. The
same extraction of trial run D puts its latest core sink 4.6 ps later in
link_tracker and 3.9 ps later in link_tracker_south.

.. list-table:: core_clk at SS, clock tree report (ps)
   :header-rows: 1

   * - Block
     - Run
     - Registers and SRAM pins
     - SRAM pins
     - Latest sink
   * - link_tracker
     - A
     - 253.0 to 289.5
     - 263.8 to 289.5
     - header bank 1 rclk
   * - link_tracker
     - C
     - 254.5 to 281.4
     - 262.2 to 275.9
     - a register
   * - link_tracker
     - D
     - 255.5 to 284.3
     - 261.6 to 276.2
     - a register
   * - link_tracker_south
     - A
     - 245.2 to 294.6
     - 271.1 to 294.6
     - staging bank 0 wclk
   * - link_tracker_south
     - C
     - 242.8 to 287.6
     - 257.8 to 287.6
     - staging bank 3 rclk
   * - link_tracker_south
     - D
     - 242.6 to 282.1
     - 259.7 to 274.5
     - a scan lockup latch

In run C the derivative's whole staging stack hung on one branch, whose wire
reached 85 um to the feeding net and 100 um along the stack, and its pins
spread from 268.7 to 287.6 ps. Run D gives each SRAM its own branch. tx_clk
stayed at 168 to 176 ps (link_tracker) and 186 to 194 ps (the derivative), and
every lane tree within 162 ps, at every run.

Clock routing rule
------------------

The builder's rule CTS_NDR_0 is twice each layer's spacing at its width on
M2 to M7. By default it went to 60 nets of link_tracker, the roots and a few
upper nets. With ``-apply_ndr full`` (run B) it went to 295, the lane trees
among them. From run C on the flow keeps the default and gives the rule to the
core and tx nets above the leaves (270 and 233 nets in run D). The router
honoured it in every run but at pin access, with 0 violations at detailed
routing and in the ECO round; its taper lines are in the tools' excerpt. The
repairs after the tree and at global routing ran through with the rule on
every level (run B).

.. list-table::
   :header-rows: 1

   * - Block, run
     - Global route, edges into the reserve and over their tracks, first and after repair
     - Route stage, setup and hold (ps)
     - After the ECO round, setup and hold (ps), hold cells
     - Clock rule check
   * - link_tracker, A
     - 87 and 1, 43 and 0
     - +103.7, -1.8
     - +106.5, +10.0, 97
     - 213 of 249 nets without the rule, 10,524 neighbours closer than it
   * - link_tracker, D
     - 131 and 0, 41 and 0
     - +118.4, -4.2
     - +65.9, +10.1, 157
     - pass
   * - link_tracker_south, A
     - 72 and 0, 41 and 0
     - +108.5, +4.3
     - +99.7, +10.1, 20
     - 202 of 226 nets without the rule, 14,484 neighbours closer than it
   * - link_tracker_south, D
     - 60 and 0, 38 and 0
     - +91.3, +5.6
     - +63.8, +10.1, 26
     - pass

Both blocks of run D lost about 45 ps of setup in the ECO round's hold repair,
on paths from the fabric inputs. In link_tracker the repair made fab_cpl_ready's
port buffer a delay cell (HB1xp67, 55.6 ps in place of 19.3 ps), as in run 24.
In link_tracker_south the worst path ends at a request entry's hash register
and was not traced. The repairs keep their 50 ps margin, and run A kept its
setup through that round.

Not checked
-----------

The sign-off command, the other own checks and the floorplan check were not
run on these layouts. The 18.9 ps spread of run C's single branch and the
earlier tree of the release 1.6 netlist (registers' mean at the tree stage
274.9 ps against release 1.3's 299.0 ps) were not traced further.
link_tracker_south's placement read -5.3 ps with ideal clocks, against +40.6 ps
in run 29, and was left to the trees' repair, which ended at +74.6 ps at
global routing.
