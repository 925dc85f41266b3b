# link_tracker

link_tracker is the transaction end of an x8, 16 GT/s cache-coherent host link, in ASAP7 at 800 MHz at the slow
corner (SS, 0.63 V, 100 C). Eight PIPE receive lanes, each on its own recovered clock, pass through elastic buffers
and deskew into the core clock. There a tracker of 124 transaction IDs orders fabric requests by a 15-bit line hash
and channel, sends them over the link, joins split responses with their data and replays retried requests. Eight
SRAM macros hold headers, staged read data and write payloads. The block is signed off flat as one level.

This page describes release 1.3, a new layout that carries 1,256 spare cells in 34 groups, so that a later fix can
be made in metal alone. Its RTL is release 1.2's, whose returned staging credit is now merged into rtl/ and tb/.
Releases 1.0, 1.1 and 1.2 rebuild from commits 9b49ff2, 32122ca and bda0e02 (release 1.2 as an ECO on the release
1.1 layout). doc/release.rst has a section for each release.

![Spare groups](runs/25-spare-map.png)

*Release 1.3 of run 25 (commit be69540): core spare groups in red, transmit groups in orange and lane groups in
green, each with its 25 um reach drawn round it, over the placed cells. The pale blue areas are the SRAM pin
channels and the strip below the header pair, which take no spares; SRAMs are outlined in black.
runs/25-routed.png shows the routed layout.*

**Signed off, release 1.3.** The closing run (run 25: `make signoff` on a fresh clone of commit be69540 with an empty
build folder and the locked files beside it) ended `SIGNOFF PASS link_tracker: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`, and every one of the project's own checks passed. signoff/pending is empty.
`signoff run --release` on the same clone and build ended `SIGNOFF PASS link_tracker: 29 passed`, with the record check
comparing 24 of 24 figures. runs/25-closing-run.rst is the run's record and doc/release.rst the release note.

## Targets and results

Figures of release 1.3 from run 25 (runs/25-closing-run.rst), with release 1.2's from run 22. The SRAM views are
typical-only, so every figure that rests on them (timing through the SRAMs, power, IR drop) is an estimate.

| Target | Release 1.3 (run 25) | Release 1.2 (run 22) | Status |
|---|---|---|---|
| setup at least +50 ps (functional, SS), hold above 0 in both modes at FF, 5% OCV | setup +93.2 ps, hold +2.0 ps (shift) and +7.8 ps (functional), sign-off `slack` 33 of 33 | +64.8 ps, +7.7 ps | met |
| 35 ps / 60 ps setup and 8 ps hold uncertainty, port budgets | sign-off `sdc`, `clocks`, `exceptions`, `constrained` pass | same | met |
| Gray pointer bits at most 600 ps, spread at most 100 ps | worst bit 168.4 ps, worst spread 38.3 ps, at SS on extracted wires (own report) | 189.3 ps, 75.0 ps | met |
| elastic-buffer and FIFO data within 1,250 ps | worst 855.6 ps (own report) | 807.5 ps | met |
| rx insertion at most 200 ps with at least 20 ps margin, skew 80 ps | latest register 145.2 to 169.1 ps by lane at SS (margin 30.9 ps, rx4), skew at most 21.5 ps (own report) | 143.7 to 172.0 ps (28.0 ps), 12.1 ps | met |
| core and tx insertion at most 350 ps, skew 80 ps | core 302.4 to 338.8 ps with the SRAM clock pins, skew 36.4 ps; tx 170.1 to 175.7 ps, 5.6 ps (own report) | 275.7 to 317.6 ps, 41.9 ps; 183.9 to 191.7 ps, 7.8 ps | met |
| static IR drop at most 2.5% per rail | 1.12% on the worse rail at the bump plan of signoff/power_sources.toml | 1.14% | met |
| slew, capacitance, fanout | sign-off `electrical` 13 of 13 | same | met |
| one request (header and 64 bytes) every 4 cycles | 3.78 cycles | same | met |
| one read completion every 4 cycles at a 620 ns round trip | 3.94 cycles at 622.1 ns | same | met |
| latency at most 15 core cycles | 12.87 cycles in the workload | same | met |
| SLVT at most 28% of cells | 1.72%, counted in run 25's final DEF | 1.67% | met |
| die area at most 24,700 um2, 3:2, 53% starting utilization with the spares counted | 191.160 x 127.440 um (24,361 um2), 52.9% (floorplan check) | 189.972 x 126.630 um (24,056 um2) | met |
| 32 scan chains of at most 500 flops | 32 chains of 491 to 492 flops; the spare flops stay off the chains | same | met |
| about 50,000 instances, spares not counted | 48,436 in the sign-off size count of the synthesized netlist, which holds no spare | 48,436 (release 1.1: 48,208) | met |
| instances in the final layout, besides taps, fillers and decaps | 56,302 with the spares, 55,046 without | 55,454 | reported |
| DRC, LVS, routing, equivalence, crossings, gate simulation, coverage, mutants | pass in sign-off | same | met |
| workload power at most 55 mW | 37.70 mW | 37.55 mW | met |
| every mutant killed or shown equivalent | 30 of 30 and 19 of 20 caught; mutant 93 proved equivalent inside the core | same | met |
| spares: about 2% of the placed standard cells | 1,256 (106 flops, 818 gates, 332 ties), 2.18% of the other 57,532 with taps | | met |
| spares: every cell outside the channels and strips within 25 um of a full group of its region | farthest 21.8 um (floorplan check) | | met |
| spares: ties of their own group, at most 8 pins each; outputs open; FIXED; prefixed; flops ungated leaves of their region's clock | floorplan check passes on the placed and final layouts, with its self-test | | met |
| CI at most 20 minutes | 17.2 min for all seven steps (clean clone of commit 5e240b8, empty HOME, run alone) | 22.6 min | met |

The instance counts compare like with like: the sign-off `size` check counts the synthesized netlist's cells,
buffers and ties aside, which was 48,436 for release 1.2 and 48,208 for release 1.1. The final layout's count
includes the flow's buffers, hold cells and scan cells.

## Closed and open

Closed: every target above, SIGNOFF PASS with the lock compared, `signoff run --release`, and the project's own
checks on the release 1.3 database: the Gray bus report and its self-test, the clock tree report at SS, TT and FF in
both modes, the scan shift simulation of all 32 chains, the four-state simulation, the read-backs of the hand-off
views with their self-test, the formal proofs for mutant 93 with their self-test, the scan path proof with its
self-test, the floorplan and spare-plan check on the placed and final layouts with its self-test, and the replay
store check, which now runs on the merged RTL and bench. The scan path proof (`make scan-proof`) stands behind the
three hold exceptions of the scan constraints that may lie inside one clock. The spare cells needed no entry in the
sign-off configuration: structure, equivalence, rtl and crossings pass with them. The review of the spare plan is in
*Design review of link_tracker*, section Release 1.3 review, and its three findings are answered (R27 fixed by four
flops in every core group, R26 and R28 stated in the plan).

Open, as listed misses and weaknesses:

- Mutant 93 (the packer's tail flush) survives the benches; two formal proofs show it equivalent inside the core
  (tb/README.rst, section Mutation survivors). The sign-off mutants check, which runs only the benches, still counts
  it as a survivor.
- The bench's twelve runs took 44 s in run 23, over the 40 s that the sign-off command advises, and 32 s in run 25.
  Shortening them would change the locked bench files, so it stays listed.
- The release 1.2 bench sees a returned credit within 200 ns, not in its exact cycle, and three model cases keep
  small margins seen only by probes (tb/README.rst, Weaknesses).
- The spares serve small fixes: the release 1.2 patch could not be remade from them within 25 um, and 3 of the 44
  configuration registers have four spare core_clk flops within 25 um instead of eight (R26, R27).
- The pin channels and kept-free strips hold logic as well as buffers (about 1,450 cells), some of it beyond 25 um of
  a spare group; the plan leaves them out of the reach, because the channels between SRAMs are walled on three sides
  (R28).
- No fix has been made from the spares, so the timing of a metal-only fix is untried.
- Hold in shift mode at FF is +2.0 ps on the fab_req_data inputs, about 8 ps under the flow's own reading.
- The replay store check judges only the replay store.
- The gates on read_word_q and rx_flit_q save power only; no bench or mutant can see them (R16).
- Capture (scan_mode high, scan_en low) is neither timed nor simulated; only the functional and shift modes are.
- The latency sweep runs inside the skew_align run, because the sign-off command allows twelve bench runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/lib holds the SRAM, clock gate, clock mux and synchronizer wrappers |
| tb/ | top-level testbench, link partner, reference model, scan shift bench, replay store check |
| doc/ | specification, interface, design review, integration notes, PIPE pin order and spare cell groups (both generated), release note |
| flow/ | constraints by mode, the spare plan and one layout script per stage |
| tools/ | the make includes and scripts that name the tools, with their versions (tools/README.rst) |
| scripts/ | the project's own checks and scripts (Gray bus and clock tree reports, hand-off read-backs, scan path proof, floorplan and spare-plan check, documents check, spare table, spare map and review cases, SLVT share, bump points, IR breakdown) |
| signoff/ | the sign-off configuration (link_tracker.toml), the specification's locked limits, the bump plan and the pending list |
| model/ | protocol models in Murphi (`make model`, outside CI; needs Debian's rumur) |
| tests/ | cases from the protocol models, inputs for the self-tests of the own checks, the floorplan and documents checks' self-tests, the packer's append contract, and the formal proofs (tests/formal) |
| runs/ | run table (runs.csv), sign-off figures (signoff.csv), release figures (release-1.0, 1.1 and 1.3 figures generated by tools/release_figures.py; release-1.2-figures.json by eco/eco_figures.py of commit bda0e02), run records, layout pictures and report excerpts |

## Building and testing

The tools are those named in tools/README.rst, with OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys and KLayout, and the
installed `signoff` command, which alone signs the design off. `build/` may be a link to a cache folder.

    make ci                # the test command: bench, coverage and mutants, replay store check and formal proofs side by side; placement; equivalence; early sign-off; floorplan and spare-plan check with its self-test, beside the documents check with its self-test
    make docs-check        # every doc/*.rst rendered by docutils with warnings as errors, one line per file
    make gds               # synthesis, floorplan, spares, placement, clock trees, routing, ECO round and GDS
    make handoff           # netlist, SPEF, LEF, Liberty at SS and FF, SDC for both modes
    make spare-table       # doc/spare_groups.rst from the final layout
    make signoff           # everything from a clean build, the sign-off command and every own check

`bash .ci/run` installs what it needs and runs `make ci`. On a clean clone of commit 5e240b8, with an empty HOME
and without the locked files beside it, run alone, it passed all seven steps in 17.2 minutes. The function checks,
the replay store check and the formal proofs run side by side.
