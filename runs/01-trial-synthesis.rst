Run 01: trial synthesis and the choice of ENTRIES
=================================================

The first synthesis of the whole RTL at full size (commit 6e2e635's RTL, with
ENTRIES swept) sets the sizing parameter. The planned size is about 50,000
instances, and the flop count must stay under the 16,000 that 32 chains of 500
allow.

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - Instances
     - Flops
   * - 96
     - 44,687
     - 14,656
   * - 104
     - 45,734
     - 14,960
   * - 112
     - 47,859
     - 15,264
   * - 120
     - 49,324
     - 15,568
   * - 124
     - 49,860
     - 15,720
   * - 128
     - 50,680
     - 15,872

ENTRIES = 124 comes nearest the plan (0.3% under) and leaves 280 flops under the
scan limit, where 128 would leave 128. With 124 IDs the full read rate holds up
to a 620 ns round trip at the fabric port. Counts include the eight SRAM macros.

At 124 the synthesis reports 49,860 cells, 15,720 registers and 12,422 um2, and
its layout estimate meets 1,250 ps with nothing to spare. SLVT is 2.04% of the
cells (limit 28%). The netlist at 128 entries was proved equal to the RTL by the
equivalence job.

Not checked here: timing with a clock tree, and the 124-entry proof, which the
placed netlist's proof in CI covers from now on.
