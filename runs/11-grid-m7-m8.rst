Run 11: M7 and M8 straps at 10.8 um
===================================

The IR breakdown of run 09 (``scripts/ir_breakdown.py`` on the sign-off
run's database, which it reproduces to 0.001 mV at every one of 133,596
terminals) split the drop at the worst node and at a logic cell far from the
SRAMs:

.. list-table:: Drop along the path of most current, run 09 (mV)
   :header-rows: 1

   * - Level
     - VDD, staging SRAM pin
     - VDD, logic
     - VSS, staging SRAM pin
     - VSS, logic
   * - M9
     - 5.5
     - 0.1
     - 10.0
     - 0.0
   * - M8
     - 12.3
     - 10.8
     - 0.9
     - 0.9
   * - M7
     - 0.0
     - 0.1
     - 7.7
     - 3.4
   * - M6
     - 3.6
     - 0.4
     - 6.2
     - 4.3
   * - M5
     - 0.0
     - 3.2
     - 0.0
     - 0.0
   * - SRAM M4 rails and M4-M5 vias
     - 4.3
     - 0.0
     - 2.8
     - 0.0
   * - vias M5 to M9, together
     - 1.8
     - 0.6
     - 0.6
     - 0.6
   * - total
     - 27.4
     - 15.2
     - 28.1
     - 12.9

The via levels take under 1 mV each, so more cuts would gain little. The
drop builds up where current runs sideways from a bump along the top straps:
up to 31 um along one M8 strap for VDD, and down M9 and along M7 and M6 for
VSS. Grids laid anew on run 09's placed stage gave:

.. list-table:: Worst pin on the placed stage (mV)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - run 09
     - 26.9 (3.84%)
     - 27.4 (3.91%)
   * - M8 at 10.8 um a net
     - 18.2 (2.60%)
     - 18.9 (2.70%)
   * - M8 and M7 at 10.8 um
     - 15.3 (2.18%)
     - 11.8 (1.68%)
   * - M8 and M7 at 10.8 um, M9 3.2 um wide
     - 12.3 (1.75%)
     - 9.7 (1.39%)
   * - M8 at 10.8 um, M9 3.2 um wide
     - 15.5 (2.21%)
     - 16.0 (2.28%)

Run 11 took the fourth grid with the flow of run 10 (``build/layout_s3``).
Global route left one gcell edge over its tracks, at the east edge of lane
2's band, and stopped with 224 edges in its reserve. The densest groups of
congested edges lay along the east edge of the lane bands (x 30 to 36 um),
where the eight buffer words of each lane (288 wires) leave for the elastic
reader, along the top of the bands, and around (130, 55) in the core. The M7 straps at 10.8 um take
about 11% of M7's tracks, and M6-M7 via arrays at twice as many crossings
block M6 as well. Not routed further.
