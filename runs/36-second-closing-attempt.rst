Run 36: release 1.7, second make signoff
========================================

``make signoff`` in a fresh clone of commit 0139e3c (run 35's two changes in),
with the locked files beside the clone and nothing else running on the machine.
It built both blocks (link_tracker 398 s from synthesis to GDS,
link_tracker_south 370 s from its copies) and took 54 minutes. Both blocks'
placed and final DEFs are equal byte for byte to run 35's.

Every own check passed on both blocks, among them the clock routing rule check
with its self-test, the SLVT share of both final layouts with its self-test,
the view-name check (174 names shared, all the kit's) and the replay store
check. Both sign-off runs passed every check up to goals, gatesim 24 of 24 on
each block included, and were then killed by the kernel's out-of-memory
handler in the faults check::

   PASS  goals        6 of 6 items passed, 0 s
   Killed
   make[1]: *** [tools/signoff.mk:104: signoff-run] Error 137

The faults check builds the bench once for each planted fault. The largest
unit of each build took up to 4.6 GB to compile (a cc1plus of 4.6 GB was
killed with the runs), and each sign-off run holds about 5.6 GB itself. With
eleven faults a block and 6 jobs a run, up to twelve builds ran at once on the
48 GB machine. Release 1.6 had four faults a block and passed with the same
setting. make signoff now gives each run 3 jobs (commit b99a19e), about 39 GB
at the peak.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 36
     - Change
   * - both sign-off runs
     - every check passed up to goals, then killed in faults (out of memory)
     - 3 jobs a run in make signoff
   * - own checks, both blocks
     - all passed
     - none
