Run 06: shift mode, port buffers and the register-file channels
================================================================

Run 05 left five things open: global-route overflow below the second header
SRAM, router violations that followed the SRAMs' position against the M5
tracks, no buffers at the ports, rx3 and rx7 just over 200 ps of insertion,
and hold in the shift mode, which the flow never repaired. This run takes each
from its cause. The trials ran the project's stage scripts on the working-tree
netlist, 8 threads, in scratch results folders.

Global route
------------

The congestion report of run 05 put most of the 135 edges over capacity at
x = 141 to 147 um, y = 70 to 95 um, in the column where the M5 straps stand
just west of the second header bank. That is where the request headers and
data from the east pins turn north into the header pins. Both header channels
are now 16 um wide, and a soft blockage keeps the placer's cells out of a 20 um
strip below the pair and its channels. That area stayed free of overflow in
every later trial.

The overflow then moved to the pins of the first staging bank (123 edges at
x = 107 to 115 um), where the completion data enter the row, so the staging
channels are 16 um too. What is left is spread thin: along the west edge of the
first replay SRAM, over the first staging bank and above the staging row at
x = 140 to 160 um. Each change of the floorplan moved it rather than removed it,
which points at the total demand. The clock-tree stage adds about 10,000 hold
buffers, most on scan inputs where neighbours in a chain sit on different
leaves of the core tree.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers
     - Edges over capacity, first global route
   * - run 05, scratch trial
     - none
     - 9,138
     - 153
   * - A
     - lane regions 40 um deep, 45 um west column
     - 12,077
     - 2,574
   * - B
     - lane regions 56 um deep, 60 um west column
     - 12,151
     - 3,906
   * - C
     - no lane regions, header channels 16 um, strip below the headers
     - 12,182
     - 154
   * - E
     - staging channels 16 um as well
     - 12,182
     - 173
   * - F
     - hold repair may use the HB delay cells
     - 10,211
     - 175
   * - G
     - F with routability-driven placement
     - 10,211
     - 175, the same placement

Routability-driven placement changed nothing here, and it was not kept. The
stage stops on the 175 edges, so trial G was routed with that stop lifted in
a scratch copy of ``route.tcl``. The repair on global routes left 64 edges over,
and detailed routing ended clean:

.. code-block:: text

   global route overflow: 175 gcell edges
   global route overflow: 64 gcell edges
   antenna violations: 0
   router violations: 0

Router violations at the SRAM pins
----------------------------------

``macros.tcl`` now moves every register file east to the next site whose left
edge lies 0.018 um east of an M5 track, at most seven sites away. The replay
SRAMs face east and routed clean where they stand, so they keep their places.
Trial G routed with no violation, and so did its ECO round.

Port buffers
------------

``place.tcl`` puts a buffer on every port with buffer_ports (653 inputs and 648
outputs). The clock inputs and the ports held by case analysis in the
functional mode get theirs from insert_buffer (45 ports), set dont_touch. The
clock roots are found through the port buffer, and ``cts.tcl`` moves buffer and
mux next to the pin together.

Lane trees
----------

Regions that keep each lane's registers in its band on the west edge were
tried first (trials A and B). Each lane has 363 registers and clock gates
(131.5 um2), and a band is only 7.9 um tall, so every lane's wiring ran
horizontally along its own strip. The global route overflowed by thousands of
edges there, and the trees got no shorter (rx1 latest 280 ps at SS), so the
regions were taken out. With the port buffer in front of each mux the lane
trees of trial G come out inside 200 ps at SS on placement estimates:

.. list-table::
   :header-rows: 1

   * - Clock
     - Run 04, latest (ps)
     - Trial G, earliest to latest (ps)
   * - rx0_clk .. rx7_clk
     - 188 to 206.7
     - 127.8 to 194.9 (rx3 latest)
   * - tx_clk
     - 146.1
     - 140.4 to 169.7
   * - core_clk
     - 280.8
     - 222.0 to 303.8

This rests on where the placer put the lanes in this run, not on a constraint,
so it can move with the next netlist.

Shift mode
----------

From the clock tree on, the routing and ECO stages load the shift constraints
as a second timing mode, with a slow and a fast scene of their own, and every
repair sees both modes. Before that, ``cts.tcl`` balances scan_clk: scan_clk
reaches the core mux after about 230 ps of wire and buffers, and the lane muxes
after about 40 to 150 ps, so a chain of BUFx2 cells goes in front of each other
mux. The chain is grown one buffer at a time until the tree's mean register
arrival at SS is within half a buffer of the core tree's. Two details mattered:

* The mux cell (OA222) takes scan_clk on two pins. A chain on one of them left
  the early arrival on the short way, and hold did not move.
* The shift SDC now holds the functional clock ports at 0, as the tester does.
  Left free, they were tester inputs that reached every register clock pin as
  data through the muxes. The flow also turns off the timer's inferred gating
  check at the muxes, which sign-off does not time.

Trial G, at SS after the clock-tree repair: every tree's mean scan_clk arrival
lies between 498.8 and 535.8 ps, with 127 delay buffers in all.

Lockup latches
--------------

The functional SDC bounds every path from a lockup latch by one core cycle
with set_max_delay -ignore_clock_latency, and takes hold off them. The latch
feeds only the next domain's scan input, which scan_en = 0 deselects in that
mode. The shift SDC needs nothing for them, since every flop and latch runs on
scan_clk there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 second trial
     - Trial G
   * - edges over capacity, first and last global route
     - 177, 149
     - 175, 64
   * - router violations, routed and after the ECO round
     - 0, 0
     - 0, 0
   * - worst setup, hold after the ECO round, extracted, both modes (ps)
     - +11.6, +8.6 (functional mode only)
     - +12.4, +10.0
   * - cell area after the ECO round (um2)
     - 15,243
     - 15,515
   * - GDS
     - merged
     - merged, 97 MB, SRAMs left empty

Sign-off
--------

Sign-off's placement, electrical, slack and routing checks were run on trial
G's DEF and GDS through a scratch copy of the configuration that names those
files (``--only slack,clocks,electrical,placement,routing``):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        33 of 36 items passed
         fail hold/shift/SS: -0.012295 ns (at least 0), pipe_rx1_rst_n to
         g_lane[1].u_rx_reset_sync.stage1_q$_DFF_P_/D; 1 of 32423 endpoints miss
   PASS  routing      6 of 6 items passed
   PASS  clocks       37 of 37 items passed

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - SS
     - TT
     - FF
   * - setup, func
     - +13.6
     - +87.0
     - +128.9
   * - hold, func
     - +22.5
     - +15.9
     - +9.2
   * - setup, shift
     - +4,322.9
     - +4,490.8
     - +4,578.1
   * - hold, shift
     - -12.3
     - -13.1
     - -10.7

Against run 05 the shift mode went from 648 to 1,547 failing endpoints down to
one or two, the port-buffer item passes, and slew passes at every corner. The
path that is left runs from the rx1 reset pin to its synchronizer in the shift
mode. The shift SDC times every input against a register at the mean scan_clk
arrival, and sign-off picked one at 399 ps while the lane's registers see
scan_clk at 556 ps. The flow picks its own reference register when it reads the
SDC, before the wires are extracted, and read this path with 10 ps to spare. A
trial that read both SDCs again in the ECO stage, after the extracted wires,
found the path and others (-35 ps before repair), but its one repair round left
-15.6 ps in the flow's own view and ate the reset bound's setup margin, so it
was not kept. The clocks check passed in both modes, with 44 ps of clock-pin
slew at TT (60 ps allowed) and port skew of 14 ps at most in the functional
mode and 78 ps in the shift mode.

Open
----

* ``make layout`` on the same scripts stops at the global route with the same
  175 edges, so the project's own layout folder has no final DEF or GDS, and
  sign-off was not run on it. Trial G shows that this placement routes clean,
  but the rule of the stage was not met, and no floorplan change here brought
  the first global route under about 150 edges. Fewer hold buffers on the scan
  inputs, for example by ordering each chain along the leaves of its tree, is
  the next thing to try.
* The shift-mode hold miss above.
* The GDS rule wrote to ``final.gds.new``, whose name KLayout cannot read a
  format from, so it could never have passed. It now writes
  ``final_partial.gds`` and renames it. Only the scratch trial has run it.
* The lane trees meet 200 ps by placement only, and extracted insertion was not
  measured with the project's clock tree report.
* Antennas are not checked in any meaningful way, because the ASAP7 technology
  LEF has no antenna rules.
