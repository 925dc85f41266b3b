Run 20: release 1.1, first clean sign-off
=========================================

``make signoff`` in a fresh clone of commit 67ce8b4, with the locked files
beside the clone and an empty build folder: synthesis, the layout with 8
threads, the hand-off views, the sign-off command (``-j 8 --record``) and the
project's own checks. It took 40 minutes. The layout is the one whose ECO
stage reads the port budgets again on the extracted wires (commit e9f64f7);
its final DEF is equal, byte for byte, to that of the trial build of the same
flow made before it.

The sign-off command ended ``SIGNOFF PASS link_tracker: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, with the lock
check comparing 3 of 3 items, and every own check passed
(runs/20-signoff-excerpt.txt, runs/20-own-checks-excerpt.txt). ``signoff run
--release --out build/signoff/release`` on the same clone and build ended
``SIGNOFF PASS link_tracker: 29 passed``, with the record check comparing 24
of 24 figures (runs/20-release-excerpt.txt).

What the run showed that was not yet right
------------------------------------------

- The exceptions check noted three false paths that may lie inside one clock
  and need the project's proof: the two that the scan path proof already
  covered (hold to SI pins in the functional mode, hold from registers to D
  pins in the shift mode) and a third, the functional mode's hold from the
  lockup latches, whose comment gave a reason but named no proof. The latches
  sit where a chain passes between branches of one tree as well as between
  clocks, so the path can lie inside one clock. Commit 0b26b51 extends the
  proof: the walk follows each lockup latch's output through buffers and
  inverters and fails on any load but a scan input (50 latches reach 50 scan
  inputs on this netlist), a self-test input with one latch wired to a flop's
  D pin fails it, and the exception's comment names the proof. Run 21 repeats
  the sign-off on that commit.
- The mutants check's draw holds a control mutant, 109 (the flit decoder's
  ORDER configuration write from message slot 3 stuck off), which the twelve
  bench runs leave alive, beside mutant 93. Release 1.0's records name mutant
  93 as its only survivor; whether 109 was in that draw was not recorded. The check passes (18 of 20 control
  mutants caught, at least 70% asked; 30 of 30 of all), and the testbench is
  locked, so no test was added. The mutant is listed in the README and the
  release note with the case it needs.

The figures of this run (power, area, hold cells, clock trees, slack, IR
drop) are those of run 21, whose record compares them with release 1.0; the
sign-off figures that it wrote to runs/signoff.csv are the same numbers.
