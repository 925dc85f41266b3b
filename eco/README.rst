Release 1.4 patches
===================

The checkout's rtl/ and tb/ hold release 1.3, from which the layout is built.
Release 1.4 adds the ID_LIMIT register as two patches on those folders.
``make eco-sources`` copies rtl/ and tb/ to build/eco/src, applies
``id_limit_rtl.patch`` and then ``id_limit_tb.patch`` with ``patch -p1``, and
writes the design description that ``signoff/link_tracker_eco.toml`` reads.
The bench patch and its cases are described in the testbench notes
(*Testbench of link_tracker*, section Release 1.4 bench).

Planted faults
--------------

Each patch in faults/ begins with the words "deliberate test bug" and changes
``id_limit_rtl.patch`` itself, so a fault is planted by applying it at the
project's root and running ``make eco-sources``, which builds the copies
afresh. Every one of them must fail the config run.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
   * - limit_never_holds.patch
     - the ID limit compare is stuck at no limit, so the hold never rises
   * - limit_decode_removed.patch
     - a CONFIG write of register 3 no longer writes ID_LIMIT
   * - limit_reset_removed.patch
     - ID_LIMIT keeps its value through a core reset

The sign-off entries take this form::

    [[fault]]
    patch = "eco/faults/limit_never_holds.patch"
    build = "make eco-sources"
    fails = "bench:run/test=config"
