Run 23: release 1.3, the release 1.2 fix merged into the RTL
============================================================

Commit 258041f applies the release 1.2 patches to rtl/ and tb/, so that
``rtl/core/match_unit.sv`` and the four bench files equal their locked copies,
and the lock check passes again. On that RTL, with the base configuration,
``signoff run signoff/link_tracker.toml -j 6 --only
lock,design,bench,coverage,mutants`` ended ``SIGNOFF PARTIAL`` with all five
checks passing, and ``make store-check`` passed all twelve runs.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        25 of 25 items passed, 154 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 433 s
           note: survivor 93 (control): rtl/core/transmit_packer.sv:74: 'count_q != 5'd0' stuck at 1 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 22, patched copies)
     - Merged RTL (this run)
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - mutant 109 (ORDER written from slot 3)
     - caught by ``+test=config``
     - caught by ``+test=config``
   * - bench figures: request and completion interval, round trip
     - 3.78 and 3.94 cycles, 622.1 ns
     - 3.78 and 3.94 cycles, 622.1 ns
   * - replay store check
     - on release 1.1's RTL and bench only
     - 12 of 12 runs pass, for example 996 reads and 1,508 writes checked in ``+test=response_burst``

Mutant 93 still survives the benches, as in every release (tb/README.rst,
section Mutation survivors). The twelve bench runs still take 44 s, over the
40 s that the sign-off command advises. Shortening them would change the locked
bench files, so it stays listed.
