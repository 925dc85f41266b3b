# link_tracker

link_tracker is the transaction end of an x8, 16 GT/s cache-coherent host link, in ASAP7 at 800 MHz at the slow
corner (SS, 0.63 V, 100 C). Eight PIPE receive lanes, each on its own recovered clock, pass through elastic buffers
and deskew into the core clock. There a tracker of 124 transaction IDs orders fabric requests by a 15-bit line hash
and channel, sends them over the link, joins split responses with their data and replays retried requests. Eight
SRAM macros hold headers, staged read data and write payloads. The block is signed off flat as one level.

This page describes release 1.2, which returns the staging credit of a DATA that the block ignores because of its
ID. It was made as a functional ECO on the routed layout of release 1.1: rtl/ and flow/ stay at release 1.1, eco/
holds the RTL and testbench patches and the ECO's scripts, and make rebuilds release 1.1 exactly before it applies
them. Release 1.1 (commit 32122ca) and release 1.0 (commit 9b49ff2) stay rebuildable from their commits;
doc/release.rst has a section for each release.

![ECO map](runs/22-eco-map.png)

*Release 1.2 ECO of run 22 (commit 17be5bd) on the release 1.1 layout: the 131 added cells in red, the 34 start
cells that the timing repair resized or pushed aside in blue, SRAM outlines in black. Most new cells sit in the
channel south of the replay SRAMs, where the match unit is placed; the blue group at the east edge is the port
buffer of fab_cpl_ready and its neighbours. runs/21-placed.png and runs/21-routed.png show the release 1.1 layout,
which the ECO keeps.*

**Signed off, release 1.2.** The closing run (run 22: `make signoff` on a fresh clone of commit 17be5bd with an
empty build folder and the locked files beside it) rebuilt release 1.1 byte for byte and ended `SIGNOFF PASS
link_tracker: 28 passed`, then made the ECO and ended `SIGNOFF PASS link_tracker_eco: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record`, with the frozen check against the release 1.1 layout passing. Every one
of the project's own checks on the ECO database passed in the same run. signoff/pending is empty. `signoff run --release` on the same clone and build ended SIGNOFF PASS for both
(29 and 30 passed, the record check comparing 24 of 24 figures each).
runs/22-release-1.2-eco.rst is the run's record against release 1.1, and doc/release.rst the release note.

## Targets and results

Figures of release 1.2 from run 22 (runs/22-release-1.2-eco.rst), with release 1.1's from run 21 where they changed.
The SRAM views are typical-only, so every figure that rests on them (timing through the SRAMs, power, IR drop) is
an estimate.

| Target | Release 1.2 (run 22) | Release 1.1 (run 21) | Status |
|---|---|---|---|
| setup and hold, both modes, SS/TT/FF, 5% OCV | setup +64.8 ps, hold +7.7 ps worst (sign-off `slack` 33 of 33) | +62.4 ps, +7.8 ps | met |
| 35 ps / 60 ps setup and 8 ps hold uncertainty, port budgets | sign-off `sdc`, `clocks`, `exceptions`, `constrained` pass | same | met |
| Gray pointer bits at most 600 ps, spread at most 100 ps | worst bit 189.3 ps, worst spread 75.0 ps, at SS on extracted wires (own report) | same | met |
| elastic-buffer and FIFO data within 1,250 ps | worst 807.5 ps (own report) | same | met |
| rx insertion at most 200 ps, skew 80 ps | latest register 143.7 to 172.0 ps by lane at SS, skew at most 12.1 ps (own report) | same | met |
| core and tx insertion at most 350 ps, skew 80 ps | core 275.7 to 317.6 ps with the SRAM clock pins, skew 41.9 ps; tx 183.9 to 191.7 ps, 7.8 ps (own report) | same | met |
| static IR drop at most 2.5% per rail | VDD 1.14%, VSS 1.00% at the bump plan of signoff/power_sources.toml | same | met |
| slew, capacitance, fanout | sign-off `electrical` 13 of 13 | same | met |
| one request (header and 64 bytes) every 4 cycles | 3.78 cycles | same | met |
| one read completion every 4 cycles at a 620 ns round trip | 3.94 cycles at 622.1 ns | same | met |
| latency at most 15 core cycles | 12.87 cycles in the workload | same | met |
| SLVT at most 28% of cells | 1.67% of 55,454 standard cells, counted in run 22's final DEF | 1.60% of 55,364 | met |
| die area at most 24,700 um2, 3:2, 53% starting utilization | 189.972 x 126.630 um (24,056 um2), release 1.1's outline | same | met |
| 32 scan chains of at most 500 flops | 32 chains of 491 to 492 flops; the ECO adds no flop; the shift simulation of the final netlist passes | same | met |
| about 50,000 instances | 48,436 at ENTRIES = 124 in the sign-off netlist count | 48,334 | met |
| DRC, LVS, routing, equivalence, crossings, gate simulation, coverage, mutants | pass in sign-off | same | met |
| workload power at most 55 mW | 37.55 mW | 37.53 mW | met |
| every mutant killed or shown equivalent | 30 of 30 and 19 of 20 caught; mutant 93 proved equivalent inside the core | 18 of 20; mutant 109 survived | met |
| release 1.2: SIGNOFF PASS of the ECO with the frozen check passing | SIGNOFF PASS link_tracker_eco, frozen 7 of 7 | | met |
| release 1.2: release 1.1 still SIGNOFF PASS | SIGNOFF PASS link_tracker, final DEF equal to release 1.1's | | met |
| release 1.2: at most 300 cells added | 131 (patch 109, timing repair 22) | | met |
| release 1.2: at most 50 start cells moved | 34 (15 resized, 19 pushed aside), by at most 3.1 um | | met |
| release 1.2: at most 2% of nets rerouted | 739 of 56,790 (1.3%) | | met |
| release 1.2: setup slack at least +50 ps | +64.8 ps (functional, SS) | | met |
| release 1.2: smallest rx insertion margin at least 20 ps | 28.0 ps (rx4, 172.0 ps) | | met |
| release 1.2: LEF equal to release 1.1's | byte for byte (`make eco-lef-equal`) | | met |
| release 1.2: ECO run time against a full rebuild | 184 s from synthesis of the patch to GDS, against 283 s for the rebuild | | reported |

## Closed and open

Closed: every target of the specification and of releases 1.1 and 1.2 in the table above, SIGNOFF PASS of both
configurations with the lock compared, `signoff run --release` on both, and the project's own checks on the release 1.2 database: the Gray
bus report and its self-test, the clock tree report at SS, TT and FF in both modes, the scan shift simulation of all
32 chains, the four-state simulation, the read-backs of the hand-off views with their self-test, the formal proofs
for mutant 93 with their self-test, the scan path proof with its self-test, the patch's self-test, the LEF
comparison with release 1.1, and the replay store check (`make store-check`). The scan path proof (`make
scan-proof`) stands behind the three hold exceptions of the scan constraints that may lie inside one clock: every SE
pin follows scan_en through buffers, no SI pin reaches a flop's state with scan_en at 0 nor a D pin with scan_en at
1, and each lockup latch drives only scan inputs. Mutant 109, which survived release 1.1, is caught by a CONFIG flit
that writes ORDER from slot 3 (`+test=config`), and the eight counterexamples of the messages model for release 1.2
are bench cases.

Open, as listed misses and weaknesses:

- Mutant 93 (the packer's tail flush) survives the benches as in release 1.0; two formal proofs show it equivalent
  inside the core (tb/README.rst, section Mutation survivors). The sign-off mutants check, which runs only the
  benches, still counts it as a survivor.
- The release 1.2 bench sees a returned credit within 200 ns, not in its exact cycle. Which sweep steps gather two
  or three credits in one cycle, or drop a gathered credit at link down, was seen only by a probe outside the bench.
  credits_reuse and credits_blind keep 5 and 6 core cycles of margin and credits_rewrite one, seen only with print
  statements; credits_uncredited is driven only in its easier form (tb/README.rst, Weaknesses).
- The twelve bench runs took 44 s in run 22, over the 40 s that the sign-off command advises for gate-level runs
  and mutants.
- The replay store check judges only the replay store, and runs on the release 1.1 RTL and bench only.
- The ECO's functional patch chooses among equal nets by logic depth, not by their timing, so the new logic missed
  setup by 110.7 ps before the repair, which then resized 141 start cells and moved 34.
- The gates on read_word_q and rx_flit_q save power only: with them held open the design behaves as release 1.0, so
  no bench or mutant can see them (*Design review of link_tracker*, Release 1.1 review, R16).
- Capture (scan_mode high, scan_en low) is neither timed nor simulated; only the functional and shift modes are.
- At the clock tree stage the placement estimate of the long scan_clk nets read shift-mode delays about twice the
  extracted ones, so the flow's shift-mode figures before routing are unreliable; the ECO stage and sign-off read
  the extracted wires.
- The latency sweep runs inside the skew_align run, because the sign-off command allows twelve bench runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/lib holds the SRAM, clock gate, clock mux and synchronizer wrappers |
| tb/ | top-level testbench, link partner, reference model, scan shift bench, replay store check (release 1.1; release 1.2's bench is eco/credit_return_tb.patch) |
| doc/ | specification, interface, design review, integration notes, PIPE pin order, release note |
| flow/ | constraints by mode and one layout script per stage |
| tools/ | the make includes and scripts that name the tools, with their versions (tools/README.rst) |
| scripts/ | the project's own checks and scripts (Gray bus and clock tree reports, hand-off read-backs, scan path proof, floorplan check, SLVT share, bump points, IR breakdown) |
| signoff/ | the sign-off configurations of release 1.1 (link_tracker.toml) and of the release 1.2 ECO (link_tracker_eco.toml), the specification's locked limits and the pending list |
| eco/ | the release 1.2 patches of the RTL and the testbench, the ECO's layout scripts and functional patch, the release 1.1 final DEF's hash and the ECO figures script |
| model/ | protocol models in Murphi (`make model`, outside CI; needs Debian's rumur) |
| tests/cases/ | cases from the protocol models, inputs for the self-tests of the own checks, the packer's append contract |
| tests/formal/ | formal proofs for mutant 93 and their self-test (`make formal`); the scan path proof's make include and cell harness (`make scan-proof`, `make scan-proof-selftest`) |
| runs/ | run table (runs.csv), sign-off figures (signoff.csv), release figures (release-1.0-figures.json and release-1.1-figures.json, generated by tools/release_figures.py; release-1.2-figures.json, generated by eco/eco_figures.py), run records, layout pictures and report excerpts |

## Building and testing

The tools are those named in tools/README.rst, with OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys and KLayout, and the
installed `signoff` command, which alone signs the design off. `build/` may be a link to a cache folder.

    make ci                # the test command: bench, coverage and mutants; release 1.2 design and bench; replay store check; placement; equivalence; early sign-off; floorplan check; formal proofs
    make gds               # release 1.1: synthesis, floorplan, placement, clock trees, routing, ECO and GDS
    make eco-layout        # release 1.2: the ECO on release 1.1's routed database (build/eco/layout)
    make eco-handoff       # release 1.2's netlist, SPEF, LEF, Liberty at SS and FF, SDC for both modes
    make signoff           # both releases from a clean build, the sign-off command on both, the own checks on release 1.2

`bash .ci/run` installs what it needs and runs `make ci`. On a clean clone of commit b17dc29, with an empty HOME and
without the locked files beside it, it passed all eight steps in 25.3 minutes while both release runs of run 22
shared the machine. On a clean clone of commit c9957f8, run alone in the same way, it passed all eight steps in 22.6
minutes.
