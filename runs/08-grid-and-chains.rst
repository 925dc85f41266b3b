Run 08: grid through M7, chains clear of synchronizers
======================================================

The fixes of run 07 at commit fb230d4 (``make gds``, 8 threads, with
``ROUTE_OVERFLOW_LIMIT=2``). Global route reached the reserve on 176 edges with
one over its tracks; after repair on global routes, 138 and none. The detailed
router ended with no violation; setup +71.2 ps and hold +8.9 ps in the flow's
view after the ECO round.

Whole sign-off run on it:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 07
     - Run 08
   * - crossings
     - fail
     - pass, 7 of 7
   * - drc
     - V6.S.1-2-3 4,932, M7.W.2 12
     - pass, 3 of 3
   * - slack
     - shift hold -3.5 ps, 23 endpoints
     - shift hold -1.4 ps at FF, one endpoint (scan_in[0] to a chain's first SI)
   * - electrical
     - pass
     - 8 scan-enable pins at 321 ps against 320 ps
   * - ir
     - VDD 4.00%, VSS 5.91%
     - VDD 4.23%, VSS 4.84%

The half-pitch M9 cut the ground drop by a fifth and left the supply drop
where it was, so M9 is not what limits it. Both peaks still sit at the pins of
the staging SRAMs. The grid stage warned 44 times that it found no place for
an M4-to-M5 via on those SRAMs' rails (PDN-0110): the core grid's M5 straps
crossed each 8.4 um macro once or twice a rail.

The last two timing misses are a picosecond each and differ from the flow's
own view, so they are mended in the ECO stage (run 10).
