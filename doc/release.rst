Release 1.8 of link_tracker
===========================

Release 1.8 mends one fault that tests of release 1.7 against *Interface of
link_tracker* found, on both blocks, and lays both blocks out again from the
repaired RTL with their released abstracts. After a reset of core and tx
together, the round bit of the link reset handshake was 0. LRST_ACKs of round 0
that answered an LRST_REQ sent before the last link up could then bring the
link up again, and the remote held a second grant of DATA_CREDITS. The round bit
now has no reset (link_round in link_control), so after any reset the block asks
for the round after the last one it took. The bench has a case that failed on
the release 1.7 RTL, and both sign-off configurations list a planted fault that
puts the old behaviour back (*Testbench of link_tracker*, section Release 1.8
bench). *Design review of link_tracker*, section Release 1.8 review, works
cases through the repair and records R60 to R62.

The interface's table of LRST_ACKs taken after a link down, its paragraph on
the round bit and the integration notes' power-up paragraph now state the rule
that the design keeps, with no limit on resets of core and tx together. A
reset keeps the round only if it acts before LRST_ACK is taken, and the bit is
either round at power-up and after a scan test. Firmware and the fabric need no
change.

Two changes outside the RTL came from the first two make signoff runs. The
scan-chain crossing entry names both transmit modules, since which register
ends a chain moves with the flop count (run 38). The routing stage's last
design repair and the ECO round see the slew on scan_mode's nets, which no
repair saw before (run 39).

Every figure below comes from one ``make signoff`` run on a fresh clone of
commit c61ab37 with an empty build folder and the locked files beside the clone
(run 40, runs/40-closing-run.rst). It took 131 minutes, with nothing else
running on the machine but the layout pictures' scripts for about a minute.

Verdicts
--------

The sign-off command ended::

   SIGNOFF PASS link_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS link_tracker_south: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both passed goals 6 of 6 and faults 12 of 12. Every own check passed on both
blocks (runs/40-own-checks-excerpt.txt). ``signoff run --release`` was not run
on this build. ``bash .ci/run`` on a clean clone of commit cb40d33 with an
empty HOME, run alone, passed 13 of 13 steps in 50 minutes, both placed DEFs
equal to their hashes; the planted faults and the placements took 25 minutes
of it.

Figures against release 1.7
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - link_tracker, release 1.8
     - link_tracker, release 1.7
     - link_tracker_south, release 1.8
     - link_tracker_south, release 1.7
     - Target
   * - worst setup slack, functional, SS
     - +68.9 ps
     - +96.3 ps
     - +81.6 ps
     - +89.2 ps
     - at least +50 ps
   * - worst hold slack, FF (functional, shift)
     - +6.2 ps, +9.1 ps
     - +7.7 ps, +4.7 ps
     - +9.2 ps, +7.9 ps
     - +7.2 ps, +10.1 ps
     - above 0
   * - latest rx register at SS
     - 158.9 ps
     - 166.7 ps
     - 164.7 ps
     - 163.6 ps
     - at most 200 ps, 20 ps margin
   * - core_clk at SS, registers and SRAM pins
     - 264.2 to 315.8 ps
     - 272.5 to 327.0 ps
     - 245.4 to 286.1 ps
     - 248.0 to 285.9 ps
     - at most 335 ps (release target), 350 ps (limit)
   * - core_clk skew
     - 51.6 ps
     - 54.5 ps
     - 40.7 ps
     - 37.9 ps
     - at most 80 ps
   * - tx_clk at SS
     - 167.7 to 173.3 ps
     - 164.7 to 170.2 ps
     - 170.1 to 175.7 ps
     - 163.7 to 174.5 ps
     - at most 350 ps, skew 80 ps
   * - Gray buses: worst bit, spread, buffer word
     - 227.4, 34.8, 1,090.0 ps
     - 203.7, 58.0, 1,072.9 ps
     - 168.0, 41.2, 1,055.0 ps
     - 193.4, 46.2, 1,036.7 ps
     - 600, 100, 1,250 ps
   * - workload power
     - 37.71 mW
     - 37.56 mW
     - 37.40 mW
     - 37.48 mW
     - at most 55 mW
   * - static IR drop, worst rail
     - 1.11%
     - 1.11%
     - 1.97%
     - 1.97%
     - at most 2.5%
   * - SLVT share of the final layout
     - 1.80%
     - 1.78%
     - 2.25%
     - 2.00%
     - at most 28%
   * - starting utilization
     - 53.3%
     - 53.4%
     - 53.3%
     - 53.4%
     - 53%, within 0.5 points
   * - completion latency (workload), worst over the sweep
     - 11.71, 13.71 cycles
     - 11.71, 13.71 cycles
     - the same
     - the same
     - at most 15 cycles
   * - worst setup path
     - fab_req_header[39] into the intake
     - fab_req_header[7] into the intake
     - fab_cpl_ready into header store bank 0
     - fab_req_header[12] into the intake
     - the fabric input budget

Setup fell by 27.4 ps in link_tracker and 7.6 ps in link_tracker_south, still
above the target; the cause was not traced. link_tracker's worst Gray bit is
the round bit lrst_round_q, a single-bit crossing.

Open items
----------

The README lists them: the drain margin before LRST_REQ (about 5 ns with a full
FIFO, not driven by the bench), the untested outcomes of R57 and R59, the bench
allowances that are looser than the interface, R47 in part, a message cut on the
wire by the block's own tx reset, the round bit's cases argued but not simulated
and R62, the bench's run time, the router's taper at clock pins, the
derivative's IR drop, mutant 94 and release 1.3's items.

Release 1.7 of link_tracker
===========================

Release 1.7 repairs seven faults that tests of release 1.6 against *Interface
of link_tracker* and the specification found, on both blocks, and lays both
blocks out again from the repaired RTL with their released abstracts. Each
repair has a bench case that failed on the release 1.6 RTL and a planted fault
in tests/faults that both sign-off configurations list (*Testbench of
link_tracker*, section Release 1.7 bench). *Design review of link_tracker*,
section Release 1.7 review, works cases through the repaired design and
records the seven faults and three findings of its own as R50 to R59.

.. list-table::
   :header-rows: 1

   * - Fault of release 1.6
     - Repair
   * - a link reset cut a READ or WRITE being packed, and the remote took the idle slots that followed as its rest
     - the packer finishes a message that has begun to leave before it clears its window, the intake appends an allocated write whole and a replay that has started runs to its end
   * - a core reset cut a WRITE whose first flit was in the transmit FIFO
     - the FIFO's tx side follows the slot stream, sends a flit that opens a message only once the flits that close it are in the FIFO, and finishes a started message before it acknowledges the core's reset
   * - returned staging credits waited behind a request that the table held at the head of the intake (a deadlock at DATA_CREDITS 1)
     - a head that waits for the table or the link no longer asks the packer, so gathered credits leave
   * - the completion port idled a cycle after every completion
     - the match unit launches the next completion while the port is busy, so a header follows two cycles after a read's and one after a write's
   * - a core reset during a round-1 request phase sent an LRST_REQ block with mixed round bits
     - the framer holds the round of a request run until its last LRST_REQ block has ended
   * - LRST_ACKs that answered an older LRST_REQ brought the link up
     - the round flips as LRST_ACK is taken, and the top level keeps it through a core reset alone
   * - make signoff did not measure the SLVT share of the final layouts
     - make signoff counts it on each block's final DEF, with a self-test

The interface now says what a reader had to guess before: the delay from each
reset pin to fab_link_up and fab_req_ready, which completion keeps its status
at a link down, the order of completions, when RETRY_LIMIT and DATA_CREDITS
writes take effect, what the fabric does across a core reset, the outcome of
each kind of RETRY, which LRST_ACKs the block takes after each kind of reset,
and the round bit's rule. A reset of core and tx together (both pins low for
two core cycles or more) is now the only one that sets the round bit to 0, and
it is allowed only where no LRST_ACK that answers an earlier LRST_REQ can
still arrive. Firmware and the fabric need no change.

Every figure below comes from one ``make signoff`` run on a fresh clone of
commit b99a19e with an empty build folder and the locked files beside the
clone (run 37, runs/37-closing-run.rst). It took 119 minutes with nothing
else running on the machine. Runs 35 and 36 made the same layouts byte for
byte and decided three changes on the way: the clock routing rule check takes
taper at a clock port's own pin as pin access, the bench's new link-up check
starts after the first reset, and make signoff gives each sign-off run 3 jobs,
because eleven planted faults a block at 6 jobs ran the machine out of memory.

Verdicts
--------

The sign-off command ended::

   SIGNOFF PASS link_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS link_tracker_south: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both passed goals 6 of 6 and faults 11 of 11: the four planted ID_LIMIT faults
each fail the bench's config run, and the seven of this release fail the runs
that hold their cases. Every own check passed on both blocks
(runs/37-own-checks-excerpt.txt), among them the new SLVT check of the final
layouts with its self-test. ``signoff run --release`` was not run on this build. ``bash .ci/run`` on a clean clone of commit 874ce8f with an empty HOME, run alone,
passed 13 of 13 steps in 49 minutes, both placed DEFs equal to their hashes;
the planted faults took 24 minutes of it.

Figures against release 1.6
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - link_tracker, release 1.7
     - link_tracker, release 1.6
     - link_tracker_south, release 1.7
     - link_tracker_south, release 1.6
     - Target
   * - worst setup slack, functional, SS
     - +96.3 ps
     - +120.9 ps
     - +89.2 ps
     - +114.4 ps
     - at least +50 ps
   * - worst hold slack, FF (functional, shift)
     - +7.7 ps, +4.7 ps
     - +6.0 ps, +8.4 ps
     - +7.2 ps, +10.1 ps
     - +6.4 ps, +10.4 ps
     - above 0
   * - latest rx register at SS
     - 166.7 ps
     - 159.4 ps
     - 163.6 ps
     - 166.0 ps
     - at most 200 ps, 20 ps margin
   * - core_clk at SS, registers and SRAM pins
     - 272.5 to 327.0 ps
     - 262.2 to 317.9 ps
     - 248.0 to 285.9 ps
     - 257.1 to 294.0 ps
     - at most 335 ps (release target), 350 ps (limit)
   * - core_clk skew
     - 54.5 ps
     - 55.7 ps
     - 37.9 ps
     - 36.8 ps
     - at most 80 ps
   * - tx_clk at SS
     - 164.7 to 170.2 ps
     - 166.7 to 176.7 ps
     - 163.7 to 174.5 ps
     - 181.6 to 190.4 ps
     - at most 350 ps, skew 80 ps
   * - Gray buses: worst bit, spread, buffer word
     - 203.7, 58.0, 1,072.9 ps
     - 156.3, 28.9, 831.1 ps
     - 193.4, 46.2, 1,036.7 ps
     - 158.2, 22.2, 752.6 ps
     - 600, 100, 1,250 ps
   * - workload power
     - 37.56 mW
     - 37.79 mW
     - 37.48 mW
     - 37.63 mW
     - at most 55 mW
   * - static IR drop, worst rail
     - 1.11%
     - 1.12%
     - 1.97%
     - 1.98%
     - at most 2.5%
   * - SLVT share of the final layout
     - 1.78%
     - 1.6% (counted by hand)
     - 2.00%
     - 2.2% (counted by hand)
     - at most 28%
   * - starting utilization
     - 53.4%
     - 53.1%
     - 53.4%
     - 53.1%
     - 53%, within 0.5 points
   * - completion latency (workload), worst over the sweep
     - 11.71, 13.71 cycles
     - 12.87, 14.61 cycles
     - the same
     - the same
     - at most 15 cycles
   * - worst setup path
     - fab_req_header[7] into the intake
     - fab_req_header[31] into the intake
     - fab_req_header[12] into the intake
     - fab_req_header[29] into the intake
     - the fabric input budget

The transmit FIFO's buffer word is longer, because the tx side now reads each
flit through the slot decode into its read register. The core tree of
link_tracker is 9.1 ps later than release 1.6's and 8.0 ps under the 335 ps
target; its latest sink is a register.

Open items
----------

The README lists them: the drain margin before LRST_REQ (about 5 ns with a full
FIFO, not driven by the bench), the untested outcomes of R57 and R59, the bench
allowances that are looser than the interface, R47 in part, the power-up rule of
the round bit, the bench's run time, the router's taper at clock pins, the
derivative's IR drop, mutant 94 and release 1.3's items.

Release 1.6 of link_tracker
===========================

Release 1.6 is the next stepping of both blocks, built from one RTL. Release
1.4's ID_LIMIT change is merged into rtl/ and tb/, and ID_LIMIT has a value
register of its own in the flit decoder, so every register written by a flit
takes the value of the last CONFIG slot of that flit that writes it (a flit
that writes DATA_CREDITS and ID_LIMIT sets both). The timing of each write is
release 1.4's. The bench checks a flit of both registers in each order and
beside a held ORDER write, drives the pipeline model's three cases, sweeps the
full-table case over the window in which the limit is first used, and holds
the limit's effect to 14.0 ns after the latest lane's word at the pins, where
it allowed 18 cycles before (*Interface of link_tracker*, section
Configuration registers). The four planted faults are patches of rtl/.

Both blocks are laid out afresh from that RTL with their released abstracts:
the die, rows, pins and pin layers of release 1.3 for link_tracker and of
release 1.5 for link_tracker_south, which the floorplan check and the new
abstract check hold. The spare plan puts a group of its own in every SRAM pin
channel and kept-free strip, so every standard cell lies within 25 um of a
group, 41 groups a block. The staging SRAM clocks came late because of the
taps' reach; a late SRAM gate now gets a branch of its own, and the core tree
is held to 335 ps at SS by the clock tree report. The core and tx clock nets
above the leaves are routed at double spacing, which the clock routing rule
check measures on the final DEF. *Design review of link_tracker*, section
Release 1.6 review, gives the review of the plan with cases (a) to (f) and
findings R42 to R49.

The ECO configuration of release 1.4 retires with its patches, and make
signoff builds only the two blocks of this release. Releases 1.0 to 1.5
rebuild from their commits (section Rebuilding a release).

Every figure below comes from one ``make signoff`` run on a fresh clone of
commit 0c961e2 with an empty build folder and the locked files beside the
clone (run 34, runs/34-closing-run.rst). It took 50 minutes: 289 s for
link_tracker from synthesis to GDS and 260 s for link_tracker_south from its
copies to GDS, side by side, and the rest for the hand-off views, the two
sign-off runs and the own checks. The commits after 0c961e2 add this note, the
run records, the DEF hashes of releases/, the spare tables' source line and
the README's figures. Of the files that ``make signoff`` reads they change
only the committed sign-off figures (runs/signoff.csv) and the recipe of
``make south-spare-table``, which it does not run.

Verdicts
--------

The sign-off command ended::

   SIGNOFF PASS link_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS link_tracker_south: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both passed goals 6 of 6 and faults 4 of 4, the four planted ID_LIMIT faults
each failing the bench's config run. Every own check passed on both blocks
(runs/34-own-checks-excerpt.txt), among them the abstract check, which found
each LEF's outline and pins equal to its released abstract, the clock tree
report with the 335 ps target at SS, TT and FF in both modes, the clock routing
rule check, and the floorplan check with every cell within 25 um of a spare
group. ``signoff run --release`` on the same clone and build, one output
folder per configuration, then ended ``SIGNOFF PASS link_tracker: 30 passed``
and ``SIGNOFF PASS link_tracker_south: 30 passed``, the record check comparing
24 of 24 figures in each (runs/34-release-excerpt.txt). ``bash .ci/run`` on a
clean clone of commit dff0d9d with an empty HOME, run alone, passed 13 of 13
steps in 20.0 minutes, both placed DEFs equal to their hashes.

Figures against release 1.5
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - link_tracker, release 1.6
     - link_tracker, release 1.4 and 1.5
     - link_tracker_south, release 1.6
     - link_tracker_south, release 1.5
     - Target
   * - worst setup slack, functional, SS
     - +120.9 ps
     - +93.4 ps
     - +114.4 ps
     - +77.6 ps
     - at least +50 ps
   * - worst hold slack, FF (functional, shift)
     - +6.0 ps, +8.4 ps
     - +6.3 ps, +3.1 ps
     - +6.4 ps, +10.4 ps
     - +8.4 ps, +4.5 ps
     - above 0
   * - latest rx register at SS
     - 159.4 ps
     - 171.3 ps
     - 166.0 ps
     - 168.9 ps
     - at most 200 ps, 20 ps margin
   * - core_clk at SS, registers and SRAM pins
     - 262.2 to 317.9 ps
     - 304.0 to 347.0 ps
     - 257.1 to 294.0 ps
     - 263.4 to 317.8 ps
     - at most 335 ps (release target), 350 ps (limit)
   * - core_clk skew
     - 55.7 ps
     - 43.0 ps
     - 36.8 ps
     - 54.4 ps
     - at most 80 ps
   * - tx_clk at SS
     - 166.7 to 176.7 ps
     - 171.3 to 177.7 ps
     - 181.6 to 190.4 ps
     - 183.9 to 189.3 ps
     - at most 350 ps, skew 80 ps
   * - workload power
     - 37.79 mW
     - 37.71 mW
     - 37.63 mW
     - 37.54 mW
     - at most 55 mW
   * - static IR drop, worst rail
     - 1.12%
     - 1.12%
     - 1.98%
     - 1.98%
     - at most 2.5%
   * - spare groups, farthest cell
     - 41, 22.4 um
     - 34, channels left out
     - 41, 22.1 um
     - 33, channels left out
     - every cell within 25 um
   * - clock nets above the leaves
     - double spacing
     - the tree builder's rule on its top levels only
     - double spacing
     - the same as link_tracker
     - double spacing
   * - a flit that writes DATA_CREDITS and ID_LIMIT
     - sets both
     - DATA_CREDITS unchanged
     - sets both
     - DATA_CREDITS unchanged
     - each register its own value

Latency (12.87 cycles, at most 14.61 over the sweep), the request and
completion rates (3.78 and 3.94 cycles at 622.1 ns), the die and the 32 chains
are release 1.5's on both blocks.

Open items
----------

- R47, in part: a limit used one cycle late or early still passes the bench,
  because the stage plan gives the latency from d to the completion header one
  cycle shorter than the RTL has it (*Design review of link_tracker*, section
  Release 1.6 review).
- link_tracker's core tree reads 33.6 ps later than in the clock trial runs
  once the spare groups went into the channels, cause not traced (run 33).
- Release 1.3's open items, and mutant 93, still hold.

Release 1.5 of link_tracker
===========================

Release 1.5 adds link_tracker_south, a second layout of the release 1.4 design
for the accelerator's second endpoint, whose PHY lanes come up from the chip's
south edge (*Specification of link_tracker*, section Derivative
link_tracker_south). A hard block cannot be turned by 90 degrees in this kit,
and the chip cannot route the 566 PIPE signals around link_tracker's corner, so
the derivative is laid out again in an outline turned to match: 2:3 with the
long axis south to north, the PIPE interface on the south edge (receive lanes in
the east half, lane 0 eastmost), the fabric channels on the north edge, core_clk
and core_rst_n at the middle of the west edge and the scan ports on the east
edge. Its function is release 1.4's: ``make south-sources`` writes the copies of
release 1.4's RTL and bench with the top module, the bench's instance line and
the design description renamed to link_tracker_south, and ID_LIMIT is ordinary
synthesized logic. Ports, registers, clocks, modes, constraints and limits are
link_tracker's. link_tracker is unchanged: release 1.3 and the release 1.4 ECO
rebuild byte for byte.

The flow serves both outlines, with every setting that differs in one file per
layout (flow/outlines): top, aspect, the turn of the edges and the pin layers,
the PIPE edge of the lane bands, the SRAM plan and its region sizes, the scan
domain order and the bump rows and columns. The SRAMs keep R0 or MY and were
placed again from the data flow: the replay pair north of a 45 um transmit row
in the southwest corner, pins east; the header pair at the north edge across
the middle, pins west; the four staging banks stacked at the east edge, flush
with the north edge, pins west, with one 16 um channel. *Design review of
link_tracker*, section Release 1.5 review, gives the review of the plan with
its worked cases (a) to (j) and findings R33 to R40.

Every figure below comes from one ``make signoff`` run on a fresh clone of
commit bf9c806 with an empty build folder and the locked files beside the
clone (run 31, runs/31-closing-run.rst). It took 72 minutes: 214 s to rebuild
release 1.3 from synthesis to GDS, 123 s for the ECO, 186 s for
link_tracker_south from its copies to GDS, and the rest for the hand-off
views, the three sign-off runs and the own checks side by side. Releases 1.0,
1.1, 1.2, 1.3 and 1.4 rebuild from commits 9b49ff2, 32122ca, bda0e02, 90795bd
and 077771f. The commits after bf9c806 add this note, the run records and the
README's figures, and change no file that ``make signoff`` reads but the
committed sign-off figures (runs/signoff.csv).

Verdicts
--------

The sign-off command ended::

   SIGNOFF PASS link_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS link_tracker_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS link_tracker_south: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The first is release 1.3 rebuilt, whose final DEF the base DEF check found
equal to run 25's (sha256 e0e83b1f...); the second the release 1.4 ECO, whose
final DEF the release DEF check found equal to run 28's (sha256 dc9f3145...),
with frozen 7 of 7, goals 11 of 11 and faults 3 of 3 as in release 1.4; the
third the derivative, with goals 6 of 6 (setup at least 50 ps, power at most
55 mW and the limits file's) and the three planted ID_LIMIT faults each failing
the bench's config run. Every own check passed (runs/31-own-checks-excerpt.txt).
On the derivative: the floorplan and spare-plan check on its placed and final
layouts and its self-test, 20 bad copies each failing its own line (a pin on the
wrong edge and an SRAM turned R90 among them); the read-backs of its views
against its PIPE pin order (*PIPE pin order of link_tracker_south*) and its bump
points, with their self-test; the clock tree report at SS, TT and FF in both
modes; the Gray bus report and its self-test; the scan shift simulation of all
32 chains; the four-state simulation of its copies; the formal proofs and the
scan path proof with their self-tests; and the view-name check, which found 165
names in both blocks' views, all the kit's, and failed on views left unrenamed,
on a GDS merged without the via prefix, on a missing SPEF and on a cut GDS.

Nothing stood in signoff/pending, so ``signoff run --release`` was run next
on the same clone and build for each configuration, with its own output
folder. They ended::

   SIGNOFF PASS link_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS link_tracker_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS link_tracker_south: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the record check comparing 24 of 24 figures in each against those that
runs 28 and 31 had written to runs/signoff.csv (runs/31-release-excerpt.txt).

``bash .ci/run`` on a clean clone of commit bf9c806, with an empty HOME and
nothing else running, passed all 13 steps of ``make ci`` in 17.2 minutes. CI
now runs link_tracker_south's synthesis and flow through placement beside
link_tracker's, with its placed equivalence, early sign-off and floorplan check
beside link_tracker's, and checks link_tracker's pin and placed DEFs against
release 1.3's. Both layouts' clock trees, routing and hand-off views, the
release 1.4 ECO layout, the full sign-off runs and every check that reads them
are left to ``make signoff``.

link_tracker_south against link_tracker
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - link_tracker, release 1.4
     - link_tracker_south
     - Target
   * - outline
     - 3:2, 191.160 x 127.440 um, 24,361 um2
     - 2:3, 127.440 x 191.160 um, 24,361 um2
     - 53% starting utilization, at most 24,700 um2
   * - worst setup slack, functional, SS
     - +93.4 ps
     - +77.6 ps
     - at least +50 ps
   * - worst hold slack, FF
     - +3.1 ps (shift), +6.3 ps (functional)
     - +4.5 ps (shift), +8.4 ps (functional)
     - above 0
   * - latest rx register at SS
     - 171.3 ps (rx4), margin 28.7 ps
     - 168.9 ps (rx4), margin 31.1 ps
     - margin at least 20 ps
   * - core_clk at SS
     - 304.0 to 347.0 ps, skew 43.0 ps
     - 263.4 to 317.8 ps, skew 54.4 ps
     - at most 350 ps, 80 ps
   * - tx_clk at SS
     - 171.3 to 177.7 ps, skew 6.4 ps
     - 183.9 to 189.3 ps, skew 5.3 ps
     - at most 350 ps, 80 ps
   * - Gray buses (worst bit, spread, buffer word)
     - pass
     - 182.4 ps, 49.4 ps, 779.3 ps
     - 600 ps, 100 ps, 1,250 ps
   * - workload power
     - 37.71 mW
     - 37.54 mW
     - at most 55 mW
   * - static IR drop
     - 1.12%
     - 1.98% (VSS, at the staging stack)
     - at most 2.5%
   * - latency and rates
     - 12.87 cycles (14.61 worst in the sweep); 3.78 and 3.94 cycles
     - the same
     - 15 cycles; 4 cycles
   * - spare groups
     - 34 (20 core, 6 transmit, 8 lane), 54 spares used by the ECO
     - 33 (19 core, 6 transmit, 8 lane), none used
     - the spare plan

The derivative's IR drop is higher because its staging stack lies east of the
last bump column on this outline (R37); its core tree is earlier and wider
because its root is at the west middle and its latest pin a staging SRAM at the
east edge. Its setup figure is a fabric input into the intake, on a layout of
its own; link_tracker's is the release 1.4 fix on the release 1.3 layout.

Found on the way
----------------

Run 29, the derivative's first layout, met every target at its first try
(runs/29-south-first-layout.rst): +40.6 ps at placement, no gcell edge over
its tracks at global route, no routing violation, and a sign-off run with only
the record check missing. The review's serious findings were the project's own
checks: the floorplan check read settings that had moved into the outline files
and held every layout to link_tracker's plan (R33), and the hand-off steps and
own checks took the name link_tracker (R34); both were fixed before run 31. The
equivalence proof read both the checkout's RTL and the copies' until each listed
file was taken from the list's own folder. Run 30, the first closing attempt,
was lost to a full disk.

CI checks release 1.3's pin DEF against the sha256 of run 28's own file
(d047ba5d6af0...), which is the value that a clean run of commit 077771f gives.

Open items
----------

- The derivative's channel logic beyond the spares' reach was measured at
  placement only (193 gates and 8 registers beyond 25 um, R39); the exemption
  of R28 covers it.
- The derivative's IR drop of 1.98% leaves 0.5 points; a denser M8 over the
  east strip would lower it and was not needed.
- Release 1.4's open items hold for both blocks, since the derivative keeps
  release 1.4's function: mutant 93, the bench's view of ID_LIMIT at the ports
  only, the model cases not driven by the bench, and the DATA_CREDITS write
  lost when one flit writes both registers. The ECO's own items (gates beyond
  25 um, the late SRAM write clock) are link_tracker's alone.

Release 1.4 of link_tracker
===========================

Release 1.4 adds a configuration register, ID_LIMIT (register 3), that caps
the transaction IDs in flight. A new request takes the lowest free ID only
where it is below the limit, and the decision is made one cycle ahead
(*Interface of link_tracker*, sections Configuration registers and Ordering).
It is the block's first metal-only change. The release 1.3 routed database is
rebuilt byte for byte, and the change is made on it from 54 of its 1,256
spare cells: every cell keeps its master, name and place, the base layers,
M8, M9, the clock tree, the pins and the outline stay, and only the fix's 156
nets are routed again. The RTL and bench changes are the patches
eco/id_limit_rtl.patch and eco/id_limit_tb.patch, which make applies to
copies of rtl/ and tb/; those folders, and flow/, stay release 1.3's. The
release 1.4 section of *Design review of link_tracker* gives the review with
its worked cases.

Every figure below comes from one ``make signoff`` run on a fresh clone of
commit 6b1a326 with an empty build folder and the locked files beside the
clone (run 28, runs/28-closing-run.rst). It took 60.8 minutes, 347 s of them
to rebuild release 1.3 from synthesis to GDS and 140 s for the ECO, from the
synthesis of the patched RTL to the ECO's GDS. Releases 1.0, 1.1, 1.2 and 1.3
rebuild from commits 9b49ff2, 32122ca, bda0e02 and 90795bd. The commits after
6b1a326 add this note, the run records, the picture and the README's figures,
and change no file that ``make signoff`` reads but the committed sign-off
figures (runs/signoff.csv).

Verdicts
--------

The sign-off command ended::

   SIGNOFF PASS link_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS link_tracker_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The first is release 1.3 rebuilt, whose final DEF the project's base DEF
check found equal to run 25's (sha256 e0e83b1f...). The second is the ECO,
with frozen passing all seven items against the release 1.3 DEF and the goals
11 of 11: no cell added, removed, resized or moved, 156 nets rerouted against
the 156 that the mapping names, setup +93.4 ps and 37.71 mW. The three
planted ID_LIMIT faults each failed the bench's config run, so faults passed
3 of 3. Equivalence and rtl passed with the spares under their own names.

The project's own checks passed on the ECO database: the DEF compare (156 of
56,857 nets differ, all named by the fix, no clock net, no cell, pin or supply
change), the GDS layer compare (12 of 46 layers differ, M2 to M7 and V1 to V6;
M1, M8, M9 and every base layer are unchanged), the spare table with the used
spares, the floorplan and spare-plan check on the final layout with the fix's
spare list, the LEF equal to release 1.3's, the read-backs of every hand-off
view, the Gray bus report, the clock tree report at SS, TT and FF in both
modes, the scan shift simulation of all 32 chains, the four-state simulation,
the formal proofs and the scan path proof with their self-tests, the fix
checks' self-tests (including the mapping's own simulation on a planted
fault), and the replay store check in all twelve bench runs. The main lines
are in runs/28-signoff-excerpt.txt and runs/28-own-checks-excerpt.txt.

Nothing stood in signoff/pending, so ``signoff run --release`` was run next
on the same clone and build for each configuration, with its own output
folder. They ended::

   SIGNOFF PASS link_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS link_tracker_eco: 31 passed; not applicable: antenna, rebuilt, levels

with the record check comparing 24 of 24 figures in each against those that
run 28 had written to runs/signoff.csv (runs/28-release-excerpt.txt).

``bash .ci/run`` on a clean clone of commit 6b1a326, with an empty HOME and
without the locked files beside it, passed all nine steps of ``make ci`` in
19.7 minutes while run 28 shared the machine. CI now runs the lock, design and
bench checks on release 1.3, and the bench, coverage, mutants and planted
faults on the release 1.4 copies.

The fix
-------

The change has three sites, each built from the spare groups nearest to it
(runs/28-fix-map.png):

- The flit decoder's DATA_CREDITS value select is widened to register 2 or 3
  by moving one input pin of one gate per slot (eight pins, no cell), and a
  register 3 strobe is built from the slots' selects (four spares in c06, c07
  and c08, a flop in c06).
- The ID_LIMIT register, seven spare flops in c02, c03, c06 and c07, each with
  a select and a reset gate, and a buffer halfway along each bit's 100 um run
  to the decision. A synchronous reset goes in front of each D pin, since the
  spare flops have none.
- The hold decision: a carry-lookahead compare of the free-ID select's index
  with the limit, its registered result in a spare flop of c10, and an AND
  gate that takes the free-ID flag's two loads (the allocation enable and
  fab_req_ready).

Of the 54 spare cells, 9 are flops and 45 gates. Fifteen gates have two or
more pins joined to serve another function (AO332 and OA332 as majority gates
and two-bit carry terms, AO32 and AO221 as smaller AND-OR gates), and one AO32
serves as an AND3 with its B term left on its tie. 18 pins of existing cells
moved to new nets. Eleven cells stand more than 25 um from the site that the
mapping aimed at: four of them are the halfway buffers, placed there by
design, and seven are gates whose type the groups in reach had run out of.
eco/id_limit_fix.py writes each cell with its distances
(``fix_cells.rst`` in the ECO's folder). The
first routing of the fix broke an M2 line-end rule where two fix nets met at
abutting spares of c10; the ECO's routing check then left that spare aside
and mapped and routed again, and the second round was clean.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 25)
     - Release 1.4 (run 28)
     - Target
   * - setup slack, functional, SS
     - +93.2 ps
     - +93.4 ps; the hold decision +76.0 ps in the project's timing of the fix's cells
     - at least +50 ps
   * - hold slack at FF, shift and functional
     - +2.0 ps, +7.8 ps
     - +3.1 ps, +6.3 ps; the fix's cells +38.3 ps at worst
     - above 0
   * - smallest rx insertion margin at SS
     - 30.9 ps (rx4, 169.1 ps)
     - 28.7 ps (rx4, 171.3 ps)
     - at least 20 ps
   * - core_clk at SS, SRAM clock pins included
     - 302.4 to 338.8 ps, skew 36.4 ps
     - 304.0 to 347.0 ps, skew 43.0 ps
     - at most 350 ps, 80 ps
   * - tx_clk at SS
     - 170.1 to 175.7 ps, skew 5.6 ps
     - 171.3 to 177.7 ps, skew 6.4 ps
     - at most 350 ps, 80 ps
   * - workload power
     - 37.70 mW
     - 37.71 mW
     - at most 55 mW
   * - static IR drop, worst rail
     - 1.12%
     - 1.12%
     - at most 2.5%
   * - read completions at no limit, 620 ns round trip
     - one every 3.94 cycles at 622.1 ns
     - the same
     - one every 4 cycles
   * - reads at a binding limit (ID_LIMIT 8, IDs living 300 ns)
     -
     - one every 30.40 cycles against the formula's 30.04, at most 8 IDs in flight
     - within 2% plus one cycle
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - 0
   * - nets rerouted, of them clock nets
     -
     - 156, 0
     - the 156 that the mapping names, no clock net
   * - layers changed
     -
     - M2 to M7 and V1 to V6
     - no base layer, M8 or M9; M1 only at the fix's pin accesses
   * - mutants caught (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20; 3 of 3 planted faults caught
     -

The core tree's latest pin, an SRAM write clock, reads 8.2 ps later in the
ECO's clock tree report than in run 25's, while the sign-off command's mean
core arrival moved by 0.9 ps. No clock net was rerouted, so the difference
comes from the extraction of the new wires beside it; it was not traced
further. runs/28-eco-figures.rst has the generated comparison with the
release 1.3 rebuild of the same run, and the worst paths through the fix.

Hand-off views
--------------

``make signoff`` writes the ECO's views into ``build/eco/handoff``: GDS, LEF,
Liberty at SS and FF, netlist, SPEF and the SDC of both modes. The LEF equals
release 1.3's byte for byte, so the outline, pins and the document *PIPE pin
order* stand; the netlist, SPEF, Liberty and SDC are issued again. The views
are not committed, and ``make signoff`` on commit 6b1a326 makes them again.

Open items
----------

signoff/pending is empty. Items of the project's own that stay open:

- Mutant 93 survives the benches and stays proved equivalent inside the core
  by the formal proofs.
- The bench sees allocation and the decode cycle only through the ports: it
  allows 18 cycles from a write's flit to its effect, where the design takes
  about 7, and its sweeps resolve about one cycle. Slow reuse of an ID at a
  binding limit is seen only with a 4-cycle allowance. No case writes
  ID_LIMIT as the link goes down (Testbench notes in the bench patch).
- The pipeline model's three new cases (tests/cases/model_*.txt) are written
  up but not yet driven by the bench.
- A flit that writes both DATA_CREDITS and ID_LIMIT loses the DATA_CREDITS
  write, as the interface states; the spares could not give the decoder a
  second value path.
- Seven of the fix's gates stand beyond 25 um of their site, and the groups
  by the decoder (c02, c03, c06, c07) and the free-ID select (c10, c12, c15)
  have given up most of their complex gates and flops, so a later fix there
  has fewer spares to draw on.
- The release 1.3 items stand: the spares serve small fixes (R26, R27), the
  channels hold logic beyond the reach (R28), hold in shift mode is small
  (+3.1 ps), the replay store check judges only the replay store, the R16
  gates are invisible to bench and mutants, and capture mode is neither timed
  nor simulated.

Estimates
---------

As before, timing through the SRAMs, the power figure and the IR drop rest on
the SRAMs' typical-only views and are estimates.

Release 1.3 of link_tracker
===========================

Release 1.3 is a new layout of the block with spare cells, so that a later fix
can be made in metal alone. Its RTL is release 1.2's: the credit return of
release 1.2, which was an ECO on the release 1.1 layout, is now merged into
rtl/ and tb/ and synthesized with the rest, so the function is unchanged. The
layout carries 1,256 spare cells in 34 groups (20 on a grid over the core, six
in the transmit region and one in each lane band), placed and fixed before the
design, their inputs tied and their flops on the clock trees as ungated
leaves (*Specification of link_tracker*, section Spare cells, and *Integration
notes for link_tracker*, section Spare cells). The spares take sites, so the
die grows from 189.972 x 126.630 um to 191.160 x 127.440 um, the pins move with
it, and every hand-off view is issued again. The release 1.3 section of *Design
review of link_tracker* gives the review of the spare plan with its worked
cases.

Every figure below comes from one ``make signoff`` run on a fresh clone of
commit be69540 with an empty build folder and the locked files beside the
clone (run 25, runs/25-closing-run.rst). Releases 1.0, 1.1 and 1.2 rebuild from
commits 9b49ff2, 32122ca and bda0e02. The commits after be69540 add this note,
the run records, the pictures, the generated group table and the README's
figures, and change no file that ``make signoff`` reads but the committed
sign-off figures (runs/signoff.csv).

Verdict
-------

The sign-off command ended::

   SIGNOFF PASS link_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every one of the project's own checks passed: the Gray bus report and
its self-test, the clock tree report at SS, TT and FF in both modes, the scan
shift simulation of all 32 chains, the four-state simulation, the read-backs
of the hand-off views with their self-test, the formal proofs for mutant 93
with their self-test, the scan path proof with its self-test, the floorplan
and spare-plan check on the placed and final layouts with its self-test, and
the replay store check in all twelve bench runs. The spare cells needed no
entry in the sign-off configuration.

Nothing stood in signoff/pending, so ``signoff run --release`` was run next
on the same clone and build, with its own output folder. It ended::

   SIGNOFF PASS link_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check comparing 24 of 24 figures against those that run 25
had written to runs/signoff.csv. The main lines are in
runs/25-signoff-excerpt.txt, runs/25-release-excerpt.txt and
runs/25-own-checks-excerpt.txt.

``bash .ci/run`` on a clean clone of commit 5e240b8, with an empty HOME and
without the locked files beside it, run alone, passed all seven steps of
``make ci`` in 17.2 minutes, against 22.6 for release 1.2. The release 1.2
steps are gone, and the function checks, the replay store check and the
formal proofs now run side by side. An earlier clone (commit 7a89d5a) passed
in 18.7 minutes while run 24 shared the machine.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 25)
     - Target
   * - spare cells, ties included
     - 1,256 in 34 groups (106 flops, 818 gates, 332 ties), 133.5 um2
     - about 2% of the placed standard cells
   * - share of the other placed standard cells
     - 2.18% of 57,532 with taps, 2.39% of 52,581 without
     - about 2%
   * - farthest standard cell outside the channels and strips from a full group of its region
     - 21.8 um
     - at most 25 um
   * - tie cell fanout
     - 1 to 8 spare pins, each tie in its own group
     - at most 8
   * - spare flops
     - every one an ungated leaf of its region's clock, at the depth of the clock's other registers
     - ungated, balanced
   * - instances, synthesized netlist (sign-off size count)
     - 48,436, no spare among them
     - about 50,000
   * - standard cells in the final layout, besides taps, fillers and decaps
     - 56,302 with the spares, 55,046 without
     -

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 22)
     - Release 1.3 (run 25)
     - Target
   * - setup slack, functional, SS
     - +64.8 ps
     - +93.2 ps
     - at least +50 ps
   * - hold slack, worst of both modes at FF
     - +7.7 ps
     - +2.0 ps (shift), +7.8 ps (functional)
     - above 0
   * - smallest rx insertion margin at SS
     - 28.0 ps (rx4)
     - 30.9 ps (rx4, 169.1 ps)
     - at least 20 ps
   * - core_clk at SS, SRAM clock pins included
     - 275.7 to 317.6 ps, skew 41.9 ps
     - 302.4 to 338.8 ps, skew 36.4 ps
     - at most 350 ps, 80 ps
   * - tx_clk at SS
     - 183.9 to 191.7 ps, skew 7.8 ps
     - 170.1 to 175.7 ps, skew 5.6 ps
     - at most 350 ps, 80 ps
   * - workload power
     - 37.55 mW
     - 37.70 mW
     - at most 55 mW
   * - static IR drop, worst rail
     - 1.14%
     - 1.12%
     - at most 2.5%
   * - die
     - 189.972 x 126.630 um (24,056 um2)
     - 191.160 x 127.440 um (24,361 um2)
     - at most 24,700 um2
   * - instances, sign-off size count of the synthesized netlist
     - 48,436
     - 48,436
     - about 50,000
   * - standard cells in the final layout
     - 55,454
     - 56,302 (55,046 without the spares)
     -
   * - SLVT share of the standard cells
     - 1.67%
     - 1.72%
     - at most 28%
   * - scan chains
     - 32 of 491 to 492 flops
     - 32 of 491 to 492 flops
     - 32 of at most 500
   * - mutants caught (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     -

The latest lane registers come at 145.2 to 169.1 ps by lane, against 143.7
to 172.0 ps in release 1.2, now that the clock tree stage moves the lane tree
buffers back into their bands. The core tree is about 20 ps later, with less
skew, and the tx tree about 15 ps earlier. runs/25-release-figures.rst compares power, cell
area by origin, hold cells and the trees with release 1.1, whose layout
release 1.2 kept but for its ECO's 131 cells.

Hand-off views
--------------

``make signoff`` writes the views into ``build/handoff``: GDS, LEF, Liberty at
SS and FF, netlist, SPEF and the SDC of both modes. They are not committed,
and ``make signoff`` on commit be69540 makes them again. Against release 1.2
the outline, every pin position, the M9 straps' length and the bump rows of a
mirrored instance changed (*Integration notes for link_tracker*, sections
Supply pins and bumps and Release 1.3), and *PIPE pin order* was issued again.

Open items
----------

signoff/pending is empty. Items of the project's own that stay open:

- Mutant 93 survives the benches and stays proved equivalent inside the core
  by the formal proofs.
- The release 1.2 bench sees a returned credit within 200 ns, not in its
  exact cycle, and three model cases keep small margins seen only by probes
  (tb/README.rst, Weaknesses). The bench files are locked for this release.
- The bench's twelve runs took 44 s in run 23 and 32 s in run 25, against the
  40 s that the sign-off command advises. Shortening them would change the
  locked bench files.
- The spares serve small fixes. The release 1.2 patch could not be remade
  from them within 25 um, and 3 of the 44 configuration registers have four
  spare core_clk flops within 25 um rather than eight (*Design review of
  link_tracker*, R26 and R27).
- The pin channels and kept-free strips hold about 1,450 cells besides
  buffers and taps, some of them beyond 25 um of a spare group, and stay out
  of the reach rule (R28).
- No fix was made from the spares, so the timing of a metal-only fix, which
  cannot resize the LVT spares, is untried.
- Hold in shift mode at FF is +2.0 ps on fab_req_data inputs, about 8 ps
  under the flow's own reading.
- The replay store check judges only the replay store. The gates on
  read_word_q and rx_flit_q save power only, and no bench or mutant can see
  them (R16). Capture mode is neither timed nor simulated.

Estimates
---------

As before, timing through the SRAMs, the power figure and the IR drop rest on
the SRAMs' typical-only views and are estimates.

Release 1.2 of link_tracker
===========================

Release 1.2 returns the staging credit of a DATA that the block ignores
because of its ID (an ID that is not outstanding, a second DATA for one ID, or
DATA for a write), through the CREDIT slots that return freed staging slots.
Release 1.1 kept such a credit until the next link up, so a remote that sent a
DATA twice lost read rate until the link was reset. *Interface of
link_tracker*, section Staging credits, gives the new behaviour, and the
release 1.2 section of *Design review of link_tracker* the review with its
worked cases.

The change is a functional ECO on the routed database of release 1.1, not a
new layout. rtl/ and flow/ stay at release 1.1 (commit 32122ca), and release
1.2 is built from two patches in eco/, one of the match unit and one of the
testbench, which make applies to copies. The outline, pins, pin order, power
grid and clock trees are release 1.1's, and so is the placement of every cell
that release 1.1 kept but 34 that the timing repair resized or pushed aside.
The LEF equals release 1.1's byte for byte; the GDS, netlist, SPEF, Liberty
and SDC views are new (*Integration notes for link_tracker*, section Release
1.2 ECO).

Every figure below comes from one ``make signoff`` run on a fresh clone of
commit 17be5bd with an empty build folder and the locked files beside the
clone (run 22, runs/22-release-1.2-eco.rst). It rebuilt release 1.1 exactly,
made the ECO on it and signed off both. The commits after 17be5bd add this
note, the run record, the ECO map and the README's figures, and change no
file that ``make signoff`` reads.

Verdict
-------

The sign-off command ended::

   SIGNOFF PASS link_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS link_tracker_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

for release 1.1 as rebuilt and for release 1.2. The frozen check of release
1.2 compared the ports, pins, pin order, outline, placement and clock tree
with the release 1.1 DEF and passed, with the 41 removed and 34 moved cells
listed by name. The project's own checks on the release 1.2 database all
passed: the Gray bus report, the clock tree report at SS, TT and FF in both
modes, the scan shift simulation of all 32 chains, the four-state simulation,
the read-backs of the hand-off views with their self-test, the formal proofs
for mutant 93 with their self-test, the scan path proof with its self-test and
the patch's self-test. The replay store check passed in all twelve bench runs.

Nothing stood in signoff/pending, so ``signoff run --release`` was run next
on the same clone and build for each configuration, with its own output
folder. They ended::

   SIGNOFF PASS link_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS link_tracker_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check comparing 24 of 24 figures in each against those that
run 22 had written to runs/signoff.csv. The main lines are in
runs/22-signoff-excerpt.txt, runs/22-release-excerpt.txt and
runs/22-own-checks-excerpt.txt.

``bash .ci/run`` on a clean clone of commit b17dc29, with an empty HOME and
without the locked files beside it, passed all eight steps of ``make ci``
(among them the release 1.2 configuration's design and bench checks, and the
replay store check) in 25.3 minutes, while both release runs shared the
machine. On a clean clone of commit
c9957f8, run alone in the same way, it passed all eight steps in 22.6
minutes.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 22)
     - Goal
   * - cells added (patch 109, timing repair 22)
     - 131
     - at most 300
   * - start cells moved
     - 34
     - at most 50
   * - start cells removed, resized
     - 41, 141
     -
   * - nets rerouted
     - 739 of 56,790 (1.3%)
     - at most 1,135 (2%)
   * - run time, synthesis of the patch to GDS
     - 184 s, against 283 s for the release 1.1 rebuild
     -

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Goal of release 1.2
   * - setup slack, worst over modes and corners
     - +62.4 ps
     - +64.8 ps
     - at least +50 ps
   * - hold slack, worst
     - +7.8 ps
     - +7.7 ps
     - above 0
   * - smallest rx insertion margin at SS
     - 28.0 ps (rx4)
     - 28.0 ps (rx4)
     - at least 20 ps
   * - workload power
     - 37.53 mW
     - 37.55 mW
     - at most 55 mW
   * - standard-cell area
     - 9,767.7 um2
     - 9,775.7 um2
     -
   * - static IR drop, worst rail
     - 1.14%
     - 1.14%
     - at most 2.5%
   * - core_clk at SS
     - 275.7 to 317.6 ps
     - 275.7 to 317.6 ps
     -
   * - request and completion intervals
     - 3.78 and 3.94 cycles
     - 3.78 and 3.94 cycles
     -
   * - mutants caught (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     -

Release 1.1's figures here are those of the same run's base configuration,
which equal run 21's. runs/22-eco-figures.rst has the full comparison, and
runs/release-1.2-figures.json the same figures as data.

Hand-off views
--------------

``make signoff`` writes the release 1.2 views into ``build/eco/handoff``:
GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of both modes. They
are not committed, and ``make signoff`` on commit 17be5bd makes them again.
``make eco-lef-equal`` compares the LEF with release 1.1's.

Open items
----------

signoff/pending is empty. Items of the project's own that stay open:

- Mutant 93 survives the benches and stays proved equivalent inside the core
  by the formal proofs. Mutant 109, which survived release 1.1, is now caught
  by a CONFIG flit that writes ORDER from slot 3.
- The release 1.2 bench sees a returned credit within 200 ns, not in its
  exact cycle. Which sweep steps gather two or three credits in one cycle was
  seen only by a probe outside the bench. Two model cases keep 5 and 6 core
  cycles of margin, and one a single cycle (tb/README.rst, Weaknesses).
- The bench's twelve runs took 44 s in run 22, over the 40 s that the sign-off
  command advises.
- The replay store check judges only the replay store, and runs on the
  release 1.1 RTL and bench, not on the patched copies.
- The gates on read_word_q and rx_flit_q save power only; no bench or mutant
  can see them (*Design review of link_tracker*, section Release 1.1 review,
  R16).
- Capture mode (scan_mode high, scan_en low) is neither timed nor simulated.

Estimates
---------

As in release 1.1, timing through the SRAMs, the power figure and the IR
drop rest on the SRAMs' typical-only views and are estimates.

Release 1.1 of link_tracker
===========================

Release 1.1 of link_tracker is built from commit 0b26b51. It takes back power
and area that release 1.0 spent, with the testbench locked as released: the
SRAM port clocks are gated by their own access, the wide enabled register
banks are clock-gated in place of feedback muxes, the scan chains are ordered
after the clock tree, the die follows the smaller synthesized area, and the
scan constraints' hold exceptions inside one clock are proved. Every figure
below comes from one ``make signoff`` run on a fresh clone of that commit with
an empty build folder and the locked files beside the clone (run 21,
runs/21-closing-run.rst). The layout was built with 8 threads and the sign-off
command ran with 8 cores. The commits after 0b26b51 add this note, the run
records, the pictures and the README's figures, and a repair of the floorplan
check that CI runs (commit 1ceb331); they change no file that ``make signoff``
reads.

Verdict
-------

The sign-off command ended::

   SIGNOFF PASS link_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the lock check comparing 3 of 3 items. The project's own checks of the
same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Gray bus report at SS on the extracted layout
     - pass: 18 pointer buses, worst bit 189.3 ps, worst spread 75.0 ps; buffer words at most 807.5 ps
   * - Gray bus report on broken inputs
     - each failed with its own miss
   * - clock tree report, SS, TT and FF, func and shift
     - pass at every corner and mode; at SS core_clk 275.7 to 317.6 ps (skew 41.9 ps), the lanes at most 172.0 ps, tx_clk at most 191.7 ps
   * - scan shift simulation of the final netlist
     - pass: 32 chains of 491 to 492 flops
   * - four-state simulation
     - pass
   * - read-back of the LEF, GDS, Liberty (SS, FF) and SDC (func, shift)
     - pass; the Liberty wrapper read setup +80.1 ps and hold +84.0 ps at SS, +326.9 ps and +44.4 ps at FF
   * - read-backs on broken views
     - each failed with its own miss
   * - formal proofs for mutant 93, and their self-test
     - pass; each bad input ended in a counterexample
   * - scan path proof (SE pins, SI and D in each mode, lockup latch loads), and its self-test
     - pass; each bad input failed with its own miss

Nothing stood in signoff/pending, so ``signoff run --release --out
build/signoff/release`` was run next on the same clone and build folder. It
ended::

   SIGNOFF PASS link_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check comparing the figures that run 21 had written to
runs/signoff.csv (24 of 24 within their bounds). The main lines of both runs
are in runs/21-signoff-excerpt.txt, runs/21-release-excerpt.txt and
runs/21-own-checks-excerpt.txt.

``bash .ci/run`` on a clean clone of commit 1ceb331, with an empty HOME,
passed all six steps of ``make ci``. On commit 0b26b51 it had failed the
floorplan step, whose check still looked for the scan chain count where the
scan refactor of this release no longer keeps it.

Against release 1.0
-------------------

Release 1.0's figures are those of run 17 (runs/release-1.0-figures.json);
release 1.1's are run 21's (runs/release-1.1-figures.json, with the full tables
in runs/21-release-figures.rst). Power is the sign-off command's, for the
workload run at TT in the functional mode.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, worst over modes and corners
     - +50.6 ps
     - +62.4 ps
   * - hold slack, worst
     - +7.5 ps (shift mode, FF)
     - +7.8 ps (functional mode, FF)
   * - power, total
     - 65.26 mW
     - 37.53 mW
   * - macros from the SRAM views, and the fixed 20 mW
     - 31.29 mW, 20.00 mW
     - 6.04 mW, 20.00 mW
   * - sequential, clock, combinational (leakage within each)
     - 6.70, 3.96, 3.32 mW
     - 5.24, 3.48, 2.78 mW
   * - leakage
     - 1.15 mW
     - 1.14 mW
   * - standard-cell area
     - 10,803.8 um2
     - 9,767.7 um2 (-9.6%)
   * - hold cells, both modes
     - 12,697 (shift 7,497, functional 5,182, both 18)
     - 2,426 (shift 77, functional 2,349)
   * - flops behind a clock gate
     - 10,911 of 15,734 (69.3%)
     - 12,951 of 15,734 (82.3%)
   * - die
     - 192.40 x 128.25 um (24,676 um2)
     - 189.972 x 126.630 um (24,056 um2)
   * - static IR drop, VDD and VSS
     - 2.24%, 2.32%
     - 1.14%, 1.00%
   * - core_clk at SS, with the SRAM clock pins
     - 265.2 to 315.3 ps, skew 50.2 ps
     - 275.7 to 317.6 ps, skew 41.9 ps
   * - latest rx register at SS, margin to 200 ps
     - 193.1 ps (rx7), 6.9 ps
     - 172.0 ps (rx4), 28.0 ps; rx7 143.7 ps
   * - tx_clk at SS
     - 149.1 to 160.6 ps
     - 183.9 to 191.7 ps
   * - request and completion intervals
     - 3.78 and 3.94 cycles
     - 3.78 and 3.94 cycles
   * - completion latency, workload and latency sweep
     - 12.87 and 14.61 cycles
     - 12.87 and 14.61 cycles
   * - mutants caught (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
   * - coverage, lines and branches
     - 97.2%, 94.4%
     - 97.1%, 94.2%

The SRAM views charge every edge of a port's clock, so gating the idle ports
took 25.25 mW of the 27.73 mW saved. That saving rests on the typical-only
views and is an estimate. The hold cells by repair pass are in run 21's
record.

Hand-off views
--------------

``make signoff`` leaves the same views as in release 1.0 in
``build/handoff`` (layout, abstract, timing models at SS and FF, netlist and
parasitics, constraints of both modes); they are not committed, and ``make
signoff`` on commit 0b26b51 makes them again. *PIPE pin order* was generated
again from release 1.1's placed layout, since the smaller die moved 554 of the
566 PHY pins by up to 1.63 um, and *Integration notes for link_tracker* gives
the new die size, strap extents, mirrored bump rows and IR-drop figures.

Open items
----------

signoff/pending is empty. Items of the project's own that stay open:

- Mutant 109 of run 21's draw (the flit decoder's ORDER configuration write
  from message slot 3 stuck off) survives the twelve bench runs. The case it
  needs is a CONFIG flit that carries the ORDER register in slot 3, with a
  value that changes the order seen at the fabric. The testbench is locked
  for this release, so no test was added. The mutants check passes (18 of 20
  control mutants caught, at least 70% asked). Release 1.0's records name
  mutant 93 as its only survivor; whether 109 was in that draw was not
  recorded.
- Mutant 93 stays proved equivalent inside the core, as at release 1.0.
- The gates on read_word_q and rx_flit_q save power only; no bench or mutant
  can see them (*Design review of link_tracker*, section Release 1.1 review, R16).
- Capture mode (scan_mode high, scan_en low) is neither timed nor simulated.

Estimates
---------

The SRAM macros have typical-only timing views and power models, which stand in
at every corner. Timing through the SRAMs, the power figure, the SRAM clock
saving and the IR drop therefore rest on those views and are estimates.

Release 1.0 of link_tracker
===========================

Release 1.0 of link_tracker is built from commit 9b49ff2. Every figure and
view below comes from one ``make signoff`` run on a fresh clone of that commit
with an empty build folder (run 17, runs/17-closing-run.rst). The layout was
built with 8 threads and the sign-off command ran with 8 cores. The commits
after 9b49ff2 add this note, the run records, the pictures and the README's
figures, and change no file that the build reads.

Verdict
-------

The sign-off command ended::

   SIGNOFF PASS link_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks of the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Gray bus report at SS on the extracted layout
     - pass: 18 pointer buses, worst bit 157.4 ps, worst spread 34.1 ps; buffer words at most 358.8 ps
   * - Gray bus report on three broken inputs
     - each failed with its own miss
   * - clock tree report, SS, TT and FF, func and shift
     - pass at every corner and mode; at SS core_clk 265.2 to 315.3 ps (skew 50.2 ps), the lanes at most 193.1 ps, tx_clk at most 160.6 ps
   * - scan shift simulation of the final netlist
     - pass: 32 chains of 491 to 492 flops
   * - four-state simulation
     - pass
   * - read-back of the LEF, GDS, Liberty (SS, FF) and SDC (func, shift)
     - pass; the Liberty wrapper read setup +66.0 ps and hold +82.1 ps at SS, +319.4 ps and +42.5 ps at FF
   * - read-backs on broken views
     - each failed with its own miss

Nothing stood in signoff/pending, so ``signoff run --release`` was run next on
the same clone and build folder (build/signoff/release). It ended::

   SIGNOFF PASS link_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check comparing the figures that run 17 had written to
runs/signoff.csv (24 of 24 within their bounds). The main lines of both runs
are in runs/17-signoff-excerpt.txt, runs/17-release-excerpt.txt and
runs/17-own-checks-excerpt.txt.

.. list-table:: Main figures of run 17
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst over modes and corners
     - +50.6 ps
   * - hold slack, worst
     - +7.5 ps (shift mode, FF)
   * - static IR drop, VDD and VSS
     - 2.24%, 2.32%
   * - power
     - 65.3 mW
   * - die
     - 192.40 x 128.25 um (24,676 um2)
   * - standard-cell area
     - 10,804 um2
   * - request and completion intervals
     - 3.78 and 3.94 cycles
   * - completion latency, workload and latency sweep
     - 12.87 and 14.61 cycles

Hand-off views
--------------

``make signoff`` leaves the views in ``build/handoff``. They are not committed,
and ``make signoff`` on this commit makes them again.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - link_tracker.gds
   * - abstract (signal pins on their edges, VDD and VSS on M9, M1 to M8 obstructed)
     - link_tracker.lef
   * - timing models at SS and FF, written one corner a session from an SDC without driving cells
     - link_tracker_ss.lib, link_tracker_ff.lib
   * - netlist and parasitics
     - link_tracker.v, link_tracker.spef
   * - constraints for the functional and scan shift modes
     - link_tracker_func.sdc, link_tracker_shift.sdc
   * - PIPE pin order
     - doc/pin_order.rst, generated by scripts/pin_order.py from the placed layout

*Integration notes for link_tracker* describes the clocks, resets, port timing,
supply pins and bump plan, scan, and what the chip must provide.

Open items
----------

signoff/pending is empty. At release 1.0 one item of the project's own was
open: mutant 93 of the sign-off command's draw (the packer's tail flush with its
empty-window term stuck at 1) survived every run of the testbench, and the
equivalence checker gave no answer on it from reset. After the release, two
formal proofs (``make formal``; tb/README.rst, section Mutation survivors)
showed that the core's sources keep to the packer's append contract and that
behind that contract the mutant agrees with the packer at every port after a
reset, so it is equivalent inside the core. Run 18, ``make signoff`` on a
clean clone of commit 658ed55 with the same layout, ran them with the other
checks and ended SIGNOFF PASS (runs/18-mutant-93-proof.rst). The mutants check
still counts 49 of 50 caught, since it runs only the benches. No item is open.

Estimates
---------

The SRAM macros have typical-only timing views and power models, which stand in
at every corner. Timing through the SRAMs, the power figure and the IR drop
therefore rest on those views and are estimates.

Rebuilding a release
====================

Each release rebuilds from its own commit: ``make signoff`` on a fresh clone of
that commit, with an empty build folder and the locked files beside it. From
release 1.6 on, the checkout builds only the current RTL, so the configurations
and make targets of earlier releases (release 1.3's rebuild and the release
1.4 ECO with its patches) are read at these commits. Where the repository
recorded a final DEF's sha256, a rebuild can be held to it.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layouts that ``make signoff`` builds
     - Final DEF, sha256
   * - 1.0
     - 9b49ff2
     - link_tracker
     - not recorded
   * - 1.1
     - 32122ca
     - link_tracker
     - f92dd03075b2c0e2ffa35af0f286933716b817d7376996035e4d0fac1facaeaf
   * - 1.2
     - bda0e02
     - link_tracker: release 1.1 and the credit return as a metal-only ECO on it
     - not recorded
   * - 1.3
     - 90795bd
     - link_tracker, with spare cells
     - e0e83b1f524a1b8eb228882ae69b47ef2d9c4ba61d48c39a7c463a4262ddd91d
   * - 1.4
     - 077771f
     - link_tracker: release 1.3 and the ID_LIMIT change as a metal-only ECO on it
     - release 1.3's, and the ECO's dc9f3145c896ea6a405320e469e4ec7644d76d4f1a5f9dc91842a4b8e190d0c9
   * - 1.5
     - 6ce8411
     - release 1.4's two layouts, and link_tracker_south
     - as release 1.4, and link_tracker_south's 324ad6e7f5b8202bb420cfeeb1020ebc6d0f24474cc4ba977dfe01ac7f8c0b95
   * - 1.6
     - c2aaecd
     - link_tracker and link_tracker_south
     - e964815249c5693c89ae1c2f47c7a4bcbf82c370a740104869f5ac4ff45a7fcb and 27494cc6e34aa36f6d4c05eb0af84d2e6f3368f8a906e781635aa148670ae965 (south)
   * - 1.7
     - 5ac4caa
     - link_tracker and link_tracker_south
     - 19a56cae54f9f7528f2eeb8b7a8a0225242de18c53fa21af795e259d55b43def and 906814db29e4b709339280f3e4b54b4c228f02b832d2beac22a7976bc0a042bc (south)

Release 1.8's placed and final DEF hashes of both blocks lie in releases/, and
``make final-def-check`` and ``make south-final-def-check`` compare a rebuild
with them. CI holds each block's placed DEF to its file (``make
placed-def-check``, ``make south-placed-def-check``).
