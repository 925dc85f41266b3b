Run 39: release 1.8, second make signoff
========================================

``make signoff`` in a fresh clone of commit 38f693b (run 38's crossing entry
in), with the locked files beside the clone. From about its 45th minute the
trial layout below, its hand-off views, a partial sign-off run and the
project's own timing script ran beside it. It built link_tracker (455 s from synthesis to GDS) and
link_tracker_south (387 s from its copies), wrote the hand-off views and ran
the sign-off command on both configurations beside every own check.

link_tracker_south's electrical check failed in both modes::

   FAIL  electrical   11 of 13 items passed, 1158 s
           fail slew/func/SS: 2 pins over; worst rebuffer5489/A 0.3211 ns (at most 0.32), _055969_/A1 0.3211 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst rebuffer5489/A 0.3211 ns (at most 0.32), _055969_/A1 0.3211 ns (at most 0.32)

Both pins load net _023092_, driven by an INVx1 (_055944_) from scan_mode's
port buffer, with eleven loads (nine OA222x2 and two inverters) and 19.1 fF of
wire in the flow's extraction. scan_mode is held constant by case analysis in
both modes, so the flow's repairs and its slew count never saw the net. The
routing stage and the ECO round freed scan_en alone for that (release 1.1's
fix for the same fault on scan_en). The project's own timing script read 337.7
ps on the net with the hand-off SPEF, and no other pin over 300 ps in either
block.

The fix frees scan_mode as well as scan_en for the routing stage's last design
repair and the ECO round's slew count (commit c61ab37). A trial layout of both
blocks from that commit placed both byte for byte as this run did. The own
timing script then read no pin over 300 ps in either mode in either block, and
``signoff run --only slack,electrical`` of link_tracker_south passed both
checks (electrical 13 of 13, setup +81.6 ps, hold +7.9 ps).

Everything else that ended before the run was stopped passed:

- link_tracker: lock, placement, size, structure, grid, design, lvs, crossings,
  electrical, parasitics, corners, slack, macros, routing, coverage, power,
  bench, equiv, rtl, ir, drc, gatesim, exceptions, clocks, constrained, sdc,
  mutants and goals;
- link_tracker_south: the same but electrical;
- every own check of both blocks, among them the four-state run with
  link_round drawn at random. The view-name check found 171 names shared,
  all the kit's.

The mutants were 30 of 30 and 19 of 20 on both blocks, with row 94 the only
survivor, as in release 1.7. The run was stopped in the faults check, which
run 40 repeats.
