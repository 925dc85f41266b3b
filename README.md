# link_tracker

link_tracker is the transaction end of an x8, 16 GT/s cache-coherent host link, in ASAP7 at 800 MHz at the slow
corner (SS, 0.63 V, 100 C). Eight PIPE receive lanes, each on its own recovered clock, pass through elastic buffers
and deskew into the core clock. There a tracker of 124 transaction IDs orders fabric requests by a 15-bit line hash
and channel, sends them over the link, joins split responses with their data and replays retried requests. Eight
SRAM macros hold headers, staged read data and write payloads. The block is signed off flat as one level.

This page describes release 1.1, which gates the SRAM port clocks and the wide register banks, orders the scan
chains after the clock tree and lets the die follow the smaller synthesized area. Release 1.0 (commit 9b49ff2)
stays rebuildable from its commit; doc/release.rst has a section for each release.

![placed layout](runs/21-placed.png)

*Placed layout of run 21 (commit 0b26b51, release 1.1): replay SRAMs against the north edge east of the west
column, header SRAMs on the north edge, staging SRAMs on the south edge, the eight lane bands in the south of the
west column and the transmit domain above them. runs/21-routed.png shows the routed layout.*

**Signed off, release 1.1.** The closing run (run 21: `make signoff` on a fresh clone of commit 0b26b51 with an
empty build folder and the locked files beside it) ended `SIGNOFF PASS link_tracker: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`, with the lock compared (3 of 3), and every one of the project's
own checks passed in the same run. signoff/pending is empty. `signoff run --release` on the same clone and build
ended SIGNOFF PASS (29 passed). runs/21-closing-run.rst is the run's record against release 1.0, and
doc/release.rst the release note.

## Targets and results

Figures from run 21 (runs/21-closing-run.rst), with release 1.0's from run 17 where they changed. The SRAM views
are typical-only, so every figure that rests on them (timing through the SRAMs, power, IR drop) is an estimate;
the power saved at the SRAM ports is such an estimate.

| Target | Release 1.1 (run 21) | Release 1.0 (run 17) | Status |
|---|---|---|---|
| setup and hold, both modes, SS/TT/FF, 5% OCV | setup +62.4 ps, hold +7.8 ps worst (sign-off `slack` 33 of 33) | +50.6 ps, +7.5 ps | met |
| 35 ps / 60 ps setup and 8 ps hold uncertainty, port budgets | sign-off `sdc`, `clocks`, `exceptions`, `constrained` pass | same | met |
| Gray pointer bits at most 600 ps, spread at most 100 ps | worst bit 189.3 ps, worst spread 75.0 ps, at SS on extracted wires (own report) | 157.4 ps, 34.1 ps | met |
| elastic-buffer and FIFO data within 1,250 ps | worst 807.5 ps (own report) | 358.8 ps | met |
| rx insertion at most 200 ps, skew 80 ps | latest register 143.7 to 172.0 ps by lane at SS, skew at most 12.1 ps (own report) | 167.7 to 193.1 ps, 17.3 ps | met |
| core and tx insertion at most 350 ps, skew 80 ps | core 275.7 to 317.6 ps with the SRAM clock pins, skew 41.9 ps; tx 183.9 to 191.7 ps, 7.8 ps (own report) | core 265.2 to 315.3 ps, 50.2 ps; tx 149.1 to 160.6 ps, 11.5 ps | met |
| static IR drop at most 2.5% per rail | VDD 1.14%, VSS 1.00% at the bump plan of signoff/power_sources.toml | 2.24%, 2.32% | met |
| slew, capacitance, fanout | sign-off `electrical` 13 of 13 | same | met |
| one request (header and 64 bytes) every 4 cycles | 3.78 cycles | same | met |
| one read completion every 4 cycles at a 620 ns round trip | 3.94 cycles at 622.1 ns | same | met |
| latency at most 15 core cycles | 12.87 cycles in the workload; 14.61 cycles worst over the latency sweep | same | met |
| SLVT at most 28% of cells | 1.60% of 55,364 standard cells in the routed design | 1.58% of 69,962 | met |
| die area at most 24,700 um2, 3:2, 53% starting utilization | 189.972 x 126.630 um (24,056 um2), from the synthesized area at 53% | 192.40 x 128.25 um (24,676 um2) | met |
| 32 scan chains of at most 500 flops | 32 chains of 491 to 492 flops; the shift simulation of the final netlist passes | same | met |
| about 50,000 instances | 48,334 at ENTRIES = 124 in the sign-off netlist count | 52,652 | met |
| DRC, LVS, routing, equivalence, crossings, gate simulation, coverage, mutants | pass in sign-off | same | met |
| release 1.1: workload power at most 55 mW | 37.53 mW (macros 26.04, of which 20.00 fixed; sequential 5.24, clock 3.48, combinational 2.78) | 65.26 mW | met |
| release 1.1: standard-cell area at least 8% below 10,804 um2 | 9,767.7 um2, 9.6% below | 10,803.8 um2 | met |
| release 1.1: at most 2,500 hold cells over both modes | 2,426 (functional 2,349, shift 77) | 12,697 | met |
| release 1.1: rx7's 6.9 ps margin kept or widened | smallest rx margin 28.0 ps (rx4, 172.0 ps); rx7 143.7 ps | 6.9 ps (rx7) | met |
| release 1.1: flops behind a clock gate | 12,951 of 15,734 (82.3%) | 10,911 (69.3%) | reported |
| every mutant killed or shown equivalent | 30 of 30 and 18 of 20 caught; mutant 93 proved equivalent inside the core; mutant 109 survives (below) | 49 of 50 | open: mutant 109 |

## Closed and open

Closed: every target of the specification and of release 1.1 in the table above, SIGNOFF PASS with the lock
compared, `signoff run --release`, and the project's own checks: the Gray bus report and its self-test, the clock
tree report at SS, TT and FF in both modes, the scan shift simulation of all 32 chains, the four-state simulation,
the read-backs of the hand-off views with their self-test, the formal proofs for mutant 93 with their self-test, and
the scan path proof with its self-test. The scan path proof (`make scan-proof`) stands behind the three hold
exceptions of the scan constraints that may lie inside one clock: every SE pin follows scan_en through buffers, no
SI pin reaches a flop's state with scan_en at 0 nor a D pin with scan_en at 1, and each lockup latch drives only
scan inputs.

Open, as listed misses and weaknesses:

- Mutant 109 of run 21's draw (rtl/core/flit_decoder.sv, the ORDER configuration write from message slot 3 stuck
  off) survives all twelve bench runs. No bench run observes an ORDER configuration written from slot 3 alone; the
  case it needs is a CONFIG flit that carries the ORDER register in slot 3, with a value that changes the order
  seen at the fabric. The testbench is locked for this release, so no test was added; the mutants check passes
  (18 of 20 control mutants, at least 70% asked). Release 1.0's records name mutant 93 as its only survivor, and
  whether mutant 109 was in that run's draw was not recorded.
- Mutant 93 (the packer's tail flush) survives the benches as in release 1.0; two formal proofs show it equivalent
  inside the core (tb/README.rst, section Mutation survivors). The sign-off mutants check, which runs only the
  benches, still counts it as a survivor.
- The gates on read_word_q and rx_flit_q save power only: with them held open the design behaves as release 1.0, so
  no bench or mutant can see them (*Design review of link_tracker*, Release 1.1 review, R16).
- Capture (scan_mode high, scan_en low) is neither timed nor simulated; only the functional and shift modes are.
- At the clock tree stage the placement estimate of the long scan_clk nets read shift-mode delays about twice the
  extracted ones, so the flow's shift-mode figures before routing are unreliable; the ECO stage and sign-off read
  the extracted wires.
- The replay store's read data holds only until the next access of its port (*Design review of link_tracker*, Release 1.1 review, R21); no test
  runs that statement.
- The latency sweep runs inside the skew_align run, because the sign-off command allows twelve bench runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/lib holds the SRAM, clock gate, clock mux and synchronizer wrappers |
| tb/ | top-level testbench, link partner, reference model, scan shift bench |
| doc/ | specification, interface, design review, integration notes, PIPE pin order, release note |
| flow/ | constraints by mode and one layout script per stage |
| tools/ | the make includes and scripts that name the tools, with their versions (tools/README.rst) |
| scripts/ | the project's own checks and scripts (Gray bus and clock tree reports, hand-off read-backs, scan path proof, floorplan check, SLVT share, bump points, IR breakdown) |
| signoff/ | the sign-off configuration, the specification's locked limits and the pending list |
| model/ | protocol models in Murphi (`make model`, outside CI; needs Debian's rumur) |
| tests/cases/ | cases from the protocol models, inputs for the self-tests of the own checks, the packer's append contract |
| tests/formal/ | formal proofs for mutant 93 and their self-test (`make formal`); the scan path proof's make include and cell harness (`make scan-proof`, `make scan-proof-selftest`) |
| runs/ | run table (runs.csv), sign-off figures (signoff.csv), release figures (release-1.0-figures.json, release-1.1-figures.json, generated by tools/release_figures.py), run records, layout pictures and report excerpts |

## Building and testing

The tools are those named in tools/README.rst, with OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys and KLayout, and the
installed `signoff` command, which alone signs the design off. `build/` may be a link to a cache folder.

    make ci                # the test command: bench, coverage and mutants; placement; equivalence; early sign-off; floorplan check; formal proofs
    make gds               # synthesis, floorplan, placement, clock trees, routing, ECO and GDS
    make handoff           # netlist, SPEF, LEF, Liberty at SS and FF, SDC for both modes
    make signoff           # everything from a clean build, then the sign-off command and the own checks

`bash .ci/run` installs what it needs and runs `make ci`. On a clean clone of commit 1ceb331, with an empty HOME, it
passed all six steps in 18.4 minutes, beside the release run of run 21. On commit 0b26b51 it had failed the floorplan
step, whose check still looked for the scan chain count where the release 1.1 scan refactor no longer keeps it;
commit 1ceb331 mends the check, which `make signoff` does not read (runs/21-closing-run.rst).
