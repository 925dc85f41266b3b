Run 19: release 1.1, first sign-off and layout trials
=====================================================

Release 1.1 gates the SRAM port clocks and the wide register banks (commit
3af4409), orders the scan chains after the clock tree (2cccf95) and proves the
two hold exceptions inside one clock (ddb4db2). This record holds the first
``make signoff`` of that design, the layout trials that followed it and the
partial sign-off of the layout that came out of them. The build folders of
these runs were on a machine that was later replaced, so only the figures
below, which were read from them at the time, remain; the power breakdown of
the first sign-off was not copied out before the machine went, and the closing
run's record (run 20) carries the full breakdown against release 1.0.

First sign-off of release 1.1
-----------------------------

``make signoff`` on the build folder of commit ddb4db2 (layout with 8 threads,
the trial E settings below), not a fresh clone, ended ``SIGNOFF FAIL`` with 26
checks passed. It failed two:

- crossings: the scan-out entry listed only the receivers and the transmit
  framer, and the new chain order ended one chain on
  ``u_tx_reset_sync.stage2_q``; a lockup latch (scan_lockup_5_349) stood behind
  a synchronizer's first stage, which the crossing rules forbid.
- electrical: 13 SE pins at 340 ps of slew against 320 ps, behind an INVx1 that
  setup repair at global route had put into the scan_en tree, where no repair
  could see it because scan_en is held constant in both modes.

Slack (33 of 33), clocks (37 of 37), power, ir, drc, lvs, gatesim, mutants
(2 of 2), equiv, rtl, bench, coverage, exceptions, constrained, sdc and lock
(3 of 3) passed. The project's clock tree report at SS read core_clk 275.8 to
318.0 ps (skew 42.2 ps) and the latest rx registers at 195.5 ps (rx7) and
196.2 ps (rx3), inside the 200 ps limit but past release 1.0's 193.1 ps: the
lane entry gates (ICGx8, 36 flops each) had been given buffer trees of their
own.

Fixes, in commit 36de691: the tree builder leaves the lane entry gates' nets
alone, so each gate drives its flops directly; no lockup latch goes behind a
synchronizer's first stage; scan_en's slew is repaired with its case lifted
(route and ECO stages). The crossing entry was widened (49bf504, and again in
f5143ee).

Layout trials
-------------

Each trial started from the same placed database of the ddb4db2 netlist and
changed one setting of the clock tree stage or later; the figures are those
that each trial's stages reported (hold cells over both modes, all repair
passes; standard-cell area without fillers). Release 1.0 had 12,697 hold cells
and 10,804 um2.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold cells
     - Area, um2
     - Outcome
   * - A
     - scan_clk nets typed as clock nets, chains ordered after the tree
     - 4,862
     - 9,981
     - kept
   * - B
     - A, with hold margin 6 ps in place of 10
     - 4,538
     - 9,956
     - not kept: sign-off has read hold up to 6 ps worse than the flow
   * - D
     - A, lane trees left unbalanced against the core, leaf walk farthest
       from the driver first
     - 4,082
     - 9,909
     - kept
   * - E
     - D, hold repair pads only the ends that miss the margin
     - 2,523
     - 9,818
     - kept; the layout of the first sign-off
   * - F
     - E, with repair on global routes at the clock tree stage
     - 3,008
     - not read
     - not kept
   * - G
     - E, both shift trees balanced 40 ps late against the core
     - 1,612
     - 9,726
     - kept
   * - H
     - G, lane tree buffers upsized
     - more than G
     - not read
     - not kept
   * - I
     - G, lane entry gate nets left to their gates
     - 2,183
     - 9,751
     - kept; latest rx register about 175 ps in the flow's own report, and
       global route left 3 gcell edges over for the detailed router, which
       cleared them with no violation

Trial I is the flow of commit 36de691. Its full layout (commit 6dc27be, 8
threads) had 2,178 hold cells (clock tree 1,467, setup repair after the tree
135, global route 296, setup repair at global route 268, ECO 12), 9,752 um2 of
standard cells, a die of 189.972 x 126.630 um (24,056 um2), and in the flow
setup +80.6 ps and hold +10.5 ps with no router violation.

Partial sign-off of trial I
---------------------------

``signoff run --only electrical,crossings,slack`` with its own output folder:

- electrical passed 13 of 13.
- crossings failed: the widened entry named ``g_lane[*].u_rx_reset_sync.*``
  and ``u_tx_reset_sync.*``, and a name that matches no crossing fails; in this
  layout the chains ended on receivers and on the transmit framer.
- slack failed on shift-mode hold at ports: -11.6 ps at SS and -5.4 ps at TT
  (fab_req_data[154] to a request intake entry's data register), -9.2 ps at
  FF (scan_in[10] to a chain head), 38 endpoints.

The flow had read +10.5 ps there. Both modes' constraints time the ports
against the register nearest the clock's mean arrival, which is picked when
the constraints are read. The ECO stage read them before the extracted wires,
and so picked a register whose arrival then moved; sign-off reads the wires
first. The fix (commit e9f64f7) reads both modes again after the extracted
wires in the ECO stage, which then repairs those ports. Runs 20 and 21 build
the layout with that fix; run 21 is the closing sign-off of release 1.1.
