# link_tracker

link_tracker is the transaction end of an x8, 16 GT/s cache-coherent host link, in ASAP7 at 800 MHz at the slow
corner (SS, 0.63 V, 100 C). Eight PIPE receive lanes, each on its own recovered clock, pass through elastic buffers
and deskew into the core clock. There a tracker of 124 transaction IDs orders fabric requests by a 15-bit line hash
and channel, sends them over the link, joins split responses with their data and replays retried requests. Eight
SRAM macros hold headers, staged read data and write payloads. The block is signed off flat as one level.

![placed layout](runs/09-placed.png)

*Placed layout of run 09 (commit 93026e3): replay SRAMs against the north edge east of the west column, header SRAMs
on the north edge, staging SRAMs on the south edge, receive lanes and the transmit domain in the west column.*

**It is not signed off.** The last whole run of the sign-off command (run 09, commit 93026e3, `build/signoff/full3`)
ends SIGNOFF FAIL on static IR drop and on ten slew pins; signoff/pending lists every open item with its figure.

## Targets and results

Figures from run 09 (commit 93026e3) unless the row names another run. The SRAM views are typical-only, so every
figure that rests on them (timing through the SRAMs, power, IR drop) is an estimate.

| Target (specification) | Measured | Status |
|---|---|---|
| setup and hold, both modes, SS/TT/FF, 5% OCV | setup +126.0 ps, hold +2.1 ps worst (sign-off `slack` 36 of 36) | met |
| 35 ps / 60 ps setup and 8 ps hold uncertainty, port budgets | sign-off `sdc`, `clocks`, `exceptions` pass | met |
| Gray pointer bits at most 600 ps, spread at most 100 ps | worst bit 121 ps, worst spread 26 ps, at SS on extracted wires (own report) | met |
| elastic-buffer and FIFO data within 1,250 ps | worst 270 ps (own report) | met |
| rx insertion at most 200 ps, skew 80 ps | rx2 205.9 ps at SS; other lanes 153 to 193 ps; skew at most 17 ps (own report) | open |
| core and tx insertion at most 350 ps, skew 80 ps | core 340 ps; core skew 133 ps with the SRAM clock pins, 27 ps over registers alone; tx 161 ps, 13 ps (own report) | open (core skew) |
| static IR drop at most 2.5% per rail | VDD 3.92%, VSS 4.02% | open |
| slew, capacitance, fanout | 10 pins up to 344 ps against 320 ps (sign-off `electrical`) | open |
| one request (header and 64 bytes) every 4 cycles | 3.78 cycles | met |
| one read completion every 4 cycles at a 620 ns round trip | 3.94 cycles at 622 ns | met |
| latency at most 15 core cycles | 12.87 cycles worst, over lane skews up to 6 ns and +/-300 ppm | met |
| SLVT at most 28% of cells | 1.87% of 71,161 cells in the routed design | met |
| 3:2 outline, 53% starting utilization | die 192.40 x 128.25 um, 53.1% (floorplan check) | met |
| 32 scan chains of at most 500 flops | 32 chains of 491 to 492, shift simulation passes on the final netlist | met |
| about 50,000 instances | 49,860 at ENTRIES = 124 after synthesis (run 01); 52,652 in the sign-off netlist count | met |
| DRC, LVS, routing, equivalence, crossings, gate simulation, coverage, mutants | pass in sign-off | met |

## Closed and open

Closed: the RTL (frozen since commit 086a06d: no run after it called for an RTL change), the testbench with its
reference model and link partner (twelve runs, coverage 96.9% of lines and 94.1% of branches, 29 of 30 and 19 of
20 mutants caught), the protocol models, constraints for both modes, the flow from synthesis to GDS with an ECO
stage, the hand-off views (`make handoff`), and CI (`make ci`, about 10 minutes on a clean clone).

Open, with their figures in signoff/pending: static IR drop, core clock skew at the SRAM clock pins, rx2
insertion delay, and the ten slew pins. The slew pins lie behind the scan inputs' port buffers, which the ECO
stage turned into weak hold buffers; an ECO round aiming 10% inside the slew limit, checked with
`signoff run --only electrical,slack,routing`, left the same ten pins. Two mutants survive
(runs/ and tb/README.rst name them). Global route spends part of the router's 25% reserve at macro edges; the
detailed router finishes clean there (runs 07 to 09). `make signoff` rebuilds everything from a clean checkout and
runs the sign-off command and the project's own checks; in this form it has not been run end to end, but each of
its steps has (runs 07 to 09).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/lib holds the SRAM, clock gate, clock mux and synchronizer wrappers |
| tb/ | top-level testbench, link partner, reference model, scan shift bench |
| doc/ | specification, interface, design review, integration notes, PIPE pin order |
| flow/ | constraints by mode and one layout script per stage |
| tools/ | the make includes and scripts that name the tools, with their versions (tools/README.rst) |
| scripts/ | the project's own checks and scripts (Gray bus and clock tree reports, floorplan check, SLVT share, bump points) |
| signoff/ | the sign-off configuration, the specification's locked limits and the pending list |
| model/ | protocol models in Murphi (`make model`, outside CI; needs Debian's rumur) |
| tests/cases/ | cases from the protocol models |
| runs/ | run table (runs.csv), sign-off figures (signoff.csv) and run records |

## Building and testing

The tools are those named in tools/README.rst, with OpenROAD, OpenSTA, Verilator, Yosys and KLayout, and the
installed `signoff` command, which alone signs the design off. `build/` may be a link to a cache folder.

    make ci                # the test command: bench, coverage and mutants; placement; equivalence; early sign-off; floorplan check
    make gds               # synthesis, floorplan, placement, clock trees, routing, ECO and GDS
    make handoff           # netlist, SPEF, LEF, Liberty at SS and FF, SDC for both modes
    make signoff           # everything from a clean build, then the sign-off command and the own checks

`bash .ci/run` installs what it needs and runs `make ci`.
