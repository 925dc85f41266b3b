Run 07: the first whole sign-off run and what followed it
=========================================================

The RTL of commit 086a06d (round bit and credit grant from the protocol
models) went through ``make gds`` with the layout of run 06, 8 threads. Global
route stopped on 236 gcell edges over the capacity that the platform's 25%
reserve leaves. All but two of them still had free tracks, at the west edge of
the first replay SRAM and the west edge of the staging row, where the macros
leave short gcell edges. The route stage now stops only on an edge over its
full track count and reports the rest. This run accepted the two edges over
their tracks by name (``ROUTE_OVERFLOW_LIMIT=2``), and the detailed router
finished with no violation. The ECO round then repaired a 3.2 ps hold miss.

``signoff run signoff/link_tracker.toml`` (whole, 12 jobs) on that layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - crossings
     - fail
     - ``g_lane[3].u_lane_receiver.u_rd_ptr_sync.stage1_q`` fed a lockup latch: a domain's run of a chain ended on a synchronizer's first stage
   * - slack
     - fail, shift hold -3.5 ps at FF, 23 endpoints
     - functional D pins of scan flops timed for hold against scan_clk, and one scan input
   * - drc
     - fail, V6.S.1-2-3 (4,932) and M7.W.2 (12)
     - via stacks straight from M6 to M8 left V6 cuts 34 nm apart and M7 pads wider than 640 nm
   * - ir
     - fail, VDD 4.00%, VSS 5.91% (limit 2.5%)
     - largest drop at the staging SRAMs in the south-east, far from the bumps
   * - every other check that ran
     - pass
     - lock, placement, size, grid, structure, design, macros, equiv, bench, coverage, parasitics, electrical, corners, lvs, rtl, routing, power, gatesim, mutants

The run was stopped during its timing audits, once the next layout was ready.

Fixes, each in the commit after this run: every domain's run of a chain now
ends on a flop that is no first stage; the shift constraints drop hold on the
scan flops' D pins, which scan_en = 1 deselects; M6 reaches M8 through M7
straps with their own cut pitch; M9 runs at 10.8 um instead of 21.6 um; the
bump pads stay fixed to the die and feed every strap of their net under them.
These are run 08.
