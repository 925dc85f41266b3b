Metal-only changes
==================

A metal-only change keeps every cell of a routed layout in its master, name
and place, and makes a logic fix by rewiring spare cells in M1 to M7 and their
vias. Release 1.4 was made this way on release 1.3's layout. Its mapping, its
patches and its make targets left with release 1.6, which merged the change
into rtl/, and can be read at commit 077771f, from which release 1.4 rebuilds. The scripts in this folder are the
generic part and serve the next metal-only change on a release 1.6 layout
(``build/layout/final.odb`` and ``final.def``, or link_tracker_south's under
``build/south/layout``).

Steps
-----

The change brings its own mapping: a script that reads the routed final DEF,
finds the nets that the fix joins by the logic they compute
(``netlist_query.py``), picks spares of the right kinds near them, and writes
an edit list and the list of the nets that change. Each step below then runs
in a session of the router of its own (*Tools*, section Steps), with the
variables named in the table.

.. list-table::
   :header-rows: 1

   * - Step
     - Reads
     - Writes
   * - ``apply.tcl``: new nets and the pins moved onto them; the wires of
       every touched net taken off. It stops where the edits touch a net that
       the net list does not name.
     - ``START_ODB``, ``EDITS``, ``FIX_NETS``
     - ``1_edited.def``, ``1_edited.odb``
   * - ``route.tcl``: every other net held as special wires, so that the
       router routes the listed nets alone
     - ``LEF_FILES``, ``1_edited.def``, ``FIX_NETS``
     - ``2_routed_fix.def``
   * - ``route_check.tcl``: the routing rule check of the read-back, and the
       spares that drive the second net of each violation
     - ``LEF_FILES``, ``2_routed_fix.def``, ``FIX_NETS``
     - ``2_check_drc.rpt``, ``2_avoid.txt``
   * - ``splice_def.py``: the routed nets of the change taken into the edited
       DEF
     - ``--edited``, ``--routed``, ``--nets``
     - ``--output 3_spliced.def``
   * - ``finish.tcl``: the final database
     - ``LEF_FILES``, ``3_spliced.def``
     - ``final.odb``, ``final.def``

Every step writes into ``RESULTS_DIR``. The edit list has one tab-separated
line an edit: ``net NAME`` makes a net, and ``connect CELL PIN NAME`` moves a
pin onto a net. Where ``2_avoid.txt`` is not empty, the mapping is run again
with those spares left aside, and the routing after it. Release 1.4's targets
allowed three such rounds.

Checks
------

The project's checks of a metal-only change stay in scripts/ and tests/:

- ``scripts/check_base_def.py`` holds the start DEF to the released sha256
  (releases/), so that the change starts from the layout that was signed off.
- ``scripts/eco_def_compare.py`` compares the changed DEF with the start DEF:
  every net that differs must be listed, and no clock net, cell, pin or supply
  net may change.
- ``scripts/eco_gds_compare.py`` compares both GDS files layer by layer: only
  M1 under pin-access vias and M2 to M7 with their vias may differ.
- ``scripts/spare_table.py --used`` and ``scripts/check_floorplan.py --used``
  mark and check the spares that the change uses.
- ``scripts/fix_timing.tcl`` times setup and hold through the change's cells,
  and ``scripts/fix_map.py`` draws it over the start layout.

``tests/eco_bad_inputs.py`` makes the bad inputs of their self-tests (a moved
net, a changed cell, a supply edit, a changed GDS layer). The sign-off
configuration of such a change adds a ``[frozen]`` table with the start DEF,
as release 1.4's did, and the release's abstract must equal the start
layout's.
