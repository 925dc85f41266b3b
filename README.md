# link_tracker

link_tracker is the transaction end of an x8, 16 GT/s cache-coherent host link, in ASAP7 at 800 MHz at the slow
corner (SS, 0.63 V, 100 C). Eight PIPE receive lanes, each on its own recovered clock, pass through elastic buffers
and deskew into the core clock. There a tracker of 124 transaction IDs orders fabric requests by a 15-bit line hash
and channel, sends them over the link, joins split responses with their data and replays retried requests. Eight
SRAM macros hold headers, staged read data and write payloads. The block is signed off flat as one level.

This page describes release 1.4. It adds one configuration register, ID_LIMIT (register 3), which caps the
transaction IDs in flight, and it is the block's first metal-only change: 54 of the 1,256 spare cells of the release
1.3 layout are wired up in M2 to M7 and their vias, and no cell is added, removed, resized or moved. rtl/, tb/ and
flow/ stay release 1.3's, which make rebuilds byte for byte; the RTL and bench changes are patches in eco/ that make
applies to copies, and the ECO is a script on the release 1.3 routed database (eco/). Releases 1.0, 1.1, 1.2 and 1.3
rebuild from commits 9b49ff2, 32122ca, bda0e02 and 90795bd. doc/release.rst has a section for each release.

![Fix](runs/28-fix-map.png)

*Release 1.4 of run 28 (commit 6b1a326): the 54 spare cells of the fix in red and its wires over the release 1.3
layout, new nets in blue and rerouted existing nets in orange; the other spares are dark grey, the SRAMs outlined.*

**Signed off, release 1.4.** The closing run (run 28: `make signoff` on a fresh clone of commit 6b1a326 with an empty
build folder and the locked files beside it) rebuilt release 1.3 byte for byte (its final DEF's sha256 equals run
25's) and ended `SIGNOFF PASS link_tracker: 28 passed` for release 1.3 and `SIGNOFF PASS link_tracker_eco: 30 passed;
not applicable: antenna, rebuilt, levels, record` for the ECO, with frozen 7 of 7, goals 11 of 11 and faults 3 of 3;
every one of the project's own checks passed. signoff/pending is empty. `signoff run --release` on the same clone and build then ended `SIGNOFF PASS link_tracker: 29 passed` and
`SIGNOFF PASS link_tracker_eco: 31 passed`, the record check comparing 24 of 24 figures in each. runs/28-closing-run.rst is the
run's record and doc/release.rst the release note.

## Targets and results

Figures of release 1.4 from run 28 (runs/28-closing-run.rst), with release 1.3's from run 25. The SRAM views are
typical-only, so every figure that rests on them (timing through the SRAMs, power, IR drop) is an estimate.

| Target | Release 1.4 (run 28) | Release 1.3 (run 25) | Status |
|---|---|---|---|
| SIGNOFF PASS of release 1.3 rebuilt and of the ECO, from one clean `make signoff` | `link_tracker` 28 passed, `link_tracker_eco` 30 passed | `link_tracker` 28 passed | met |
| release 1.3 rebuilt byte for byte | final DEF sha256 e0e83b1f... as run 25 (own base DEF check) | | met |
| frozen: base layers, clock tree, pins, pin order, outline, M8 and M9 | sign-off `frozen` 7 of 7, no except entry | | met |
| no cell added, removed, resized or moved | 0, 0, 0, 0 (sign-off goals; own DEF compare: no component differs) | | met |
| only the fix's nets rerouted, no clock net | 156 nets, all named by the mapping, no clock net (goal and own DEF compare) | | met |
| M8 and M9 unchanged, M1 only at the fix's pin accesses, layers listed | M2 to M7 and V1 to V6 changed; M1, M8, M9 and every base layer unchanged (own GDS layer compare) | | met |
| setup at least +50 ps (functional, SS), hold above 0 in both modes at FF | setup +93.4 ps (hold decision +76.0 ps), hold +3.1 ps (shift) and +6.3 ps (functional) | +93.2 ps, +2.0 ps and +7.8 ps | met |
| rx insertion at most 200 ps with at least 20 ps margin, skew 80 ps | latest register 146.7 to 171.3 ps by lane (margin 28.7 ps, rx4), skew at most 21.5 ps | 30.9 ps | met |
| core and tx insertion at most 350 ps, skew 80 ps | core 304.0 to 347.0 ps, skew 43.0 ps; tx 171.3 to 177.7 ps, skew 6.4 ps | core 302.4 to 338.8 ps, 36.4 ps | met |
| workload power at most 55 mW, static IR drop at most 2.5% | 37.71 mW, 1.12% | 37.70 mW, 1.12% | met |
| read rate of the full table unchanged at no limit | one completion every 3.94 cycles at a 622.1 ns round trip | same | met |
| read rate at a binding limit: max(4, T / (L x 1.25 ns)) within 2% plus one cycle | ID_LIMIT 8, IDs living 300.4 ns: a read every 30.40 cycles against 30.04, at most 8 IDs in flight | | met |
| the LEF equal to release 1.3's | byte for byte (own check) | | met |
| planted faults in the new logic fail the bench | 3 of 3 (compare stuck at no limit, register 3 decode removed, reset gate removed) | | met |
| DRC, LVS, routing, equivalence, rtl, crossings, gate simulation, coverage, mutants | pass in sign-off on both configurations; mutants 30 of 30 and 19 of 20 | same | met |
| bench within the 40 s that the sign-off command advises | no note in run 28 | 32 s | met |
| CI at most 20 minutes | 19.7 min for all nine steps (clean clone of 6b1a326, empty HOME, beside run 28) | 17.2 min | met |

The spare cells: 54 of 1,256 used (9 flops, 45 gates) in groups c02, c03, c05 to c10 and c12 to c15; 1,202 are left.
doc/spare_groups.rst marks them per group.

## Closed and open

Closed: every target above; SIGNOFF PASS on both configurations with the lock compared; the project's own checks on
the ECO database (the base DEF check, the DEF compare of every net, the GDS layer compare, the spare table with the
used spares, the floorplan and spare-plan check with the fix's spare list, the LEF equality, the read-backs of the
hand-off views, the Gray bus report, the clock tree report at SS, TT and FF in both modes, the scan shift simulation
of all 32 chains, the four-state simulation, the formal proofs and the scan path proof) with their self-tests, the
mapping's own simulation with its self-test, and the replay store check. The release 1.4 review (*Design review of
link_tracker*, section Release 1.4 review) found R29 to R32; R29 and R30 are fixed in the mapping, R31 and R32 in the
specification and the bench. The pipeline model checks the limit (`make model`).

Open, as listed misses and weaknesses:

- Mutant 93 (the packer's tail flush) survives the benches; two formal proofs show it equivalent inside the core
  (tb/README.rst, section Mutation survivors).
- The bench sees the limit only at the ports: it allows 18 cycles from a write's flit to its effect where the design
  takes about 7, its sweeps resolve about a cycle, slow reuse of an ID is seen only within 4 cycles, and no case
  writes ID_LIMIT as the link goes down.
- The pipeline model's three new cases (tests/cases/model_*.txt) are not yet driven by the bench.
- A flit that writes both DATA_CREDITS and ID_LIMIT loses the DATA_CREDITS write, as the interface states, because
  the spares could not give the decoder a second value path.
- Seven of the fix's gates stand beyond 25 um of their site, and the groups by the decoder and the free-ID select have
  given up most of their complex gates and flops (doc/release.rst, Open items).
- The latest core_clk pin (an SRAM write clock) reads 8.2 ps later in the ECO's clock tree report than in run 25's,
  with no clock net rerouted; the cause was not traced.
- From release 1.3: the spares serve small fixes (R26, R27) and the channels hold logic beyond the reach (R28); hold
  in shift mode at FF is small (+3.1 ps); the replay store check judges only the replay store; the gates on
  read_word_q and rx_flit_q save power only and no bench or mutant can see them (R16); capture mode is neither timed
  nor simulated; the latency sweep runs inside the skew_align run.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/lib holds the SRAM, clock gate, clock mux and synchronizer wrappers |
| tb/ | top-level testbench, link partner, reference model, scan shift bench, replay store check (release 1.3) |
| eco/ | release 1.4: the RTL and bench patches, the planted faults, the fix's mapping onto the spares and the layout steps of the metal-only ECO, the own checks of the fix, the figures |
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

    make ci                # the test command: the release 1.4 bench, coverage, mutants and faults, the replay store check and the formal proofs side by side; the release 1.3 lock and bench beside placement; equivalence; early sign-off; floorplan and spare-plan check with its self-test, beside the documents check with its self-test
    make docs-check        # every doc/*.rst rendered by docutils with warnings as errors, one line per file
    make gds               # synthesis, floorplan, spares, placement, clock trees, routing, ECO round and GDS
    make handoff           # netlist, SPEF, LEF, Liberty at SS and FF, SDC for both modes
    make spare-table       # doc/spare_groups.rst from the final layout
    make eco-layout        # release 1.4: the patched copies, their synthesis and the metal-only ECO on the release 1.3 layout
    make eco-handoff       # the ECO's hand-off views
    make signoff           # everything from a clean build: release 1.3 and the ECO, the sign-off command on both and every own check

`bash .ci/run` installs what it needs and runs `make ci`. On a clean clone of commit 6b1a326, with an empty HOME
and without the locked files beside it, it passed all nine steps in 19.7 minutes while run 28 shared the machine. The
release 1.4 function checks (bench, coverage, mutants, planted faults), the replay store check and the formal proofs
run side by side.
