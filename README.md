# link_tracker

link_tracker is the transaction end of an x8, 16 GT/s cache-coherent host link, in ASAP7 at 800 MHz at the slow
corner (SS, 0.63 V, 100 C). Eight PIPE receive lanes, each on its own recovered clock, pass through elastic buffers
and deskew into the core clock. There a tracker of 124 transaction IDs orders fabric requests by a 15-bit line hash
and channel, sends them over the link, joins split responses with their data and replays retried requests. Eight
SRAM macros hold headers, staged read data and write payloads. The block is signed off flat as one level.

![placed layout](runs/17-placed.png)

*Placed layout of run 17 (commit 9b49ff2): replay SRAMs against the north edge east of the west column, header SRAMs
on the north edge, staging SRAMs on the south edge, the eight lane bands in the south of the west column and the
transmit domain above them. runs/17-routed.png shows the routed layout.*

**Signed off.** The closing run (run 17: `make signoff` on a fresh clone of commit 9b49ff2 with an empty build folder)
ended `SIGNOFF PASS link_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and every
one of the project's own checks passed in the same run. signoff/pending is empty. `signoff run --release` on the same
clone and build also ended SIGNOFF PASS (29 passed). doc/release.rst is the release note for release 1.0. Run 18
(`make signoff` on a fresh clone of commit 658ed55, the same layout) added the formal proofs that the one mutant the
benches leave alive, mutant 93, is equivalent inside the core. It ended `SIGNOFF PASS link_tracker: 27 passed`, with
the lock not compared there (the clone had no copy of the locked limits beside it), and every own check passed.
`signoff run --release` on the same clone and build, the lock included, ended `SIGNOFF PASS link_tracker: 29 passed`
(runs/18-mutant-93-proof.rst).

## Targets and results

Figures from run 17, the closing `make signoff` from a clean clone of commit 9b49ff2 (runs/17-closing-run.rst); run 18
built the same layout and recorded the same figures. The
SRAM views are typical-only, so every figure that rests on them (timing through the SRAMs, power, IR drop) is an
estimate.

| Target (specification) | Measured | Status |
|---|---|---|
| setup and hold, both modes, SS/TT/FF, 5% OCV | setup +50.6 ps, hold +7.5 ps worst (sign-off `slack` 36 of 36) | met |
| 35 ps / 60 ps setup and 8 ps hold uncertainty, port budgets | sign-off `sdc`, `clocks`, `exceptions`, `constrained` pass | met |
| Gray pointer bits at most 600 ps, spread at most 100 ps | worst bit 157.4 ps, worst spread 34.1 ps, at SS on extracted wires (own report) | met |
| elastic-buffer and FIFO data within 1,250 ps | worst 358.8 ps (own report) | met |
| rx insertion at most 200 ps, skew 80 ps | latest register 167.7 to 193.1 ps by lane at SS, skew at most 17.3 ps (own report) | met |
| core and tx insertion at most 350 ps, skew 80 ps | core 265.2 to 315.3 ps with the SRAM clock pins, skew 50.2 ps; tx 149.1 to 160.6 ps, 11.5 ps (own report) | met |
| static IR drop at most 2.5% per rail | VDD 2.24%, VSS 2.32% at the bump plan of signoff/power_sources.toml | met |
| slew, capacitance, fanout | sign-off `electrical` 13 of 13 | met |
| one request (header and 64 bytes) every 4 cycles | 3.78 cycles | met |
| one read completion every 4 cycles at a 620 ns round trip | 3.94 cycles at 622.1 ns | met |
| latency at most 15 core cycles | 12.87 cycles in the workload; 14.61 cycles worst over the latency sweep (latest lane 0, 3 or 7, skew 0 or 6 ns, +/-300 ppm) | met |
| SLVT at most 28% of cells | 1.58% of 69,962 standard cells in the routed design | met |
| die area at most 24,700 um2, 3:2, 53% starting utilization | 192.40 x 128.25 um (24,676 um2), 53.1% | met |
| 32 scan chains of at most 500 flops | 32 chains of 491 to 492 flops; the shift simulation of the final netlist passes | met |
| about 50,000 instances | 49,860 at ENTRIES = 124 after synthesis (run 01); 52,652 in the sign-off netlist count | met |
| DRC, LVS, routing, equivalence, crossings, gate simulation, coverage, mutants | pass in sign-off | met |
| every mutant killed or shown equivalent | 49 of 50 caught; mutant 93 (the packer's tail flush) proved equivalent inside the core by two formal proofs, run 18 (tb/README.rst) | met |

## Closed and open

Closed: the RTL (frozen since commit 086a06d; no run since has called for an RTL change), the testbench with its
reference model and link partner (twelve runs, coverage 97.2% of lines and 94.4% of branches, 49 of 50 mutants
caught, and the 50th, mutant 93, proved equivalent inside the core), the protocol models, constraints for both
modes, the flow from synthesis to GDS with an ECO stage, the hand-off views with their read-backs, and CI. The misses of run 09 are closed: static IR drop (the layer breakdown of
runs/11-grid-m7-m8.rst led to M8 straps at 10.8 um for each net and M9 straps twice as wide), core clock skew (SRAM
clock taps balanced to the registers' mean), rx insertion (each lane fenced into a band beside its pins) and the ten
slew pins (delay cells at the chain heads in place of weak port buffers). signoff/pending is empty.

Mutant 93 (the packer's tail flush with its empty-window term stuck at 1) survives every bench run. The equivalence
checker gave no answer on it in five attempts; two proofs with SymbiYosys and ABC's pdr (`make formal`, tests/formal/,
part of `make signoff` and `make ci`) show that the core's sources keep to the packer's append contract and that
behind that contract the mutant agrees with the packer at every port after a reset. The proofs say nothing of the
flit while its valid is low, and the sign-off command's mutants check, which runs only the benches, still counts it
as a survivor. tb/README.rst, section Mutation survivors, has the details and the self-test's counterexamples.

Open: no item is open. Margins to watch: rx7's latest register is 6.9 ps inside its 200 ps limit, the smallest margin
of the clock trees. Hold is +7.5 ps at its worst (shift mode, FF). The latency sweep runs inside the skew_align run, because the sign-off command allows twelve bench runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/lib holds the SRAM, clock gate, clock mux and synchronizer wrappers |
| tb/ | top-level testbench, link partner, reference model, scan shift bench |
| doc/ | specification, interface, design review, integration notes, PIPE pin order, release note |
| flow/ | constraints by mode and one layout script per stage |
| tools/ | the make includes and scripts that name the tools, with their versions (tools/README.rst) |
| scripts/ | the project's own checks and scripts (Gray bus and clock tree reports, hand-off read-backs, floorplan check, SLVT share, bump points, IR breakdown) |
| signoff/ | the sign-off configuration, the specification's locked limits and the pending list |
| model/ | protocol models in Murphi (`make model`, outside CI; needs Debian's rumur) |
| tests/cases/ | cases from the protocol models, inputs for the self-tests of the own checks, the packer's append contract |
| tests/formal/ | formal proofs for mutant 93 and their self-test (`make formal`) |
| runs/ | run table (runs.csv), sign-off figures (signoff.csv), run records, layout pictures and report excerpts |

## Building and testing

The tools are those named in tools/README.rst, with OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys and KLayout, and the
installed `signoff` command, which alone signs the design off. `build/` may be a link to a cache folder.

    make ci                # the test command: bench, coverage and mutants; placement; equivalence; early sign-off; floorplan check; formal proofs
    make gds               # synthesis, floorplan, placement, clock trees, routing, ECO and GDS
    make handoff           # netlist, SPEF, LEF, Liberty at SS and FF, SDC for both modes
    make signoff           # everything from a clean build, then the sign-off command and the own checks

`bash .ci/run` installs what it needs and runs `make ci`. On a clean clone of commit 5eff31d, with an empty HOME, it
passed all six steps in about 17 minutes, beside another sign-off run.
