# link_tracker

link_tracker is the transaction end of an x8, 16 GT/s cache-coherent host link, in ASAP7 at 800 MHz at the slow
corner (SS, 0.63 V, 100 C). Eight PIPE receive lanes, each on its own recovered clock, pass through elastic buffers
and deskew into the core clock. There a tracker of 124 transaction IDs orders fabric requests by a 15-bit line hash
and channel, sends them over the link, joins split responses with their data and replays retried requests. Eight
SRAM macros hold headers, staged read data and write payloads. Each block is signed off flat as one level.

This page describes release 1.5. It adds a second block, **link_tracker_south**: the design of release 1.4 laid out
again for the accelerator's second endpoint, whose PHY lanes come up from the chip's south edge. A hard block cannot
be turned by 90 degrees in this kit, so the derivative has its own outline, 2:3 with the long axis south to north,
and its own edges: link_tracker's turned counterclockwise, with the PIPE interface on the south edge, the fabric
channels on the north edge, core_clk at the middle of the west edge and the scan ports on the east edge. Its RTL and
bench are release 1.4's copies with the top module renamed (`make south-sources`), so ID_LIMIT is ordinary
synthesized logic there; ports, registers, clocks, modes, constraints and limits are link_tracker's. Both blocks can
stand in one chip: their views share no cell or module name but the kit's. link_tracker itself is unchanged:
release 1.3 and the release 1.4 ECO rebuild byte for byte. Releases 1.0, 1.1, 1.2, 1.3 and 1.4 rebuild from commits
9b49ff2, 32122ca, bda0e02, 90795bd and 077771f. doc/release.rst has a section for each release.

![link_tracker_south](runs/29-south-routed.png)

*link_tracker_south routed, with the SRAMs and lane bands labelled: the replay pair west of the middle above the
transmit row, the header pair at the north edge across the middle, the four staging banks stacked at the east edge,
the eight lane bands at the south edge, lane 0 eastmost. The picture is of run 29; run 31's final DEF is equal to it
byte for byte. The placed layout is runs/29-south-placed.png.*

**Signed off, release 1.5.** The closing run (run 31: `make signoff` on a fresh clone of commit bf9c806 with an empty
build folder and the locked files beside it, 72 minutes) rebuilt release 1.3 and the release 1.4 ECO byte for
byte (final DEF sha256 e0e83b1f... and dc9f3145..., own checks) and built link_tracker_south. The sign-off command
ended `SIGNOFF PASS link_tracker: 28 passed`, `SIGNOFF PASS link_tracker_eco: 30 passed` (frozen 7 of 7, goals 11 of 11, faults 3 of 3) and `SIGNOFF PASS link_tracker_south: 29 passed` (goals 6 of 6, faults 3 of 3); every one of the project's own
checks passed. signoff/pending is empty. `signoff run --release` on the same clone and build then ended `SIGNOFF PASS link_tracker: 29 passed`, `SIGNOFF PASS link_tracker_eco: 31 passed` and `SIGNOFF PASS link_tracker_south: 30 passed`, the record check comparing 24 of 24 figures in each (runs/31-release-excerpt.txt).
runs/31-closing-run.rst is the run's record and doc/release.rst the release note.

## Targets and results

Each block against its own targets, from run 31. The first column is the block that ships as release 1.4
(`link_tracker_eco`, the ECO on the release 1.3 layout), the second the derivative. The SRAM views are typical-only,
so every figure that rests on them (timing through the SRAMs, power, IR drop) is an estimate.

| Target | link_tracker, release 1.4 | link_tracker_south, release 1.5 | Status |
|---|---|---|---|
| SIGNOFF PASS from one clean `make signoff` | `link_tracker` 28 passed, `link_tracker_eco` 30 passed | `link_tracker_south` 29 passed | met |
| released layouts rebuilt byte for byte | release 1.3 final DEF e0e83b1f..., release 1.4 ECO final DEF dc9f3145... | (first release) | met |
| outline: 53% starting utilization, at most 24,700 um2 | 3:2, 191.160 x 127.440 um, 24,361 um2 | 2:3, 127.440 x 191.160 um, 24,361 um2 | met |
| edges | PIPE west, fabric east, core_clk north, scan south | PIPE south, fabric north, core_clk west, scan east | met (own floorplan check) |
| setup at least +50 ps (functional, SS) | +93.4 ps | +77.6 ps | met |
| hold above 0 in both modes at FF | +3.1 ps (shift), +6.3 ps (functional) | +4.5 ps (shift), +8.4 ps (functional) | met |
| rx insertion at most 200 ps with 20 ps margin, skew at most 80 ps | latest 171.3 ps (rx4), margin 28.7 ps | latest 168.9 ps (rx4), margin 31.1 ps, skew at most 19.7 ps | met |
| core and tx insertion at most 350 ps, skew at most 80 ps | core 304.0 to 347.0 ps, skew 43.0 ps; tx skew 6.4 ps | core 263.4 to 317.8 ps, skew 54.4 ps; tx 183.9 to 189.3 ps, skew 5.3 ps | met |
| Gray buses: 600 ps a bit, 100 ps spread, 1,250 ps for buffer words | pass (Gray bus report) | worst bit 182.4 ps, spread 49.4 ps, word 779.3 ps | met |
| latency at most 15 cycles, one request and one completion every 4 cycles | 12.87 cycles (at most 14.61 over the sweep); 3.78 and 3.94 cycles at 622.1 ns | the same | met |
| SLVT at most 28% of cells | 1.7% of the final layout's cells (release 1.4 RTL: 3.5% at synthesis) | 2.1% (3.5% at synthesis) | met |
| workload power at most 55 mW, static IR drop at most 2.5% | 37.71 mW, 1.12% | 37.54 mW, 1.98% | met |
| 32 chains of at most 500 flops | 491 to 492, all 32 shifted in simulation | 491 to 492, all 32 shifted in simulation | met |
| spare plan (kinds, counts, 25 um reach, lane and tx flops in their bands) | 34 groups; 54 spares used by the ECO | 33 groups, none used | met (own floorplan check) |
| metal-only ECO: frozen layers, no cell changed, only the fix's nets | frozen 7 of 7, 0 cells, 156 nets, LEF equal to release 1.3's | not applicable | met |
| planted ID_LIMIT faults fail the bench | 3 of 3 | 3 of 3 | met |
| DRC, LVS, routing, equivalence, rtl, crossings, gate simulation, coverage, mutants | pass | pass | met |
| views share no name but the kit's | 165 names in both blocks' views, all the kit's (own view-name check) | | met |
| CI about 20 minutes on a clean clone | 13 of 13 steps in 17.2 min (clean clone of bf9c806, empty HOME, run alone) | | met |

Rows that differ between the blocks, and why:

- Outline, edges and pin layers: the derivative's own requirement. Its PIPE and fabric pins lie on M5 and M7, the
  vertical layers of the pitch of link_tracker's M4 and M6; its clock and scan pins on M4 for link_tracker's M5.
  The die area is the same, because both are sized from the same netlist at the same utilization.
- SRAM placement: the kit allows R0 and MY only, so the SRAMs could not turn with the outline and were placed again
  from the data flow (specification, section Derivative link_tracker_south).
- Setup slack: link_tracker's worst path is the release 1.4 fix, +93.4 ps, on the release 1.3 layout; the
  derivative's is a fabric request input into the intake, +77.6 ps, on a layout of its own. Both meet +50 ps.
- Core tree: the derivative's root is at the west middle and its latest pin is a staging SRAM at the east edge;
  its tree is earlier (317.8 against 347.0 ps) and its skew larger (54.4 against 43.0 ps).
- IR drop: 1.98% against 1.12%, because the staging stack at the east edge lies outside the last bump column on
  this outline (design review, Release 1.5 review, R37).
- Spares: the same plan gives 33 groups on the derivative's outline (19 core) and 34 on link_tracker's (20 core).
  link_tracker's ECO used 54 of its spares; the derivative has ID_LIMIT in synthesized logic and uses none.
- ECO rows (frozen, cells changed, nets rerouted, LEF equal) apply to link_tracker's metal-only change only.

## Closed and open

Closed: every target above for both blocks; SIGNOFF PASS on all three configurations with the lock compared; the
release DEF checks; the project's own checks on the ECO database, as in release 1.4, and on link_tracker_south: the
floorplan and spare-plan check on its placed and final layouts with its self-test (20 bad copies, a pin on the wrong
edge and an SRAM turned R90 among them), the read-backs of its hand-off views with their self-test, the clock tree
report at SS, TT and FF in both modes, the Gray bus report with its self-test, the scan shift simulation of all 32
chains, the four-state simulation, the formal proofs and the scan path proof with their self-tests, and the view-name
check with its self-test (unrenamed views, a GDS merged without the via prefix, a missing SPEF, a cut GDS). The release
1.5 review (*Design review of link_tracker*, section Release 1.5 review) found R33 to R40; R33 and R34 are fixed by the
checks above, R35 to R38 are answered by run 29's and run 31's figures, R40 in the specification.

Open, as listed misses and weaknesses:

- The derivative's logic in the pin channels beyond the spares' reach was measured at placement (193 gates and 8
  registers beyond 25 um, R39) and not again on the final layout; the exemption of R28 covers it.
- The derivative's IR drop, 1.98%, leaves less room than link_tracker's; a denser M8 over the east strip would lower
  it and was not needed.
- From release 1.4: mutant 93 (the packer's tail flush) survives the benches and two formal proofs show it equivalent
  inside the core; the bench sees ID_LIMIT only at the ports (18-cycle window for a write, sweeps of about a cycle);
  the pipeline model's three new cases are not yet driven by the bench; a flit that writes both DATA_CREDITS and
  ID_LIMIT loses the DATA_CREDITS write in both blocks, as the interface states (the derivative keeps release 1.4's
  function); seven of the ECO's gates stand beyond 25 um of their site; the latest core_clk pin of the ECO reads
  8.2 ps later than in run 25, cause not traced.
- From release 1.3: the spares serve small fixes (R26, R27) and the channels hold logic beyond the reach (R28); hold
  in shift mode at FF is small (+3.1 ps in link_tracker, +4.5 ps in the derivative); the replay store check judges
  only the replay store and runs on release 1.3's bench; the gates on read_word_q and rx_flit_q save power only
  (R16); capture mode is neither timed nor simulated; the latency sweep runs inside the skew_align run.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/lib holds the SRAM, clock gate, clock mux and synchronizer wrappers |
| tb/ | top-level testbench, link partner, reference model, scan shift bench, replay store check (release 1.3) |
| eco/ | the layout steps of a metal-only change on a routed layout and the netlist query that finds its nets (eco/README.rst) |
| south/ | make targets of link_tracker_south (its copies, synthesis, layout, hand-off views, own checks, floorplan check and view-name check) |
| releases/ | sha256 of the released placed and final DEFs, and the make targets that compare a build with them (CI checks the placed DEFs) |
| doc/ | specification, interface, design review, integration notes, PIPE pin order and spare cell groups (both generated), release note |
| flow/ | constraints by mode, the spare plan, one layout script per stage, and the outline settings of each layout (flow/outlines) |
| tools/ | the make includes and scripts that name the tools, with their versions (tools/README.rst) |
| scripts/ | the project's own checks and scripts (Gray bus and clock tree reports, hand-off read-backs, scan path proof, floorplan and spare-plan check, documents check, spare table, spare map and review cases, SLVT share, bump points, IR breakdown, the view-name check, the derivative's sources and review cases, layout labels) |
| signoff/ | the sign-off configurations (link_tracker.toml, link_tracker_south.toml), the specification's locked limits for each block, the bump feed points of each layout and the pending list |
| model/ | protocol models in Murphi (`make model`, outside CI; needs Debian's rumur) |
| tests/ | cases from the protocol models, inputs for the self-tests of the own checks, the floorplan and documents checks' self-tests, the packer's append contract, and the formal proofs (tests/formal) |
| runs/ | run table (runs.csv), sign-off figures (signoff.csv), release figures (release-1.0, 1.1 and 1.3 figures generated by tools/release_figures.py; release-1.2-figures.json by eco/eco_figures.py of commit bda0e02), run records, layout pictures and report excerpts |

## Building and testing

The tools are those named in tools/README.rst, with OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys and KLayout, and the
installed `signoff` command, which alone signs the design off. `build/` may be a link to a cache folder.

    make ci                # the test command: the bench, coverage, mutants and planted faults of link_tracker and the faults on link_tracker_south's copies, the replay store check and the formal proofs side by side; both blocks' placements with their placed DEFs checked against the release's; both blocks' placed equivalence; both blocks' early sign-off; both floorplan checks with their self-tests, beside the documents check
    make docs-check        # every doc/*.rst rendered by docutils with warnings as errors, one line per file
    make gds               # link_tracker: synthesis, floorplan, spares, placement, clock trees, routing, ECO round and GDS
    make handoff           # netlist, SPEF, LEF, Liberty at SS and FF, SDC for both modes
    make south-sources     # link_tracker_south's copies of rtl/, tb/ and design.json, with the top renamed
    make south-layout      # link_tracker_south's synthesis and layout to GDS (flow/outlines/link_tracker_south.tcl)
    make south-handoff     # link_tracker_south's hand-off views
    make south-own-checks  # link_tracker_south's own checks, the view-name check included
    make placed-def-check  # link_tracker's placed DEF against the release's sha256 (south-placed-def-check for the derivative)
    make signoff           # everything from a clean build: both blocks side by side, the sign-off command on both and every own check of both

`bash .ci/run` installs what it needs and runs `make ci`, which prints the time of each step and group and the total.
Every CI step pins its tools to 4 threads. The placed DEF checks fail until the closing run's hashes are committed
under releases/. Left to `make signoff`: both layouts' clock trees, routing and hand-off views, the full sign-off runs
and every check that reads them. `make signoff` fails while no clock routing rule check has joined it
(`CLOCK_RULE_CHECKS`, *Tools*, section Hand-off and sign-off).
