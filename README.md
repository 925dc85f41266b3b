# link_tracker

link_tracker is the transaction end of an x8, 16 GT/s cache-coherent host link, in ASAP7 at 800 MHz at the slow
corner (SS, 0.63 V, 100 C). Eight PIPE receive lanes, each on its own recovered clock, pass through elastic buffers
and deskew into the core clock. There a tracker of 124 transaction IDs orders fabric requests by a 15-bit line hash
and channel, sends them over the link, joins split responses with their data and replays retried requests. Eight
SRAM macros hold headers, staged read data and write payloads. The block is about 50,000 instances and is signed off
flat as one level.

![placed layout](runs/02-first-placement.png)

*Placed layout of run 02 (commit 6e2e635): replay SRAMs north-west of centre, header SRAMs on the north edge, staging
SRAMs on the south edge, receive lanes and the transmit domain in the west column.*

## Targets and results

Figures come from the run named beside them; runs/ holds the records. Nothing is signed off yet: the design has
not reached routing, and the sign-off command has not been run whole.

| Target (specification) | Measured | Run |
|---|---|---|
| 800 MHz core at SS, 5% OCV | +105.7 ps setup slack at placement, ideal clocks | 02 |
| rx and tx at 500 MHz | rx +809 ps or better, tx met, at placement | 02 |
| Gray pointer bits at most 600 ps | +398 ps slack or better at placement (bound in the SDC) | 02 |
| about 50,000 instances | 49,860 at ENTRIES = 124 | 01 |
| flops under 16,000 (32 chains of 500) | 15,720 in 32 chains of 491 to 492, 9 lockup latches | 02 |
| SLVT at most 28% of cells | 2.04% after synthesis | 01 |
| 3:2 outline at 53% starting utilization | die 190.78 x 127.17 um, 53.1% | 02 |
| clock trees, routing, IR drop, DRC, LVS | not run yet | |
| throughput and 15-cycle latency | not measured yet | |

## Status

Closed: the RTL of every unit, the constraints for both modes, synthesis at full size, a placed floorplan that meets
setup at SS with ideal clocks, the placed netlist proved equal to the RTL.

Open: the top-level testbench on the RTL, clock trees, routing, GDS and the whole sign-off run; signoff/pending
lists each open item with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/lib holds the SRAM, clock gate, clock mux and synchronizer wrappers |
| tb/ | top-level testbench, link partner and reference model |
| doc/ | specification, interface, design review, integration notes, PIPE pin order |
| flow/ | constraints by mode and one layout script per stage |
| tools/ | the make includes and scripts that name the tools, with their versions (tools/README.rst) |
| signoff/ | the sign-off configuration and the specification's locked limits |
| model/ | protocol models (`make model`, outside CI) |
| runs/ | run table and run records |

## Building and testing

The tools are those named in tools/README.rst, with OpenROAD, OpenSTA, Verilator and the installed `signoff`
command, which alone signs the design off. `build/` may be a link to a cache folder.

    make synth place       # synthesis and the layout stages through placement
    make ci                # the test command: bench, placement, equivalence, early sign-off, floorplan check

`bash .ci/run` installs what it needs and runs `make ci`.
