Run 26: release 1.4, first layouts of the metal-only fix
========================================================

Three layouts of the ID_LIMIT fix on the release 1.3 routed database, each
made by ``make eco-layout`` in the working tree (commits 4d77584 to 4bec562)
and judged by the sign-off command on the ECO configuration. Every one kept
each cell's master and place: frozen passed 7 of 7 (base layers, clock tree,
pins, pin order, outline, M8 and M9) with no except entry. The router took
about 6 s for the fix's nets, with every other net held as special wires, and
the DEF compare found only the fix's nets changed and no clock net.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold decision
     - Hold decision setup, SS
     - Slew
     - Rerouted nets
   * - 26a (sign-off run eco_try1)
     - ripple carry chain of six majority gates and a full adder over c10, c12 and c15; limit bits driven by their spare flops
     - -182.8 ps
     - 4 pins over 320 ps in each mode, worst 434.6 ps (a limit bit, 170 um from its flop)
     - 135
   * - 26b (eco_try2)
     - carry-lookahead tree of four levels; a spare buffer beside each limit flop
     - met (design worst +92.0 ps elsewhere)
     - 8 pins over, worst 410.6 ps (a BUFx2 driving 126 um to group c11)
     - 149, over the goal of 135 then set
   * - 26c (eco_try3)
     - the tree pulled into c10 and c15, each limit buffer halfway along its run
     - +109.9 ps
     - none over
     - 149

Setup. In 26a the free-ID select's index bit reached the compare at 1,084 ps
(clock latency included), far later than the specification had assumed, and
the chain added 610 ps through eight small LVT spares with 27 to 45 um hops,
against 1,512 ps required at the decision flop. A tree of carry generate and
propagate terms (AO332 and OA332 spares used as two-bit terms and majority
gates) leaves four gate levels behind the late index. In 26c the decision flop
spare_c10_DFFHQNx1_3 has +109.9 ps at SS.

Slew. Each ID_LIMIT bit travels about 100 um from the register beside the
decoder to the decision beside the free-ID select. A spare flop alone, or a
BUFx2 beside it, could not drive that wire within the 320 ps limit. With the
buffer halfway (groups c05, c07, c09 and c13) no pin is over.

The nets goal now counts every net that the mapped fix names, 149 (the new
nets, the existing nets whose pins change, and the spare tie nets that lose a
pin), which is what the sign-off command measured.

Not judged in these runs: 26b and 26c ran only frozen, electrical, slack and
goals. 26a ran the whole configuration, but its layout was rebuilt while the
run was reading it, so only its checks that ended before that (up to slack)
count.
