Run 25: release 1.3, closing run
================================

``make signoff`` in a fresh clone of commit be69540, with the locked files
beside the clone and an empty build folder: synthesis, the layout with 8
threads and the spare stage, the hand-off views, the sign-off command (``-j 6
--record``) and every own check. It took 33.8 minutes, 225 s of them from
synthesis to GDS. The build is the one of run 24 with the two fixes of that
record: the repairs keep 50 ps of setup slack, and the lane tree buffers go
back into their bands. Its placed DEF is equal, byte for byte, to run 24's, and
its final DEF to that of a trial build of the same flow.

The sign-off command ended ``SIGNOFF PASS link_tracker: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, and every own
check passed, among them the floorplan and spare-plan check on the placed and
final layouts and its self-test (runs/25-signoff-excerpt.txt,
runs/25-own-checks-excerpt.txt). The layout picture with the spare groups is
runs/25-spare-map.png (drawn by scripts/spare_map.py from the final DEF), the
routed layout runs/25-routed.png.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
     - Target
   * - worst setup slack, functional, SS
     - +30.3 ps
     - +93.2 ps (fab_req_header[47] into the intake)
     - at least +50 ps
   * - worst hold slack, FF
     - +8.1 ps
     - +2.0 ps (shift), +7.8 ps (functional)
     - above 0
   * - latest rx register at SS
     - 181.8 ps (rx4)
     - 169.1 ps (rx4), a margin of 30.9 ps
     - margin at least 20 ps
   * - core_clk at SS, with the SRAM clock pins
     - 300.5 to 338.2 ps, skew 37.7 ps
     - 302.4 to 338.8 ps, skew 36.4 ps
     - at most 350 ps, 80 ps
   * - tx_clk at SS
     - 168.3 to 174.8 ps
     - 170.1 to 175.7 ps, skew 5.6 ps
     - at most 350 ps, 80 ps
   * - workload power
     - 37.72 mW
     - 37.70 mW
     - at most 55 mW
   * - static IR drop, worst rail
     - 1.11%
     - 1.12%
     - at most 2.5%

Hold in shift mode at FF is the thinnest figure, 2.0 ps, from the input
fab_req_data[39] into the intake's entry 2, which keeps its hold check against
the mean scan_clk arrival. The flow read the design's worst hold at +10.2 ps
after the ECO stage, so sign-off reads this path about 8 ps worse than the
flow does, more than the 6 ps that the ECO stage's trigger allows for. It
still passes, and it is listed as a weakness in the release note.

The spares: 1,256 cells in 34 groups (20 core, 6 transmit, 8 lane), 106 flops,
818 gates and 332 tie cells, 133.5 um2. The floorplan check found every group's
content, tie fanout, open outputs, FIXED status and flop clock as planned,
each standard cell outside the channels and strips within 21.8 um of a full
group, and a share of 2.18% of the 57,532 other placed standard cells with
taps (2.39% without). No spare changed master between the spare stage and the
final layout, since the contents check passed on both. The final layout has
56,302 standard cells besides taps, fillers and decaps, 55,046 of them without
the spares. The sign-off size check counts 48,436 cells in the synthesized
netlist, which holds no spare.

``scripts/spare_cases.py`` was run again on this layout for the review's case
(b): 41 of the 44 configuration registers now have eight or more spare
core_clk flops within 25 um, and 33.3% of all core_clk registers, against 0.5%
with two flops a group.

The bench's twelve runs took 32.0 s in this run, under the 40 s that the
sign-off command advises, and 44 s in run 23 on a busier machine.
runs/25-release-figures.rst compares power, area, hold cells and clock trees
with release 1.1, whose layout release 1.2 kept (runs/release-1.3-figures.json
holds the same figures as data, written by tools/release_figures.py).
