Run 18: make signoff with the formal proofs of mutant 93
=========================================================

``make signoff`` in a fresh clone of commit 658ed55, with an empty build
folder: synthesis, the layout with 8 threads, the hand-off views, then the
sign-off command (``-j 8 --record``) with the project's own checks beside it,
which now include the formal proofs for mutant 93 and their self-test
(``make formal-proofs formal-selftest``). It took 37 minutes. The RTL and the
flow are those of run 17, and the layout is identical to run 17's (final.def
equal line for line), so every layout figure of runs/17-closing-run.rst holds
for this run, and its pictures are 17-placed.png and 17-routed.png. The
figures that the sign-off command wrote to runs/signoff.csv are unchanged.

The sign-off command ended ``SIGNOFF PASS link_tracker: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. The lock
was not applicable in that run, because the clone had no copy of the locked
limits beside it; ``signoff run --only lock`` on the same clone with the
locked limits beside it then passed (2 of 2), and ``signoff run --release`` on
the same clone and build is recorded in 18-release-excerpt.txt. Every own
check passed, the formal proofs and their self-test among them
(18-own-checks-excerpt.txt; 18-signoff-excerpt.txt holds the sign-off lines).

The formal proofs (tb/README.rst, section Mutation survivors):

.. list-table::
   :header-rows: 1

   * - Proof or self-test case
     - Result in run 18
   * - the core's sources keep to the packer's append contract
     - proved, 31 s
   * - the packer and mutant 93 agree behind the contract
     - proved, 46 s
   * - the flush without the cut flag (a mutant that shows)
     - counterexample at replay_grant, cycle 2
   * - room_now at seven slots in place of eight
     - counterexample at room_now, cycle 3
   * - mutant 93 behind a contract without the gating of the intake's chunks
     - counterexample at the 16-slot bound, cycle 5
   * - the core with a packer that grants the replay unit with up to 12 slots
     - counterexample at the contract's room_now assertion, cycle 56

The sign-off command's mutants check still counts row 93 as a survivor
(49 of 50 caught, 30 of 30 and 19 of 20 against bars of 26 and 14), since it
runs only the benches; by the proofs above, no test at the block's ports can
kill it.
