Metal-only changes
==================

These files and the targets below run at commit f829a84 (release 1.5), and the
build and CI no longer use them. Release 2.0 is not a metal-only change but a new
layout of both levels from ``rtl/`` at revision 0x03, which holds revision 0x02's
change.

A metal-only change rewires the signed-off layout of a level and leaves its
cells where they are, so that only the metal and via masks change. The base
is the layout after the flow's ECO stage (``build/LEVEL/6_eco.odb``), which
``make`` rebuilds from the frozen RTL and scripts. Those stay as they are.
Every cell that a change needs must already be in the base: the spare
clusters and the metal revision's tie pairs (see the specification).

Each change has a folder ``eco/NAME/`` with three files:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``change.patch``
     - the change of the RTL and of whatever tests it needs (testbench,
       model, vectors, unit tests), for ``patch -p1`` from the project root.
       ``make`` applies it to a copy in the build folder, never to the tree
   * - ``changes.rst``
     - the change list: what is rewired, which spares are taken, and why
   * - ``edits.tcl``
     - the edits of connections, sourced by ``eco/change.tcl``

Revision 0x02 also holds ``mutants/``, hand-written mutants of its new
logic with the tests that kill them (its change list, section *Tests of
the patched copy*).

``eco/change.tcl`` is the layout stage that every change shares. It reads the
base database, times it on our own extraction, and sources the change's
``edits.tcl`` inside an incremental global route. After the edits it stops
with an error if any cell was added, removed, moved, resized or flipped.
Each net whose pins changed loses its wire and is routed again, and the
detailed router may move neighbouring wires to make room. Antennas are mended
by the router's metal bridges alone (the option in ``CHANGE_ROUTE_ARGS`` of
``tools/tools.mk``), because a diode or a buffer would change the base
layers, and the cell check runs again after routing. The stage then writes the database, DEF and netlist, times the
change on a second extraction, and records the worst slack of the paths that
the edits named before and after.

Two changes are here. ``rehearsal`` proves that the base can take a
metal-only change and is judged but not released. ``rev02`` is revision
0x02 of both levels, released as 1.3 (the specification, section
*Revision 0x02*).

The edits find every object by query, because the base is rebuilt whenever
other changes land and its generated names move. They use the procedures of
``eco/change.tcl``: ``free_spares``, ``reconnect`` (which lifts dont_touch
for the edit and sets it again), ``step_revision``, the clock and reset
tree walks with ``free_slot``, ``read_chains`` and ``write_chains``,
``watch`` for the timed paths, and ``note`` for the record. The stage keeps
every special wire of the supply nets as the base has it and stops at once
if the edits or the router changed one, since Metal1 and Metal5 carry the
grid beside signal wires.

Building and checking a change
------------------------------

The targets take the change's name (``CHANGE``, by default ``rehearsal``)
and the level (``LEVEL``). Everything goes to ``build/LEVEL/eco_NAME/``, so
revision 0x02 is built with ``make CHANGE=rev02 rev02`` into
``build/LEVEL/eco_rev02/``.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``NAME-source``
     - copies ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and
       ``tests/unit/`` to ``src/``, applies the patch without fuzz, and
       writes the copy's file list and design file. The design file names
       the copy's sources, bench, vectors and model, and a case folder that
       the patch adds becomes a bench run of its own
   * - ``NAME-synth``
     - synthesizes the patched copy, the netlist that sign-off's equivalence
       check takes after a change of function
   * - ``NAME-plan``
     - for a change with ``find_terms.py``, the search of the base netlist
       for the nets that the change takes, run twice on different vectors,
       into ``NAME.plan.tsv``
   * - ``NAME``
     - the layout stage and its GDS (``NAME.odb``, ``.def``, ``.v``,
       ``.gds``, ``NAME_scan_chains.txt``, ``NAME.summary.txt``,
       ``NAME.timing.txt`` and ``NAME.nets.tsv``)
   * - ``NAME-supply-bad``
     - the change stage must stop on edits that cut one Metal1 shape of
       the ground net, naming the changed supply wires
   * - ``NAME-release-compare``
     - the change's netlist, layout and GDS against the hashes of its
       release (``CHANGE_RELEASE_HASHES`` of the level file)
   * - ``NAME-checks``
     - the equivalence of the change's netlist with the patched RTL, the
       revision check of its netlist against the patched ``cfg_regs``, the
       testbench on the patched copy (in sign-off, ``--only bench``) and the
       scan shift through every chain of its netlist
   * - ``NAME-unit``
     - runs each unit test that the patch adds under ``tests/unit/``, in the
       copy and against the copy's RTL with the level's lane count and
       defines, and fails when the patch adds none
   * - ``NAME-unit-bad``
     - the status counter unit test of the copy must fail on the base
       ``rtl/cfg_regs.sv`` with its message for ``LATE_COUNT`` at 65535 + 1
   * - ``NAME-bench-bad``
     - the copy's ``counters`` run, played by the testbench against the base
       RTL, must fail at its first ``GAP_COUNT`` read, which follows ADC gaps
       with every root gate closed
   * - ``NAME-mutants``
     - applies each mutant of ``eco/NAME/mutants/`` to a fresh copy of the
       patched copy and runs the test that its ``kills.tsv`` names, which
       must fail with the listed message. It fails when a mutant does not
       apply or is not killed so
   * - ``NAME-mutants-bad``
     - the mutant run must fail on a surviving mutant, on a failure with
       another message and on a patch that does not apply
   * - ``NAME-checks-bad``
     - the equivalence must fail on the base netlist, whose revision is not
       stepped, and the scan shift must fail on the change's netlist with the
       base chain list
   * - ``NAME-masks``
     - compares ``NAME.gds`` with the base's ``6_eco.gds`` layer by layer
       into ``NAME.masks.txt``, and fails unless every layer that differs
       is one of Metal1 to Metal5 or Via1 to Via4
   * - ``NAME-masks-bad``
     - the comparison must fail on copies of ``NAME.gds`` with a square
       added on TopMetal1 or on GatPoly in the top cell, or on Activ inside
       one cell, with one logic cell moved, or with shapes on a layer that
       the kit does not name, each naming the layer, and on a stream cut in
       half. It must pass a copy of the base that differs only in its dates
   * - ``NAME-views``
     - the hand-off views of the change in ``views/``, written and checked
       like the base's from ``NAME.odb``, ``NAME.gds`` and
       ``NAME_scan_chains.txt``
   * - ``NAME-views-check``, ``NAME-views-check-bad``
     - the check of those views alone, and its bad cases, as
       ``views-check`` and ``views-check-bad`` do for the base
   * - ``NAME-own-checks``
     - the checks that the base runs beside sign-off, on the change's layout:
       ``NAME-measure`` (clock skew and insertion, clock slew at every tree
       pin against 105% of the base's worst, idle power and gating share with the
       patched copy's testbench, TopMetal2 spacing on the DEF and the GDS),
       ``NAME-reset`` (four-state reset of the patched RTL and the change's
       netlist), ``NAME-spares`` (the spare inventory) and ``NAME-scan``
   * - ``NAME-own-checks-bad``
     - the bad cases of those checks on the change's layout, each of which
       must fail on its own item. The scan shift's are in ``NAME-checks-bad``
   * - ``NAME-signoff``
     - ``signoff run signoff/LEVEL_NAME.toml`` into
       ``build/signoff/LEVEL-NAME``: the whole command with its record for
       a released change (``rev02``), and for the rehearsal the checks in
       ``CHANGE_CHECKS_rehearsal`` (frozen, equivalence, RTL, routing,
       antennas, clocks, electrical, slack, DRC and LVS)

The mask comparison reads both streams in KLayout and names each layer
after the kit's layer properties. It compares the layouts cell by cell and
object by object, counts the shapes added and removed on each layer of the
flat top cell, and takes each such layer's XOR area over the places that
changed. The dates that the stream writer records are not compared.

Like the base's views, the change's views take our own extraction at every
corner unless ``CHANGE_SPEF_DIR`` names a sign-off run's parasitics folder
of the change.

After a change the spare check (``--taken``) requires the spares that drive
loads to be exactly those that the change's summary names, lists each with
its kind and loads, and still holds every planned spare to its place. The
reach of the spares left free is shown for each kind but not judged, since
the specification's reach is that of the unused grid. The skew and idle
power targets print the base's verdict line beside the change's, and fail
when the base has not been measured since its last build.

A change's sign-off configuration includes the level's locked limits and
``signoff/implementation.toml``, which holds the settings that every
configuration of both levels shares. Its ``[frozen]`` table starts from the
base DEF after the ECO stage and keeps the base layers, ports, pin shapes
and outline. Its ``layers`` key names the layers whose wires must not change
at all: the power grid's TopVia1, TopMetal1, TopVia2 and TopMetal2. Metal1 to
Metal5 and their vias may change, which is what a metal-only change on this
block needs.

The rehearsal is judged on the checks in ``CHANGE_CHECKS``. ``rev02`` is
released, so its configuration (``signoff/LEVEL_rev02.toml``) is run by the
whole sign-off command with no check left out, the bench, coverage and
mutants on the patched copy included.

The next change, on the filled database
---------------------------------------

Release 1.4 fills the layout of revision 0x02 and release 1.5 fills Metal2
to Metal4 again by shape (``make fill``, see the flow document, section
*Fill*), so the next metal-only change starts from the filled database of
the release before it, ``build/LEVEL/filled/filled.odb`` and its DEF, and
not from ``eco_rev02``. Its ``[frozen]`` table starts from that filled DEF
as well. A start without fill would count every TopMetal1 and TopMetal2
fill shape of the release as a change of its frozen ``layers``.

The fill of 1.5 leaves lanes of 0.42 um between its pieces, and a Metal2
wire of 0.20 um needs 0.62 um with its space on both sides, so a new wire
from a spare cell finds no track through filled room. The order on the
filled database is therefore this:

#. List the boxes of the change: the bounding box of each net that it
   rewires and of each spare cell that it takes, grown by the fill's net
   space of 1.0 um (``eco/fill_boxes.py``, from the change's DEF and its
   table of touched nets).
#. Remove the Metal1 to Metal5 fill in those boxes, so that the router sees
   no fill in its way. On Metal2 to Metal4 every piece in a lane cell that a
   box touches goes, and on Metal1 and Metal5 every tile that a box touches.
#. Make the change and route it as ``eco/change.tcl`` does.
#. Draw Metal1 to Metal5 fill again with ``flow/fill.py --refill-boxes``
   into the cleared room alone, with the same settings and on the same lane
   grid, keeping the fill space from the fill that stayed, and write the
   fill into the database with ``flow/fill_db.tcl``.
#. Carry TopMetal1, TopMetal2 and the Activ fill over unchanged, shape for
   shape, since the change leaves those layers alone.
#. Give in the change's record the density of every window that a box
   touches (``scripts/compare_refill.py``).

Because a piece of Metal2 to Metal4 depends only on the room inside its own
lane cell, clearing whole cells and drawing them again gives the released
pieces back wherever the wires did not change. The tiles of Metal1 and
Metal5 come from the kit's pattern, whose later passes start from an origin
of their own in each part of the room, so those may differ from the release.

``make fill-refill`` shows the order on the 1.5 database of
``jerez_chn_l6``, with the boxes of revision 0x02's own touched nets and
taken spares and the layout of the release under them: it clears, draws
again and compares the result with the 1.5 fill, shape for shape per layer.
The figures are in the release 1.5 record. The mask comparison of such a
change then shows Metal1 to Metal5 and Via1 to Via4 changed, the top metals
and the front end unchanged, fill included. The change stage itself does
not clear or redraw yet, since no change after 1.5 has needed it.
