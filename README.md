# link_tracker

link_tracker is the transaction end of an x8, 16 GT/s cache-coherent host link, in ASAP7 at 800 MHz at the slow
corner (SS, 0.63 V, 100 C). Eight PIPE receive lanes, each on its own recovered clock, pass through elastic buffers
and deskew into the core clock. There a tracker of 124 transaction IDs orders fabric requests by a 15-bit line hash
and channel, sends them over the link, joins split responses with their data and replays retried requests. Eight
SRAM macros hold headers, staged read data and write payloads. Each block is signed off flat as one level.

This page describes release 1.6, the next stepping of both blocks from one RTL. The chip takes two endpoints:
**link_tracker**, whose PHY lanes arrive from the west, and **link_tracker_south**, the same design in an outline
turned by 90 degrees for the endpoint whose lanes come up from the south edge. Release 1.4's ID_LIMIT register is
now part of rtl/, with a value register of its own, so every register written by a flit takes the value of its own
last CONFIG slot (a flit that writes DATA_CREDITS and ID_LIMIT sets both). Both blocks are laid out afresh with
their released abstracts kept (die, rows, pins and pin layers of release 1.3 and release 1.5), with spare groups in
the SRAM channels, a core clock tree aimed at 335 ps and the clock trunks routed at double spacing. Releases 1.0 to
1.5 rebuild from commits 9b49ff2, 32122ca, bda0e02, 90795bd, 077771f and 6ce8411 (doc/release.rst).

![link_tracker](runs/33-routed.png)

*link_tracker routed (run 33), with the SRAMs and lane bands labelled: lanes at the west edge, the replay pair,
the header pair at the north edge and the staging banks at the south edge. link_tracker_south is
runs/33-south-routed.png; the placed layouts are runs/33-placed.png and runs/33-south-placed.png.*

**Signed off, release 1.6.** The closing run (run 34: `make signoff` on a fresh clone of commit 0c961e2 with an
empty build folder and the locked files beside it, 50 minutes) built both blocks and ended `SIGNOFF PASS
link_tracker: 29 passed` and `SIGNOFF PASS link_tracker_south: 29 passed`, each with goals 6 of 6 and the four
planted faults caught; every one of the project's own checks passed on both. signoff/pending is empty. `signoff run --release` on
the same clone and build then ended `SIGNOFF PASS link_tracker: 30 passed` and `SIGNOFF PASS link_tracker_south: 30
passed`, the record check comparing 24 of 24 figures in each (runs/34-release-excerpt.txt).
Both blocks' placed and final DEFs are equal byte for byte to run 33's, whose pictures are above, and their sha256
lie in releases/. runs/34-closing-run.rst is the run's record and doc/release.rst the release note.

## Targets and results

Each block against its own targets, from run 34, the closing run, whose layouts are run 33's. The SRAM views are typical-only, so every figure that rests on
them (timing through the SRAMs, power, IR drop) is an estimate.

| Target | link_tracker | link_tracker_south | Status |
|---|---|---|---|
| SIGNOFF PASS from one clean `make signoff` | 29 passed (run 34) | 29 passed (run 34) | met |
| abstract: die, rows and pins of the released LEF | equal to release 1.3's (own abstract check) | equal to release 1.5's | met |
| outline at 53% starting utilization (within 0.5 points), at most 24,700 um2 | 191.160 x 127.440 um, 24,361 um2, 53.1% | 127.440 x 191.160 um, 24,361 um2, 53.1% | met |
| setup at least +50 ps (functional, SS) | +120.9 ps | +114.4 ps | met |
| hold above 0 in both modes at FF | +6.0 ps (functional), +8.4 ps (shift) | +6.4 ps (functional), +10.4 ps (shift) | met |
| rx insertion at most 200 ps with 20 ps margin, skew at most 80 ps | latest 159.4 ps (rx3), margin 40.6 ps | latest 166.0 ps (rx3), margin 34.0 ps; skew at most 31.5 ps | met |
| core and tx insertion at most 350 ps, skew at most 80 ps | core 262.2 to 317.9 ps, skew 55.7 ps; tx 166.7 to 176.7 ps, skew 10.0 ps | core 257.1 to 294.0 ps, skew 36.8 ps; tx 181.6 to 190.4 ps, skew 8.8 ps | met |
| core insertion at most 335 ps at SS over every register and SRAM clock pin | 317.9 ps | 294.0 ps | met (own clock tree report) |
| clock nets above the leaves at double spacing | every segment (own clock routing rule check) | every segment | met |
| Gray buses: 600 ps a bit, 100 ps spread, 1,250 ps for buffer words | worst bit 156.3 ps, spread 28.9 ps, word 831.1 ps | worst bit 158.2 ps, spread 22.2 ps, word 752.6 ps | met |
| latency at most 15 cycles, one request and one completion every 4 cycles | 12.87 cycles (at most 14.61 over the sweep); 3.78 and 3.94 cycles at 622.1 ns | the same | met |
| SLVT at most 28% of cells | 1.6% of the final layout's cells | 2.2% | met |
| workload power at most 55 mW, static IR drop at most 2.5% per rail | 37.79 mW, 1.12% | 37.63 mW, 1.98% | met |
| 32 chains of at most 500 flops | 32 chains, all shifted in simulation | the same | met |
| every standard cell within 25 um of a spare group of its kinds, channels included | 41 groups, farthest cell 22.4 um | 41 groups, farthest cell 22.1 um | met (own floorplan check) |
| planted ID_LIMIT faults fail the bench | 4 of 4 | 4 of 4 | met |
| DRC, LVS, routing, equivalence, rtl, crossings, gate simulation, coverage, mutants | pass | pass | met |
| views share no name but the kit's | 157 names in both blocks' views, all the kit's (own view-name check) | | met |
| CI about 20 minutes on a clean clone | 13 of 13 steps in 20.0 min (clean clone of dff0d9d, empty HOME, run alone); both placed DEFs equal to releases/ | | met |

Rows that differ between the blocks, and why:

- Outline, edges and pin layers: link_tracker_south's own requirement. Its PIPE and fabric pins lie on M5 and M7,
  the vertical layers of the pitch of link_tracker's M4 and M6.
- SRAM placement: the kit allows R0 and MY only, so the derivative's SRAMs were placed again from the data flow
  (specification, section Derivative link_tracker_south), and its channels differ (12 groups in link_tracker's
  channels and strips, 11 in the derivative's).
- Core tree: the roots are at the middle of the north and west edges. link_tracker's tree is later (317.9 against
  294.0 ps) and its SRAM pins early against its registers, so its skew is larger (55.7 against 36.8 ps); the later registers were not traced
  (runs/33-both-blocks-first.rst).
- IR drop: the derivative's staging stack lies east of the last bump column on its outline (design review, Release
  1.5 review, R37), so its VSS drop is higher.

## Closed and open

Closed: every target above for both blocks; SIGNOFF PASS on both configurations with the lock compared; the
register rule of release 1.6 with its bench checks (a flit of both registers in each order and beside a held ORDER
write, the pipeline model's three cases driven, the limit's effect held to 14.0 ns after the pins instead of 18
cycles); the four planted faults on both configurations; the released abstracts held by the floorplan check and the
abstract check; the spare groups in every channel and strip; the core tree under 335 ps with the late staging SRAM
clocks traced to the taps' reach and given branches of their own (run 32); the clock routing rule and its check;
and every own check of both blocks, each with its self-test. The release 1.6 review (*Design review of
link_tracker*, section Release 1.6 review) found R42 to R49; R42 to R46, R48 and R49 are answered there with the
commits and runs that cover them.

Open, as listed misses and weaknesses:

- R47, in part: the bench holds an ID_LIMIT write's effect only to the latest d + 3 (14.0 ns after the pins), so a
  limit used one cycle late or one cycle early still passes. An exact check that dates d by a completion in the same
  flit was tried and sees both bad copies, but needs the latency from d to the completion header, which the
  specification's receive stage plan gives as d + 4 where the RTL has d + 5; it waits for the stage plan to be
  restated (tb/README.rst, release 1.6 section).
- link_tracker's core tree reads 33.6 ps later than in the clock trial runs (317.9 against 284.3 ps) once the spare
  groups went into the channels, cause not traced; it keeps 17.1 ps to the 335 ps target.
- The router writes short pieces of the clock trunks at the layer's own spacing where they reach a pin (taper);
  the clock routing rule check leaves neighbours within 1 um of the net's own cells uncounted and lists them.
- link_tracker_south's IR drop, 1.98%, leaves less room than link_tracker's (R37).
- Mutant 93 (the packer's tail flush) survives the benches; two formal proofs show it equivalent inside the core.
- From release 1.3: the spares serve small fixes (R26, R27); hold at FF is small (+6.0 to +10.4 ps); the replay
  store check judges only the replay store; the gates on read_word_q and rx_flit_q save power only (R16); capture
  mode is neither timed nor simulated; the latency sweep runs inside the skew_align run.
- Firmware that must run on releases 1.4 and 1.5 as well keeps writing DATA_CREDITS and ID_LIMIT in separate flits
  (integration notes, section Release 1.6).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/lib holds the SRAM, clock gate, clock mux and synchronizer wrappers |
| tb/ | top-level testbench, link partner, reference model, scan shift bench, replay store check |
| eco/ | the layout steps of a metal-only change on a routed layout and the netlist query that finds its nets (eco/README.rst) |
| south/ | make targets of link_tracker_south (its copies, synthesis, layout, hand-off views, own checks, floorplan check and view-name check) |
| releases/ | sha256 of release 1.6's placed and final DEFs and digests of the released abstracts' outline and pins, with the make targets that compare a build with them (CI checks the placed DEFs) |
| doc/ | specification, interface, design review, integration notes, PIPE pin order and spare cell groups (both generated), release note |
| flow/ | constraints by mode, the spare plan, one layout script per stage, and the outline settings of each layout (flow/outlines) |
| tools/ | the make includes and scripts that name the tools, with their versions (tools/README.rst) |
| scripts/ | the project's own checks and scripts (Gray bus and clock tree reports, hand-off read-backs, scan path proof, floorplan and spare-plan check, documents check, spare table, spare map and review cases, SLVT share, bump points, IR breakdown, the view-name check, the derivative's sources and review cases, layout labels, the abstract pins and clock routing rule checks) |
| signoff/ | the sign-off configurations (link_tracker.toml, link_tracker_south.toml), the specification's locked limits for each block, the bump feed points of each layout and the pending list |
| model/ | protocol models in Murphi (`make model`, outside CI; needs Debian's rumur) |
| checks/ | make targets of the clock tree target's self-test and the clock routing rule check |
| tests/ | planted faults (tests/faults), cases from the protocol models, inputs for the self-tests of the own checks, the floorplan and documents checks' self-tests, the packer's append contract, and the formal proofs (tests/formal) |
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
    make abstract-check    # link_tracker's LEF outline and pins against release 1.3's (south-abstract-check: release 1.5's)
    make clock-rule-check  # spacing of every routed segment of the clock nets above the leaves (south-clock-rule-check)
    make signoff           # everything from a clean build: both blocks side by side, the sign-off command on both and every own check of both

`bash .ci/run` installs what it needs and runs `make ci`, which prints the time of each step and group and the total.
Every CI step pins its tools to 4 threads. Left to `make signoff`: both layouts' clock trees, routing and hand-off
views, the full sign-off runs and every check that reads them.
