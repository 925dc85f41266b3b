Run 29: link_tracker_south, first layout
========================================

The first build of the derivative, from the flow of commit cf0ceec (the two
outline settings files, the turned pins, the south SRAM plan) on a working
build folder: ``make south-layout`` (the release 1.4 copies with the top
renamed, synthesis, every layout stage with 8 threads) and then the sign-off
command alone (``signoff run signoff/link_tracker_south.toml -j 8``) with the
configuration of commit 5ec7d10. Synthesis and layout to GDS took about eight
minutes, the sign-off run 25 minutes. This run decided that the south plan
stands as drawn: it met every target of the derivative at its first try, so
no stage was run again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 48,484 cells, SLVT 3.51% of the cells
   * - floorplan
     - die 127.440 x 191.160 um (24,361 um2), core 125.280 x 189.000 um (700
       rows), netlist and spares 12,533.2 um2, utilization 52.9%
   * - spares
     - 33 groups (19 core, 6 transmit, 8 lane), 1,217 cells, 2.51% of the
       design's standard cells
   * - placement
     - worst setup slack +40.6 ps, TNS 0
   * - clock trees
     - setup +62.5 ps, hold +10.2 ps
   * - global route
     - 38 gcell edges into the reserve, none over its tracks (release 1.3:
       133 and 1)
   * - detailed route
     - 0 violations; setup +62.0 ps, hold -6.6 ps before the ECO stage
   * - ECO stage
     - setup +61.9 ps, hold +10.1 ps (the flow's reading)

The sign-off command then read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - link_tracker, release 1.4 (run 28)
     - Target
   * - worst setup slack, functional, SS
     - +77.6 ps (fab_req_header[24] into the intake's entry hash)
     - +93.4 ps
     - at least +50 ps
   * - worst hold slack, FF
     - +4.5 ps (shift, fab_req_data[128] into the intake), +8.4 ps
       (functional, into the replay SRAM's write data)
     - +3.1 ps, +6.3 ps
     - above 0
   * - port registers' clock skew at SS
     - core 16.7 ps, rx at most 10.4 ps, tx 2.3 ps
     - 
     - within the sign-off command's port budgets
   * - workload power
     - 37.54 mW
     - 37.71 mW
     - at most 55 mW
   * - static IR drop
     - 1.40% VDD, 1.98% VSS, both at the staging SRAMs at the east edge
     - 1.12%
     - at most 2.5%
   * - die area
     - 24,361 um2
     - 24,361 um2
     - at most 24,700 um2
   * - bench, latency and rates
     - request every 3.78 cycles, completion every 3.94 cycles at 622.1 ns,
       latency 12.87 cycles (at most 14.61 over the sweep)
     - same
     - 4 cycles, 4 cycles, 15 cycles

Every check passed but ``record``, which found no row of link_tracker_south in
runs/signoff.csv, as expected before the first run with ``--record``: 29
passed, among them faults 3 of 3, equiv, rtl, crossings, drc, lvs and
goals 6 of 6 (runs/29-signoff-excerpt.txt). The placed netlist with scan was
also proved equivalent to the renamed RTL copies (``make south-equiv-placed``).

The IR drop is higher than link_tracker's: the staging stack at the east edge
lies in the strip east of the last bump column (94.4 um), and its SRAMs, at the
specification's 2 mW each, draw their current over about 30 um of M9 and M8
(design review, Release 1.5 review, case (f)). It is within the limit with 0.5
points to spare, and nothing else needed it.

Pictures of this run, with the SRAMs and lane bands labelled:
runs/29-south-placed.png and runs/29-south-routed.png.
