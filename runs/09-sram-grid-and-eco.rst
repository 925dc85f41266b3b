Run 09: SRAM grid, ECO margins and the last whole sign-off run
==============================================================

Three changes followed run 08, each on the layout before it, 8 threads:

* The ECO stage aims 5% inside the slew limit and turns each scan input's
  port buffer into a hold buffer (``HB2xp67``). On run 08's routed database it
  swapped 30 port buffers and resized the scan-enable tree, and routed again
  with no violation.
* Each SRAM has a grid of its own: M5 straps every 1.08 um over the macro,
  joined to its M4 rails and to the core's M6 straps. The 44 PDN-0110 warnings
  (no room for an M4-to-M5 via) are gone. ``make gds`` from the floorplan:
  global route reached the reserve on 238 edges and none over their tracks,
  91 after repair; no router violation; setup +113.0 ps, hold +6.3 ps in the
  flow's view after the ECO round.
* In shift mode the cut of hold on scan flops' D pins now starts at registers
  only. Run 08's sign-off had failed ``constrained`` because 641 ports were
  timed for setup with their hold cut. This constraint change was taken into
  the ECO stage of the same routed database (``make gds -o`` on the tree and
  route stages), which repaired the one hold path it then saw. The clock tree
  and route stages were not run again with it; a clean ``make`` does.

The database that ``signoff/link_tracker.toml`` reads is this last one, at
commit 93026e3. Its picture is 09-placed.png (placement) and 09-routed.png
(routed). The sign-off figures are in runs/signoff.csv and in the README.

RTL freeze
----------

No run after commit 086a06d called for an RTL change: the last whole sign-off
run passed design, bench, equiv, rtl, structure, crossings, gatesim, coverage
and mutants on that RTL. The RTL is frozen from that commit on; a later change
needs a reason from a report, a review or a failing test. The measured
outline at freeze: die 192.40 x 128.25 um (24,676 um2), core 23,988 um2,
53.1% utilization at the start of placement (cells and macros of the
synthesized netlist over the core), 65% after the tree, repair and ECO.

After the run
-------------

The ten slew pins of the last run lie behind the scan inputs' port buffers,
which this run's ECO stage had made ``HB2xp67`` hold buffers, kept from
resizing, driving the wire to each chain's first flop; run 08 had only 321 ps
at scan-enable pins. An ECO round on the same routed database aiming 10%
inside the limit (``set_max_transition 288``) was checked with ``signoff run
--only electrical,slack,routing``: slack passed, and electrical read the same
ten pins, worst 343.7 ps, because the round does not touch those buffers. The
next fix is a hold buffer at each chain's first flop, with a strong port
buffer.
