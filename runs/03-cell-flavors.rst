Run 03: cell flavors after placement
====================================

Run 02 left 14,993 of the 15,720 scan flops as ``SDFHx1_ASAP7_75t_R`` and
7,124 ``INVxp33_ASAP7_75t_R`` inverters in the placed design, although LVT is
the design's base flavor and the platform bars the ``xp`` cells. We first
suspected the scan swap, but the databases before placement show otherwise.
Up to ``6_stitched`` every cell is LVT or SLVT, with no ``xp`` cell, and every
flop is an ``SDFH`` of its own flavor. The swap and the stitching keep the
flavor, as they should.

The change happens in ``place.tcl``. Timing-driven global placement runs its
own repairs, and the script had set no barred cells, so the repairs were free
to take RVT and the weak ``xp`` cells. The stage scripts now share
``set_barred_cells`` in ``stage.tcl``, which bars the platform's ``*xp*`` and
``*x1p*`` cells, every RVT cell and the flops without a scan twin. Placement
and every later stage call it before they repair.

``make place`` was run again with the same netlist, 8 threads.

.. list-table::
   :header-rows: 1

   * - Placed design
     - Run 02
     - Run 03
   * - RVT cells
     - most of the logic, 14,993 flops among them
     - 0
   * - ``xp`` cells
     - 7,124 ``INVxp33`` and others
     - 0
   * - LVT / SLVT cells
     -
     - 57,066 / 513
   * - worst setup slack, ideal clocks (ps)
     - +105.7
     - +91.4
   * - cell area (um2)
     - 14,037
     - 14,044

The worst setup slack fell by 14 ps, which was not looked into further. The
equivalence of the placed netlist with the RTL was not run again here.
