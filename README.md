# link_tracker

link_tracker is the transaction end of an x8, 16 GT/s cache-coherent host link, in ASAP7 at 800 MHz at the slow
corner (SS, 0.63 V, 100 C). Eight PIPE receive lanes, each on its own recovered clock, pass through elastic buffers
and deskew into the core clock. There a tracker of 124 transaction IDs orders fabric requests by a 15-bit line hash
and channel, sends them over the link, joins split responses with their data and replays retried requests. Eight
SRAM macros hold headers, staged read data and write payloads. Each block is signed off flat as one level.

This page describes release 1.8, which mends the link reset's round bit on both blocks, one RTL for the two.
The chip takes two endpoints: **link_tracker**, whose PHY lanes arrive from the west, and **link_tracker_south**,
the same design in an outline turned by 90 degrees for the endpoint whose lanes come up from the south edge. The
round bit of LRST_REQ and LRST_ACK no longer has a reset, so no reset, alone or together, brings the link up again
on LRST_ACKs that answer an LRST_REQ sent before the last link up. Release 1.7 set it to 0 after a reset of core
and tx together. Both blocks are laid out afresh from the repaired RTL with their released abstracts. Releases 1.0
to 1.7 rebuild from commits 9b49ff2, 32122ca, bda0e02, 90795bd, 077771f, 6ce8411, c2aaecd and 5ac4caa
(doc/release.rst).

![link_tracker](runs/40-routed.png)

*link_tracker routed (run 40), with the SRAMs and lane bands labelled: lanes at the west edge, the replay pair,
the header pair at the north edge and the staging banks at the south edge. link_tracker_south is
runs/40-south-routed.png; the placed layouts are runs/40-placed.png and runs/40-south-placed.png.*

**Signed off, release 1.8.** The closing run (run 40: `make signoff` on a fresh clone of commit c61ab37 with an
empty build folder and the locked files beside it, nothing else running but the layout pictures' scripts for about a minute, 131 minutes) built both blocks and ended
`SIGNOFF PASS link_tracker: 29 passed` and `SIGNOFF PASS link_tracker_south: 29 passed`, each with goals 6 of 6 and
the twelve planted faults caught; every one of the project's own checks passed on both (runs/40-signoff-excerpt.txt,
runs/40-own-checks-excerpt.txt). signoff/pending is empty. `signoff run --release` was not run on this build.
Both blocks' final DEFs are equal byte for byte to those of a trial layout of the same commit, from whose DEFs the
pictures above were drawn, and their sha256 lie in releases/. runs/40-closing-run.rst is the run's record and
doc/release.rst the release note. Runs 38 and 39 (runs/38-first-closing-attempt.rst,
runs/39-second-closing-attempt.rst) decided the two changes after the repair: the scan-chain crossing entry names
both transmit modules, and the routing stage's last repair and the ECO round see the slew on scan_mode's nets. The
commits after c61ab37 add the DEF hashes, the run records, the release note, the documents' figures and this
README; of the files that make signoff reads they change only the committed sign-off figures (runs/signoff.csv).

## Targets and results

Each block against its own targets, from run 40, the closing run. The SRAM views are typical-only, so every figure
that rests on them (timing through the SRAMs, power, IR drop) is an estimate.

| Target | link_tracker | link_tracker_south | Status |
|---|---|---|---|
| SIGNOFF PASS from one clean `make signoff` | 29 passed (run 40) | 29 passed (run 40) | met |
| abstract: die, rows and pins of the released LEF | equal to release 1.3's (own abstract check) | equal to release 1.5's | met |
| outline at 53% starting utilization (within 0.5 points), at most 24,700 um2 | 191.160 x 127.440 um, 24,361 um2, 53.3% | 127.440 x 191.160 um, 24,361 um2, 53.3% | met |
| setup at least +50 ps (functional, SS) | +68.9 ps | +81.6 ps | met |
| hold above 0 in both modes at FF | +6.2 ps (functional), +9.1 ps (shift) | +9.2 ps (functional), +7.9 ps (shift) | met |
| rx insertion at most 200 ps with 20 ps margin, skew at most 80 ps | latest 158.9 ps (rx2), margin 41.1 ps; skew at most 22.3 ps | latest 164.7 ps (rx3), margin 35.3 ps; skew at most 30.1 ps | met |
| core and tx insertion at most 350 ps, skew at most 80 ps | core 264.2 to 315.8 ps, skew 51.6 ps; tx 167.7 to 173.3 ps, skew 5.6 ps | core 245.4 to 286.1 ps, skew 40.7 ps; tx 170.1 to 175.7 ps, skew 5.6 ps | met |
| core insertion at most 335 ps at SS over every register and SRAM clock pin | 315.8 ps | 286.1 ps | met (own clock tree report) |
| clock nets above the leaves at double spacing | every segment but pin access (own clock routing rule check) | the same | met |
| Gray buses: 600 ps a bit, 100 ps spread, 1,250 ps for buffer words | worst bit 227.4 ps, spread 34.8 ps, word 1,090.0 ps | worst bit 168.0 ps, spread 41.2 ps, word 1,055.0 ps | met |
| latency at most 15 cycles, one request and one completion every 4 cycles | 11.71 cycles (at most 13.71 over the sweep); 3.78 and 3.96 cycles at 622.9 ns | the same | met |
| SLVT at most 28% of cells | 1.80% of the final layout's cells (own SLVT check) | 2.25% | met |
| workload power at most 55 mW, static IR drop at most 2.5% per rail | 37.71 mW, 1.11% | 37.40 mW, 1.97% | met |
| 32 chains of at most 500 flops | 32 chains, all shifted in simulation | the same | met |
| every standard cell within 25 um of a spare group of its kinds, channels included | 41 groups, farthest cell 22.3 um | 41 groups, farthest cell 22.2 um | met (own floorplan check) |
| planted faults fail the bench | 12 of 12 | 12 of 12 | met |
| DRC, LVS, routing, equivalence, rtl, crossings, gate simulation, coverage, mutants | pass; coverage 97.7% lines, 95.0% branches; mutants 30/30 and 19/20 | pass; coverage 97.7% lines, 95.0% branches; mutants 30/30 and 19/20 | met |
| views share no name but the kit's | 171 names in both blocks' views, all the kit's (own view-name check) | | met |
| CI about 20 minutes on a clean clone | 13 of 13 steps in 50 min (clean clone of cb40d33, empty HOME, run alone): bench, coverage and mutants 18.8 min, the placements beside the twelve planted faults 24.7 min; both placed DEFs equal to releases/ | | missed (faults and mutants) |

Rows that differ between the blocks, and why:

- Outline, edges and pin layers: link_tracker_south's own requirement. Its PIPE and fabric pins lie on M5 and M7,
  the vertical layers of the pitch of link_tracker's M4 and M6.
- SRAM placement: the kit allows R0 and MY only, so the derivative's SRAMs were placed again from the data flow
  (specification, section Derivative link_tracker_south), and its channels differ.
- Core tree: the roots are at the middle of the north and west edges. link_tracker's tree is later (315.8 against
  286.1 ps) and its skew larger (51.6 against 40.7 ps); its latest sinks are registers, not traced further.
- IR drop: the derivative's staging stack lies east of the last bump column on its outline (design review, Release
  1.5 review, R37), so its VSS drop is higher.

## Closed and open

Closed: every target above for both blocks; the round bit that a reset of core and tx together set to 0 in release
1.7, with a bench case that failed on the release 1.7 RTL and a planted fault that both sign-off configurations list
(*Testbench of link_tracker*, section Release 1.8 bench), and the interface's and integration notes' rule without
the old limit on such resets; the seven faults of release 1.6, each with a bench case that failed on the release 1.6
RTL and a planted fault that both configurations list (same document, section Release 1.7 bench); the fifteen gaps and stale statements of *Interface of link_tracker* and the specification
that a reader had to guess at; the SLVT share of both final layouts in make signoff with its self-test; and every
own check of both blocks, each with its self-test. The release 1.7 review (*Design review of link_tracker*, section
Release 1.7 review) records the seven faults as R50 to R56 and found R57 to R59, which the documents now answer. The
release 1.8 review (same document, section Release 1.8 review) records the round bit's fault as R60, found two
sentences of the documents untrue of the RTL (R61, now mended) and R62 below.

Open, as listed misses and weaknesses:

- Drain margin: after a link down with the ports up, a full transmit FIFO leaves about 5 ns (two tx cycles)
  before the first LRST_REQ word can start (review case (b)); no bench run fills the FIFO as the link falls.
- A READ or WRITE of which no slot had left the packer when the link falls is not sent and ends with status 3, as
  the interface now says (R59); no bench case holds that outcome. Four credits joining in one cycle (R57) is seen
  only by reading the RTL.
- Bench allowances that are looser than the interface: fab_link_up must fall within three lane cycles plus six
  core cycles of a tx or lane reset pin (13.5 ns) where the interface bounds it at 11.0 ns; the missing word of a
  lane falls at the same word on every lane, so per-lane independence is not exercised; the completion pairs reach
  a second header only 13.72 cycles after the pins, below the 15 where the synchronizer takes its third edge, and
  they require a write to lead in some mixed pairs although the order between IDs is free.
- R47, in part: the bench holds an ID_LIMIT write's effect only to the latest d + 3. The specification's stage
  table now gives d + 5 to the completion header, as the RTL has it, so the exact check can be written; it is not
  in this release.
- A message cut on the wire by the block's own tx reset is left to the remote, and the interface does not state
  what the remote does with it.
- The round bit: a reset on the very edge of the flip, and what a scan test leaves in the bit while the remote goes
  on answering, are argued from the RTL (release 1.8 review), not simulated. A tx reset shorter than the
  interface's 16 cycles could send one LRST_REQ block of round 0 (R62); such a reset is outside the interface and
  has no fix.
- The twelve bench runs take 59 to 63 s in the sign-off build (run 40), over the 40 s that the sign-off command advises for
  gate-level runs and mutants.
- The router writes short pieces of the clock trunks at the layer's own spacing where they reach a pin (taper);
  the clock routing rule check lists neighbours within 1 um of the net's own cells and port pins and does not
  count them.
- link_tracker_south's IR drop leaves less room than link_tracker's (R37).
- Mutant 94 (the packer's tail flush, row 93 in earlier draws) survives the benches; two formal proofs show it
  equivalent inside the core.
- CI took 50 minutes against its aim of about 20: each of the twelve planted faults and each mutant compiles the
  bench (up to 4.6 GB and about 3 minutes), and the machine's memory allows only about eight such builds at once.
  CI runs the planted faults on link_tracker's configuration only; make signoff runs them on both.
- From release 1.3: the spares serve small fixes (R26, R27); hold at FF is small; the replay store check judges only
  the replay store; the gates on read_word_q and rx_flit_q save power only (R16); capture mode is neither timed nor
  simulated; the latency sweep runs inside the skew_align run.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/lib holds the SRAM, clock gate, clock mux and synchronizer wrappers |
| tb/ | top-level testbench, link partner, reference model, scan shift bench, replay store check |
| eco/ | the layout steps of a metal-only change on a routed layout and the netlist query that finds its nets (eco/README.rst); no layout of release 1.8 uses them, and they run as release 1.4's ECO at commit 077771f, outside the build and CI |
| south/ | make targets of link_tracker_south (its copies, synthesis, layout, hand-off views, own checks, floorplan check and view-name check) |
| releases/ | sha256 of release 1.8's placed and final DEFs and digests of the released abstracts' outline and pins, with the make targets that compare a build with them (CI checks the placed DEFs) |
| doc/ | specification, interface, design review, integration notes, PIPE pin order and spare cell groups (both generated), release note |
| flow/ | constraints by mode, the spare plan, one layout script per stage, and the outline settings of each layout (flow/outlines) |
| tools/ | the make includes and scripts that name the tools, with their versions (tools/README.rst) |
| scripts/ | the project's own checks and scripts (Gray bus and clock tree reports, hand-off read-backs, scan path proof, floorplan and spare-plan check, documents check, spare table, spare map and review cases, SLVT share, bump points, IR breakdown, the view-name check, the derivative's sources and review cases, layout labels, the abstract pins and clock routing rule checks) |
| signoff/ | the sign-off configurations (link_tracker.toml, link_tracker_south.toml), the specification's locked limits for each block, the bump feed points of each layout and the pending list |
| model/ | protocol models in Murphi (`make model`, outside CI; needs Debian's rumur) |
| checks/ | make targets of the clock tree target's self-test, the clock routing rule check and the SLVT share of the final layouts |
| tests/ | planted faults (tests/faults), cases from the protocol models, inputs for the self-tests of the own checks, the floorplan and documents checks' self-tests, the packer's append contract, and the formal proofs (tests/formal) |
| runs/ | run table (runs.csv), sign-off figures (signoff.csv), release figures (release-1.0, 1.1 and 1.3 figures generated by tools/release_figures.py; release-1.2-figures.json by eco/eco_figures.py of commit bda0e02), run records, layout pictures and report excerpts |

## Building and testing

The tools are those named in tools/README.rst, with OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys and KLayout, and the
installed `signoff` command, which alone signs the design off. `build/` may be a link to a cache folder.

    make ci                # the test command: the bench, coverage and mutants of link_tracker beside the replay store check and the formal proofs; link_tracker's planted faults beside both blocks' placements with their placed DEFs checked against the release's; both blocks' placed equivalence; both blocks' early sign-off; both floorplan checks with their self-tests, beside the documents check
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
