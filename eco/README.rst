ECO scripts
===========

These scripts change a released routed database in place. Every cell of the start
database is held by name, and only the nets that the change touches are routed
again among the kept wires. ECO 1 (release 1.2, commit ``3592bfa``) used them on
release 1.1's final database, with make rules of its own (``eco/eco.mk`` at that
commit) and a start-cell record written by its netlist edit. At release 1.4 no
make rule calls them. They read their inputs from the environment
(``INPUT_DB``, ``START_CELLS``, and for a round ``ECO_ROUND`` and ``ECO_SPEF``),
and their settings (``ECO_ROUTE_ATTEMPTS``, ``ECO_BUFFER_SLEW_MARGIN`` and the
like) come from ``flow/backend.mk``.

=====================  ==============================================================
Script                 What it does
=====================  ==============================================================
``start_cells.tcl``    Procedures. Reads the start-cell record (name, cell, place and
                       orientation, one line a cell), locks the start cells by name
                       around a legalization, and checks after each step that each
                       start cell keeps its place, orientation and footprint. Also
                       holds nets and drivers for ``repair_design``, releases only
                       those, and marks the changed nets for the incremental global
                       route.
``check_start.tcl``    Checks every start cell of the final, filled database and lists
                       the cells that were added.
``eco_route.tcl``      Buffers the new cells' nets on Steiner estimates, legalizes the
                       new cells with every start cell locked, and routes the nets of
                       every cell missing from the start record among the kept wires.
``eco_round.tcl``      One slew and hold round on extracted parasitics. Buffers the
                       nets over their slew limit, puts delay cells on hold endpoints
                       below 0 ps, legalizes them and routes the touched nets again.
                       The last round only checks.
=====================  ==============================================================

The wire removal and the changed-net route with its DRT-1231 retry live in
``flow/route_procs.tcl``, which the release flow's slew stage shares.

Metal-only ECOs
---------------

A change to release 1.4 must leave its base layers as they are. The scripts were
written for ECO 1, which added and legalized new cells. For a metal-only ECO the
first point below holds already, and the others need changes first:

* The spare gates and tie cells keep their dont_touch. ``hold_for_repair``
  records the nets and cells that it sets dont_touch, the release clears only
  those, and ``release_all`` stops unless exactly the dont_touch cells and nets
  that the hold found are left. In release 1.4 these are the 1,428 spare gates
  and the 68 tie cells, and no net.
* Gates come from the spare record (``runs/spare_cells.tsv``, written by
  ``scripts/spare_record.py``), not from new cells. Nothing is created or
  legalized.
* The route must take a list of nets written by the edit. ``eco_route.tcl``
  picks the nets of cells missing from the start record, and every spare is in
  that record, so a rewired spare's nets would keep their old wires and its new
  pins would stay open.
* Every tie net that loses a pin must be on that list. Each input that the edit
  moves off a cluster's tie net (``spare_c00_lo`` and so on) changes the tie net
  too. If the tie net kept its wires, the old tie wire would still land on the
  moved pin and short it to the new net.
* Fill stays in place. ECO 1 took the fillers out before its edit.
* The rounds must add no repair cell. ``repair_design`` and hold repair insert
  buffers and delay cells, so a slow net or a short hold path is mended with a
  spare buffer or inverter pair from a nearby cluster.
* ``check_start_cells`` accepts a threshold-voltage swap, which changes an implant
  layer. A metal-only ECO must accept no change of cell.
* The ECO's own sign-off configuration names release 1.4's final database as the
  start of its ``[frozen]`` table, with ``base_layers`` in ``keep``. That check
  allows no cell added, removed, moved or changed, fill included.
