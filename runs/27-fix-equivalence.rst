Run 27: release 1.4, the equivalence miss of the first fix
==========================================================

The full sign-off run of the ECO configuration on layout 26c (run eco_try4,
the same mapping with the routing loop of commit 96b64a4 not yet in) passed
every check but equiv, rtl and routing. Routing had three M2 line-end
violations between two fix nets at abutting spares, now handled by the
routing check of the ECO flow (commit 96b64a4). Equivalence failed as
follows::

   FAIL  equiv        5 of 6 items passed, 3118 s
         fail registers: 4398 of 15795 registers' next states differ from the synthesised netlist: u_transaction_core.u_request_intake.fab_req_ready, ...
         note: 1 registers of the synthesised netlist have no partner: u_transaction_core.u_transaction_table.limit_hold_q

The other eight spare flops of the fix were paired with the RTL's registers
by function, although they keep their spare names. The hold flop was not, and
every register behind the allocation enable then differed.

Two trials on copies of the layout's DEF, each judged by ``--only equiv``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - the hold flop's output net named after the RTL register
     - no change: still no partner
   * - the hold flop's instance renamed to the RTL register
     - paired, and then ``1 of 15796 registers' next states differ``: limit_hold_q

So the function was wrong, not the pairing. Our own simulation of both
netlists with the lowest free ID drawn near the limit found it at once: with
ID_LIMIT = 64 and ID 66 the lowest free, the RTL holds and the fix did not.
The limit's zero test used an AO32 as an AND3 of the limit bits, and the
mapping had wired its B term to two of the three inputs, so the gate read
bits 5 to 0 only and took 64 for no limit. The B term now stays on its tie.

The mapping's own simulation had passed the faulty netlist, because its
random states almost never put the lowest free ID at or above a limit of 64.
Half of its vectors are now drawn with the lowest free ID near the limit,
which finds the fault in 4 of 4096 vectors, and ``make fix-check-selftest``
plants it and requires the miss. The rename was therefore not needed, and the
spares keep their names; the rename trial would also have cost the goals one
cell added and one removed, since the sign-off command counts a renamed cell
so.
