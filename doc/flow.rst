Jerez-CHN production flow
=========================

The flow takes the frozen RTL of ``jerez_chn`` to a routed layout in IHP
SG13G2, repaired once more in an ECO stage, merged into a GDS and written
out as hand-off views. It builds two levels from the same scripts, the
eight-lane ``jerez_chn`` of release 1.0 and its six-lane derivative
``jerez_chn_l6``. It is the first block closed with this kit set-up, so
the set-up and the stage scripts are meant to be reused. Every stage is
a make target. The layout scripts in ``flow/`` are plain Tcl in OpenROAD's
commands, with the GDS merge in KLayout's Python, and the synthesis script
stands in ``tools/``. The document *Tools* in ``tools/`` names the tool
that runs each step, with its version.

The design side of the numbers (the regions, the macro placement, the
clocks and the path budgets) is derived in the *Jerez-CHN specification*.
This document covers what the flow does with them and derives the flow's
own sizes and margins.

Setting up
----------

The flow needs the following on the path, with the kit installed under
``$PDK_ROOT/ihp-sg13g2``:

* the synthesis, place-and-route, simulation and equivalence tools named
  in the document *Tools*,
* OpenROAD and KLayout 0.30 or later, with KLayout's Python module
  (``klayout.db``), which the views check imports,
* ``tclsh`` 8.6, which runs the kit set-up, Python 3 with NumPy, GNU make
  and coreutils (``sha256sum``),
* Verilator 5 for the bench, and ImageMagick (``magick``) only for the
  layout pictures,
* the sign-off command, ``signoff``, installed under ``/opt/signoff``.

The sign-off installation is needed even to synthesize, because both
constraint files source ``/opt/signoff/sdc.tcl``. It gives the procedures
that count port delays from the mean clock arrival at the registers.

``PDK_ROOT`` must be set in the environment (``/opt/pdk`` on our machine).
The Makefile reads the kit's Liberty and LEF files from it, and the kit
set-up stops with ``PDK_ROOT is not set`` without it. ``make
tools-check`` lists the missing tools of the four, and ``make ci`` checks
the rest before it starts.

Everything is built under ``build/``, which may be a link to a larger
disk. Set ``THREADS`` on the command line to change the thread count of
the tools (4 by default). In the final run (commit eb33bcc) the flow
from synthesis to the views filled about 3.5 GB in ``build/jerez_chn/``,
and a whole ``make signoff`` took about 6 GB more for the sign-off run
(``build/signoff/jerez_chn/``, 2.6 GB) and the checks (mostly
``build/jerez_chn/measure/`` as it is now named, 3.1 GB). The largest single process of the layout
stages and views was the clock tree stage, which peaked at 7.2 GB of
memory by the tool's own count, so 16 GB is a comfortable minimum for
the flow, and the sign-off command runs several tools at once on top of
that.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - target
     - what it builds
     - main outputs in ``build/``
   * - ``kit``
     - the kit set-up
     - ``kit/kit.tcl``, ``kit/dont_use.txt``, ``kit/clock_cells.txt``
   * - ``synth``
     - synthesis at the slow corner
     - ``jerez_chn/synth.v``, ``jerez_chn/ref.v``, ``jerez_chn/synth_cells.tsv``
   * - ``equiv``
     - equivalence of ``synth.v`` with the RTL
     - ``jerez_chn/equiv/report.json``
   * - ``floorplan``
     - outline, macros, pins, scan flops and the power grid
     - ``jerez_chn/2_floorplan.odb``, ``2_scan.odb``, ``2_pdn.odb``
   * - ``place``
     - placement, scan stitching and repair
     - ``jerez_chn/3_place.odb``, ``3_scan_chains.txt``
   * - ``cts``
     - clock tree and repair behind it
     - ``jerez_chn/4_cts.odb``
   * - ``route``
     - global route, repair, detailed route, fill and extraction
     - ``jerez_chn/final.odb``, ``final.v``, ``5_route.spef``
   * - ``eco``
     - timing ECO on the routed layout
     - ``jerez_chn/6_eco.odb``, ``6_eco.v``, ``6_eco.spef``
   * - ``eco-gds``
     - GDS of the ECO stage's layout
     - ``jerez_chn/6_eco.gds``
   * - ``views``
     - hand-off views and their check
     - ``jerez_chn/views/``
   * - ``fill``
     - metal fill of the ECO stage's layout
     - ``jerez_chn/filled/filled.gds``, ``filled.odb``, ``filled.def``
   * - ``fill-views``
     - hand-off views of the filled layout
     - ``jerez_chn/filled/views/``
   * - ``signoff``
     - the release procedure of every level in ``SIGNOFF_LEVELS``
       (section *Release procedure*)
     - ``signoff/LEVEL-filled/``, ``ci/signoff-LEVEL/*.log``

Each target first builds the stages it depends on. ``make kit synth`` is the shortest
useful run. It takes under a minute and, in the final run, ended with
the synthesis line
``synthesis: 104281 logic cells, 4862 buffers, 18 ties, 12 macros``.
Synthesis also prints its own estimate of the layout, which there missed
the 8 ns clock by 0.53 ns. That estimate is pessimistic, and placement
closed at +1.198 ns on the same netlist.

Each layout stage writes its log to ``build/jerez_chn/logs/`` and prints
its headline figures. The clock tree, route and ECO stages also write a
record of their figures (``4_cts.summary.txt``, ``5_route.summary.txt``,
``6_eco.summary.txt``). The stage-margin and route checks read the first
two.

Levels
~~~~~~

``make LEVEL=jerez_chn_l6 ...`` selects the derivative; without it every
target builds ``jerez_chn``. Each level's values stand in
``levels/LEVEL.mk`` and nowhere else:

.. list-table::
   :header-rows: 1

   * - value
     - ``jerez_chn``
     - ``jerez_chn_l6``
   * - top module and GDS top cell (``TOP``)
     - ``jerez_chn``
     - ``jerez_chn_l6``
   * - lanes, macros
     - 8, 12
     - 6, 10
   * - RTL define
     - none
     - ``JEREZ_CHN_L6``
   * - design file, sign-off configuration
     - ``design.json``, ``signoff/jerez_chn.toml``
     - ``designs/jerez_chn_l6.json``, ``signoff/jerez_chn_l6.toml``
   * - vectors
     - ``tests/cases/jerez_chn/``
     - ``tests/cases/jerez_chn_l6/``
   * - outline (die, core)
     - as derived in the specification
     - as derived in the specification
   * - layer table
     - ``flow/layer_rc.tcl``
     - ``flow/layer_rc_l6.tcl``
   * - ending of pending keys and pictures
     - none
     - ``_l6``

The build folder of a level is ``build/LEVEL/``, and the kit set-up in
``build/kit/`` is shared. The stage scripts get the top, the outline and
the layer table through the environment, and the stage commands hold
them, so changing a level's value reruns the stages that read it. The
scripts find macros, units and pins by query, so the floorplan script
places six replica macros as readily as eight.

The mutant proofs of ``tests/formal/`` take the level too. ``make
LEVEL=jerez_chn_l6 formal formal-bad`` reads every proved unit with six
lanes and the derivative's define, and runs in ``build/formal/jerez_chn_l6/``.
Of the proved units only the configuration registers take ``LANES``. The
testbench notes in ``tb/README.rst`` list the proofs, what each one rests
on, and their run times at both levels.

A new level's first layer table is fitted on a route made with another
level's table. The derivative's was made as

.. code-block:: sh

   make route LEVEL=jerez_chn_l6 LAYER_RC_TABLE=flow/layer_rc.tcl
   make layer-rc-fit LEVEL=jerez_chn_l6 LAYER_RC_TABLE=flow/layer_rc.tcl \
     LAYER_RC_FIT_TABLE=flow/layer_rc_l6.tcl

after which the level's own stages run with its own table.

When a stage is redone
~~~~~~~~~~~~~~~~~~~~~~

A stage runs again only when the content of its inputs, its command or
its outputs has changed, never because of a date. The ``stage`` macro in
the Makefile writes the command to ``RECORD.cmd`` and keeps two sha256
sums in the record: one of its input files together with that command
file, and one of its outputs as its last good run left them. The command
text holds the tool's version string, so a new tool version reruns the
stage too. Before the command runs, the record is removed, so a failed
run always runs again.

Three things follow from this. Touching a file does nothing, since only
content counts. Editing an output by hand (a DEF, say) makes the stage
run again and overwrite the edit. And a setting that reaches a script
only through the environment, and not through the command or an input,
is not seen. The one such setting is ``ECO_SPEF_DIR`` of the ECO stage,
so remove ``build/jerez_chn/6_eco.record`` after changing it.

Kit set-up
----------

``make kit`` runs ``flow/kit/make_kit.tcl``, which reads the installed
kit and writes ``build/kit/``. It never changes or copies a file of the
kit. Its inputs are the script itself and every standard-cell Liberty
and LEF of the kit, with the Liberty and LEF of the three SRAM macros, so
a new kit release reruns it and everything after it.

The set-up holds the LEFs, the Liberty files by corner and the cell
lists. Each corner pairs a standard-cell view with the macros' view.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM macros
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``, since the kit has no macro view at -40 C

The script stops when a file is missing, when the typical or fast corner
has other cells than the slow one, when Metal1, Metal5, TopMetal1 or
TopMetal2 is not a routing layer of the technology LEF, or when a clock
cell is also on the don't-use list. It writes each file whole through a
temporary name, so a failed run leaves no half set-up behind.

Don't-use list
~~~~~~~~~~~~~~

Cells are grouped into families by their Liberty footprint, and a cell's
drive is the last number of its name. Two rules make the list:

* the weakest drive of every family that has a stronger member, because
  at the slow corner its edges are too slow for most routed nets, and
  repair would only resize it again,
* every delay cell (``sg13g2_dlygate4sd*``), so that only hold repair
  can use them, and only where it asks for them.

On the installed kit this gives 26 cells.

.. list-table::
   :header-rows: 1

   * - rule
     - cells
   * - weakest drive of its family
     - ``a21o_1``, ``a21oi_1``, ``and2_1``, ``and3_1``, ``and4_1``,
       ``buf_1``, ``dfrbp_1``, ``dfrbpq_1``, ``ebufn_2``, ``einvn_2``,
       ``inv_1``, ``mux2_1``, ``nand2_1``, ``nand2b_1``, ``nor2_1``,
       ``nor2b_1``, ``nor3_1``, ``nor4_1``, ``or2_1``, ``or3_1``,
       ``or4_1``, ``sdfrbp_1``, ``sdfrbpq_1``
   * - delay cells
     - ``dlygate4sd1_1``, ``dlygate4sd2_1``, ``dlygate4sd3_1``

Every name carries the prefix ``sg13g2_``. Families with one member, such
as ``nand3_1``, ``xor2_1``, ``mux4_1`` and the clock gates, keep it.
Synthesis maps every flop to ``sg13g2_dfrbpq_2``, so the scan swap takes
``sg13g2_sdfrbpq_2``. Where a scan twin is on the list, the swap takes the
next drive up. The kit's own Liberty marks the clock gates don't-use,
which synthesis overrides for the gate it is told to use.

Clock cells
~~~~~~~~~~~

The clock tree may use the buffers and inverters whose drive lies
strictly between the weakest and the strongest of their family, and the
kit's clock gates. On the installed kit these are ``sg13g2_buf_2``,
``buf_4``, ``buf_8``, ``inv_2``, ``inv_4``, ``inv_8``, ``lgcp_1`` and
``slgcp_1``. The weakest drives are on the don't-use list anyway. The
strongest (``buf_16``, ``inv_16``) are left out because with the fanout
limit of 8 no tree net needs them, and their input load would slow the
level above. The tree's buffer list is the three buffers, and its root
buffer is the strongest of them, ``sg13g2_buf_8``.

Layers
~~~~~~

Signals are routed on Metal1 to Metal5 (``MIN_ROUTING_LAYER`` and
``MAX_ROUTING_LAYER``). TopMetal1 and TopMetal2 are the kit's thick top
layers. They carry only the power grid, whose straps take them over the
whole core, and the chip reaches the supplies on TopMetal2 at the
block's edges.

Stages
------

Synthesis
~~~~~~~~~

Synthesis reads the slow-corner Liberty of the cells and macros with the
don't-use list, the technology and cell LEFs, the RTL in the order of
``rtl/files.f`` and the functional constraints. It writes the flat
netlist ``synth.v``, the reference ``ref.v`` for the equivalence check
(with the macros as boxes), a table of cells by instance and its reports.

.. list-table::
   :header-rows: 1

   * - setting
     - why
   * - the slow corner only
     - setup binds there, and hold is repaired in the layout
   * - wires estimated from the technology LEF, no wire-load model
     - the estimate then follows the metal stack that the layout uses
   * - registers keep their RTL names and never hold their complement
     - the equivalence check and sign-off's register matching pair
       registers by name
   * - modules kept as groups, optimised across their borders, flat
       netlist with each cell named after its instance
     - the floorplan finds a unit's cells by name, and the cell table
       counts them per instance
   * - register enables become ``sg13g2_slgcp_1`` clock gates
     - the gating share of the specification, with the test enable free
       for ``scan_en``
   * - the reset bound lifted for synthesis alone, ``rst_n``,
       ``ring_rst_n`` and ``scan_mode`` timed as inputs of their clocks
     - synthesis otherwise takes the resets as untimed and puts no clock
       gate behind them. Layout and sign-off read the constraints
       unchanged.
   * - the decimator outputs and the broadcast copies of each lane group
       kept apart, one register at a time
     - equal registers would merge, and one copy would then drive wires
       across more than half the die in one cycle
   * - the run fails when a constraint was not applied
     - synthesis only warns about it

``make equiv`` then proves ``synth.v`` equal to ``ref.v``.

Reset crossings
~~~~~~~~~~~~~~~

``make reset-crossings`` judges how the resets of one clock domain reach
the other domain's half of the ring handshake in ``synth.v``, or in the
flat netlist that ``CROSSINGS_NETLIST`` names. It reads the cells'
pins and functions from the slow-corner Liberty files of the kit set-up,
holds ``scan_mode`` and ``scan_en`` at 0, so that the test paths are cut,
and takes the tie cells as constants. It judges two rules.

The outputs of the two cross-domain reset synchronizers,
``u_core_reset_ring`` (the core reset seen in the ring domain) and
``u_ring_reset_core`` (the ring reset seen in the core), must reach flops
only at their clear or preset pins. A path is followed through a cell
wherever the cell's function lets that input change the output for some
value of the other inputs that are not constant. Every other pin reached
fails the check and is listed with its instance and the cells in between,
whether it is a flop's data, scan or clock pin, a clock gate's enable or
a pin of a latch or a memory.

No flop of the command or the response word may be held in reset by one
domain's reset alone. The check sets ``rst_n`` to 0 with ``ring_rst_n`` at
1, and then the other way round, and evaluates each word flop's reset pin
through its cone. Each flop of ``u_core_reset``, ``u_ring_reset``,
``u_core_reset_ring`` and ``u_ring_reset_core`` is taken as cleared when
its own reset pin is active and as released otherwise, where it holds the
complement of its reset value. Every other flop is unknown, so a word reset
that depends on one is undecided and fails. Each word must have exactly
its RTL width in flops:

.. list-table::
   :header-rows: 1

   * - word
     - domain
     - flops
   * - ``u_ring.cmd_op``, ``u_ring.cmd_addr``, ``u_ring.cmd_wdata``
     - ``ring_clk``
     - 2, 8 and 32
   * - ``u_regs.rsp_status``, ``u_regs.rsp_rdata``
     - ``clk``
     - 2 and 32

The check also fails on a cell that no Liberty file holds or that it
cannot model (a three-state output or an inout pin), a netlist line it
cannot read, an input pin left open, a net without a driver and a
synchronizer without flops. It ends with one ``reset-crossings: PASS`` or
``reset-crossings: FAIL`` line and takes about 5 s on either level.

``make reset-crossings-bad`` makes six copies of the netlist with
``tests/cases/break_reset_crossing.py`` and must see the check fail each
one on its own line. The copies take the data input of
``u_ring.cmd_addr[0]`` through an AND gate with the output of
``u_core_reset_ring``, connect the reset pin of ``u_ring.cmd_addr[0]`` and
then that of ``u_regs.rsp_status[0]`` to the output of ``u_ring_reset``,
rename ``u_ring.cmd_op``, give ``u_ring.cmd_addr[0]`` a cell type of no
Liberty file and leave its data input open. The mutator finds the flops by
their names and each synchronizer's output as the flop that feeds no other
flop of its own, so the cases do not depend on the logic between them.

The check is structural. It follows a path wherever each cell on its own
lets it through, so a path that the logic further on always blocks is
still listed. It judges the steady state of each one-reset case, not the
order of events when a reset falls near a clock edge. It has been run on
``synth.v`` of both levels only. The cut of the scan flops' scan inputs
and of the clock gates' test enables by ``scan_en`` is not exercised by
any of the bad cases.

Floorplan
~~~~~~~~~

``flow/floorplan.tcl`` sets the outline frozen at RTL freeze (see *Sizes
and margins* below) and prints the utilization that the netlist gives in
it, places the twelve macros, cuts the rows under their
halos, sets the keep-outs and places the pins. It writes
``2_floorplan.odb`` and ``2_regions.tcl``, the bounds and free area of the
west, middle and east regions, which placement uses for its density
report. The macro plan and the regions follow the specification's
section *Floorplan*.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - why
   * - halo round each macro
     - 20 um, no rows
     - the specification's halo
   * - channel on each macro's pin edge
     - 80 um, soft blockage
     - keeps global placement out and still lets capture flops, ties and
       repair buffers in
   * - mouths between neighbouring replica macros
     - 60 um, soft blockage down to the end of their channels
     - logic placed in the gaps would crowd the routes that enter the
       pin channels there
   * - east column
     - at least 705 um wide
     - the 685.5 um alignment macro, unrotated, with its 20 um halo
   * - lane west of the alignment stack
     - 100 um, soft blockage from the table's channel down to the end of
       the lowest alignment channel
     - the stack blocks every vertical signal layer, so the wires
       between its pin channels and the logic south of it run up its west
       side. Without the lane that side overflowed at global route (run
       record *Congestion at global route*).
   * - die margin round the core
     - 8 rows, 30.24 um
     - room for the pins and the ends of the TopMetal2 straps
   * - pins
     - 0.72 x 0.20 um, Metal3 on the west and east edges, Metal4 on the
       north edge
     - Metal3 runs horizontally and Metal4 vertically, so each pin lies
       on a layer that leaves its edge at right angles

Scan flops
~~~~~~~~~~

``flow/scan.tcl`` replaces every flop by its scan twin (``_df`` becomes
``_sdf``) before the power grid is built. Each twin is created anew under
the old name, because the twin has two more pins and a cell swap needs
equal pins, and the grid step then connects the new cells' supplies.
Clock gates whose test enable synthesis tied low take ``scan_en``
instead, so that they stay open in shift, and the buffers left without a
load are removed. In the final run this swapped 15,835 flops, moved 2,114
gate enables and raised the cell area by 12.2%.

Power grid
~~~~~~~~~~

``flow/pdn.tcl`` builds the grid described in the specification's
section *Power grid*.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - why
   * - Metal1
     - rails of 0.44 um on every row
     - the cells' own supply pins
   * - TopMetal1
     - vertical straps, 4 um wide, 41 um apart, pitch 90 um
     - joins the rails to TopMetal2 through the via stack
   * - TopMetal2
     - horizontal straps, 10 um wide, 35 um apart, pitch 90 um, out to
       the die edge, and the block's supply pins
     - the chip reaches the supplies at the strap ends. The 35 um gap
       keeps the kit's TM2.bR rule of 5 um between wide lines.
   * - Metal5 over each SRAM
     - stripes 2 um wide, pitch 20 um, halo 2 um
     - crosses the macros' upright Metal4 supply pins and joins them to
       TopMetal1

The macros' ``VDD!`` and ``VDDARRAY!`` both join ``VDD``. The stage fails
when any supply pin is left without a net.

Placement
~~~~~~~~~

``flow/place.tcl`` reads the grid's database and the functional
constraints at the slow corner, and estimates wires with the layer values
in ``flow/layer_rc.tcl``. That file is generated by ``make layer-rc-fit``
from extraction of the routed block, and is committed with its generator
(``scripts/layer_rc.py``). Refitting it changes an input of every layout
stage, so the whole layout reruns.

The stage removes the buffers of synthesis, except those that drive a
port, because removing one of those joins its port to the net behind it.
It places globally at a target density of 0.70, stitches the scan chains
by location (``flow/scan_stitch.tcl``), moves the tie cells next to their
loads and places again, now timing driven. The spare stage
(``flow/spares.tcl``) then adds the spare clusters and places the metal
revision's tie pairs. The stage then buffers every port, repairs design
rules and setup, legalizes and reports slow-corner timing.

The spare stage places every spare cell on a site that it computes
itself, in the row's own orientation, and sets it FIRM, so no later
legalization moves it. The spare gates, their tie-low cells and the tie
nets are dont_touch, so no repair resizes, buffers or removes them, while
the spare flops stay free for the tree builder, which stops at a
dont_touch flop. The spare flops take ``scan_en`` from small buffers of
their own on the stitched tree, since most of its leaves already hold 8
loads. The 16 revision tie cells are set dont_touch before the tie repair,
which then skips them, and the stage moves each unloaded cell beside its
loaded partner at the read logic and sets both FIRM. The grid, the cluster
and the reach are derived in the specification (*Spare cells*), and the
stage writes its plan to ``3_spares.tsv``, which ``make check-spares``
compares with the layout after the ECO stage.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - why
   * - target density
     - 0.70
     - see *Sizes and margins*
   * - padding of the mixers' cells
     - one site on each side
     - the mixers' small gates carry 0.27 pins per um2 of cell area
       against 0.19 for the rest of the block. The padding brings them
       to 0.21 and keeps Metal2 from filling over them.
   * - slew and capacitance margins of repair
     - 20%
     - headroom for routed wires, which the estimate makes too short
   * - setup margin of repair
     - 0.8 ns
     - the placement stage margin
   * - port buffers
     - at every input and output
     - a port's load and drive are then the buffer's and not those of
       the logic behind it
   * - wire estimate
     - signals on Metal3, clocks on Metal4
     - Metal3 carries the most signal wire (2.38 of 6.48 m in the final
       layout), and the clock estimate takes the layer above

There are 16 chains, stitched in horizontal bands from the bottom up, each starting with its ring-domain
flops so that a chain crosses between the clock trees at most once and no
scan output shows a ring-domain flop. No chain ends on the first stage of
a synchronizer or on a flop that captures a memory output. The list of
every chain is ``3_scan_chains.txt``.

Clock tree
~~~~~~~~~~

``flow/cts.tcl`` times both modes (``func`` and ``shift``) at the slow and
the fast corner. It builds the tree from the clock-cell list, checks that
the clock gates came through unchanged, reads the constraints again with
the tree built (``::clock_tree_built``), repairs setup and hold and
legalizes.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - why
   * - sinks per leaf cluster
     - 7
     - the Liberty's fanout limit of 8 binds clock nets as well, and every
       leaf keeps a free slot for a spare flop taken into use behind the
       same clock gate. The stage stops if a leaf net or a clock gate's
       output drives more than 7 pins, or if a spare changed.
   * - skew bound of the tree builder
     - 0.45 ns
     - without a bound the builder spent skew on timing (0.808 ns in the
       first route)
   * - constraints after the tree
     - read again, with the tree built
     - the port budgets count from the mean arrival of the built tree
   * - setup margin
     - 0.5 ns
     - the tree stage margin
   * - hold margin
     - 0.1 ns, delay cells allowed for hold alone
     - see *Sizes and margins*
   * - clock gates
     - may be neither copied nor removed
     - the tree is built round the RTL's own gates, which the gating
       share counts
   * - clock gates while the tree is built
     - held at their placed spots (FIRM), free again after
     - the builder otherwise moved each lane's gate 700 um away from its
       enable logic, and the enable missed setup by 0.25 ns before repair

The stage reports the skew and insertion delay of ``clk`` over every flop
and macro clock pin against the specification's 0.6 ns and 3.0 ns. A miss
is printed as ``clock: MISS`` and the flow goes on, so that the routed
layout shows what it costs.

Routing
~~~~~~~

``flow/route.tcl`` routes globally, repairs incrementally on the global
routes, adds the port buffers that are still missing, repairs antennas,
routes in detail on Metal1 to Metal5, fills and extracts. It copies its
result to ``final.odb``, ``final.def`` and ``final.v``, which the ECO
stage and the route checks read. It sources ``flow/layer_rc.tcl`` itself
ahead of global routing, so the estimate there never rests on layer values
that an earlier stage left in the database.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - why
   * - global-route layer adjustments
     - Metal1 0.8, Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15
     - see *Sizes and margins*
   * - slew and capacitance margins
     - 20%
     - for the difference between the global-route estimate and
       extraction
   * - setup and hold margins
     - 0.25 ns and 0.1 ns
     - the global-route stage margin, and the hold margin
   * - port buffers
     - the smallest usable buffer, where a port still meets logic
     - synthesis gave some inputs none, and repair can hang logic on a
       port net beside its buffer
   * - antenna repair
     - ratio margin 30%
     - room for the wires that detailed routing makes longer
   * - filler cells
     - the kit's spacers without the decap cells
     - the decap cells break the kit's M1.b rule

After extraction with the kit's rules the stage writes the routed timing,
and the layer RC correlation: each net's wire capacitance at global route
and extracted goes to ``5_route.rc_nets.tsv``, and the median and 95th
percentile of the error's size, the slack error and the median of the
signed error go to the stage's summary. The route check judges the first
three, each on its own pending key, and prints the signed median as the
layer table's offset.

ECO
~~~

``flow/eco.tcl`` repairs the routed layout once more on extracted
parasitics. By default it extracts with the kit's rules. With
``ECO_SPEF_DIR`` naming a sign-off run's parasitics folder, it reads that
run's slow and fast SPEF instead. It removes the fillers, repairs, places
only the new and resized cells, reroutes the nets whose pins changed or
moved, repairs antennas, routes in detail, fills again and extracts.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - why
   * - slew and capacitance margins
     - 15%
     - sign-off's slow corner takes 12% more capacitance than the kit's
       nominal rules
   * - setup margin
     - 0
     - the wires are extracted, so no estimate error is left
   * - hold margin
     - 0.05 ns
     - enough on extracted wires
   * - unchanged cells
     - locked during legalization
     - only new and resized cells move, so the routing stays

In the final run the stage changed 215 cells and rerouted 429 nets, and
hold at the fast corner rose from +0.079 to +0.104 ns.

GDS
~~~

``flow/gds.py`` runs in KLayout. It reads the DEF with the kit's layer
map and LEFs, takes every cell's and macro's layout from the kit's GDS,
and writes one merged GDS (``6_eco.gds`` from ``make eco-gds``,
``final.gds`` from ``make gds``). It fails when a placed cell has no
layout, since a missing cell would otherwise come out empty without an
error. The GDS has no metal fill.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views from ``6_eco.odb`` in one session for the
layout views and one for each corner and mode, and then checks them. The
views and their check are described in the *Jerez-CHN integration notes*.
``VIEWS_SPEF_DIR`` may name a sign-off run's parasitics folder, so that
each corner's Liberty and SPEF carry that corner's parasitics. Without it
every corner gets one extraction with the kit's nominal rules. A named
folder that lacks a corner's SPEF stops the views before any session
starts (``make views-spef-bad``).

The released views are those of the filled layout. ``make fill-views``
writes them the same way from ``filled.odb`` and ``filled.gds`` with the
base's scan chain list into ``build/LEVEL/filled/views/``, adds each
corner's SPEF with grounded fill from ``make fill-timing``, and fails
unless the LEF equals the one that the layout before fill gives.
``make signoff`` passes it the parasitics of the filled layout's sign-off
run (``FILL_SPEF_DIR=build/signoff/LEVEL-filled/parasitics``).

Fill
~~~~

The fill is drawn on the layout after the ECO stage, the base, with
Metal2 to Metal4 filled by shape (the method of release 1.5) and the other
layers with the kit's tile pattern. ``make fill`` first builds the base
through ``make eco-gds`` and names the hashes of its DEF and GDS in its log
(``make fill-start``). ``flow/fill.py`` then draws the fill in KLayout into
the top cell of a copy of ``6_eco.gds`` (``build/LEVEL/filled/filled.gds``),
on datatype 22 of each layer, and lists the metal fill in
``fill_shapes.tsv``. ``flow/fill_db.tcl`` puts that list into a copy of
``6_eco.odb`` as fill objects and writes ``filled.odb`` and ``filled.def``,
so that the routing check of sign-off traces the same fill that the GDS
holds. No marker or no-fill layer is drawn, no cell is added, and the same
input gives the same bytes (``make fill-repeat`` runs the script twice and
compares).

``make fill-db-compare`` (``scripts/compare_fill_db.py``) reads the
``FILLS`` section of ``filled.def`` and the datatype-22 boxes of the top
cell of ``filled.gds`` and fails unless each metal layer holds the same
boxes in both, every fill line is a box, the DEF declares as many as it
holds, no child cell holds fill and the DEF holds no Activ fill (that
stands in the GDS alone). It reads the DEF that ``flow/fill_db.tcl``
wrote from ``filled.odb`` in the same session, not the database itself.
Its bad cases (``make fill-db-compare-bad``, ``tests/cases/alter_fill_db.py``)
are a DEF fill box moved by 0.005 um, a fill line written as a polygon
and a GDS without one Metal3 fill box.

The region of each layer comes from the database. The script takes the
outline less each layer's fill-to-metal space (0.42 um on Metal1 to Metal5,
3 um on the top metals), and removes every drawn shape of the layer grown
by that space, the macros' outlines on the layers that a macro draws or its
LEF obstructs (Metal1 to Metal4 for the kit's memories, so Metal5 and the
top metals are filled over them), the signal pins grown by 2 um more for
the chip's wire, and the keep-outs below. On Metal1 the fill stays outside
every cell but the filler cells, whose only shapes are their rails, so no
cell's own nets see it. Activ fill goes outside the rows and the macros, 1.5
um inside the outline, and keeps the kit's Activ fill spaces from every
front-end shape.

Each layer takes the kit's fill pattern first (``MFil_size`` and
``MFil_space``, 5 x 2 um at 1.2 um on Metal1 to Metal5, 10 x 5 um at 3 um
on the top metals, 3.4 um squares at 1.6 um on Activ), with the long side
along the layer's routing direction, then the same pattern again in what
is left, and on Metal1 to Metal5 tiles of the kit's smallest fill width and
space (1 um wide, 5, 2 and 1 um long, 0.42 um apart) in the gaps between
wires. A trial on ``jerez_chn_l6`` without the narrow tiles and without
keep-outs gave Metal2 9.8% of the outline, against 15.1% in the final fill.
Every tile lands on the 5 nm grid.

The tiles alone left Metal2 and Metal3 below the kit's global minimum of
35% (release 1.4), because most of the room between them stayed open, so
Metal2 to Metal4 are filled by shape. The script takes the same room, less
1.0 um around TRANS, removes every part of it narrower than the fill width
of 1.0 um, and cuts it by lanes on one grid fixed to the outline's lower
left corner into pieces of at most 5 um a side. A piece that is not a
rectangle is split into the largest rectangles that keep the fill space
from each other, and every rectangle under 1.0 um a side is dropped, so
that the GDS and the database hold the same boxes. The values are those
that the kit's extra rules judge, each named by its rule in the script:
width 1.0 um (M2Fil.a1), space 0.42 um (M2Fil.b), 0.42 um to metal
(MFil.c), 1.0 um to TRANS (M2Fil.d) and 5 um at most (MFil.a2). The kit's
rule table holds 2.0 and 0.6 um for the first two, which those rules do
not read. The router stores a fill box as a wire about its centre line, so
a box that is an odd number of database units wide in both directions loses
5 nm on its right side.

The lanes are 0.42 um wide at a pitch of 5.42 um on Metal2 and Metal3. On
Metal4 they are 0.8 um wide at 5.8 um, because Metal4 has wide open room
over the memories, where the narrow lanes took it to 50.4% of the outline
on the derivative, well past its target, and at 5.8 um the lowest window of
``jerez_chn`` still holds 29.3%. The targets are 38% of the outline and 28%
in every 800 um window on Metal2 to Metal4, 3 points above the kit's
minimum so that a later change that clears fill around its wires keeps the
minimum, and at most 57% and 72% on every metal layer, 3 points under the
maximum. ``make fill-density`` judges the filled GDS against them and must
fail on the layout before fill (``make fill-density-bad``). Metal1, Metal5,
the top metals and Activ keep the tile pattern, since they meet their
limits with it.

``make fill-room`` gives the room that can take fill per layer over the
outline and in every window that came within 3 points of the window
minimum with any fill, beside the density before fill, the most that any
fill could reach (the density before fill plus the room) and the density
with the fill (``build/LEVEL/filled/fill_room.tsv``).

The keep-outs are the clock tree's nets (every net that the DEF marks
``USE CLOCK``) and the nets that ``make fill-critical-nets`` lists from the
timing of ``6_eco.odb``: every net of a path with less than 1.0 ns of setup
slack at the slow corner or 0.13 ns of hold slack at the fast corner, in
either mode, and every net above 44% of its slew or capacitance limit
without fill, in any mode at either corner, since the
grounded fill raised a net's wire capacitance by 124.1% at most on the
derivative before they were kept clear, and 1 / 2.241 is 44.6%. The fill keeps 1.0 um from their wires on their own layer, and
0.5 um from their footprint on the layers above and below. A first test
fill of 2 um squares with a keep-out on the net's own layer alone raised the
worst clock slew above 105% of the layout before fill on both levels. A
trial of this script with only the clock and the hold nets kept clear lost
up to 0.51 ns of setup slack at the slow corner and 0.066 ns of hold slack
at the fast one, on paths with far more slack, so the thresholds are twice
those losses.

The two clock nets that run from a block pin to their root buffer
(``clk`` and ``ring_clk``) keep 3.0 um from the fill on their own layer and
2.0 um from their footprint above and below. With the net space alone, the
slew at the root buffer of ``ring_clk`` on the derivative, whose port wire
runs 0.9 mm on Metal4 and Metal5, rose 5.5% with grounded fill, past the
105% of ``make fill-clock-slew``; with the wider space it is 0.1694 ns,
against 0.1703 ns before fill.

``make fill-critical-nets-bad`` gives the lister five altered copies of
the net tables (``tests/cases/alter_critical_tables.py``): a net far from
both thresholds set to 0 ns of setup slack in the last mode at the slow
corner, and of hold slack at the fast one, must be listed; a net left out
of one table, every clock flag cleared and a row cut to three fields must
be refused. A copy of the lister that read the first mode alone failed the
first case.

Fill checks
~~~~~~~~~~~

The extraction counts fill objects only in part (*Tools*, section *Metal
fill*), and the sign-off command's extraction not at all, so the fill
checks in ``flow/fill_checks.mk`` take a copy of the filled database in
which every fill shape is a special wire of VSS. Grounded fill gives each
wire at least the capacitance that floating fill would.

``make fill-timing`` extracts the filled database without the fill, with the
fill objects as they are (for the record only) and with grounded fill. It
then times each mode at the slow and the fast corner on the extraction
without fill and on the grounded one, each in a session of its own. A
session loads one corner only, so that the clock latencies that the hold
checks at the fast corner see are that corner's own. Each endpoint is
judged on the worse of its two slacks, for setup and hold in every mode and
corner, so setup at the slow corner counts the grounded fill and hold at the
fast corner takes the worse of both. Each session also reads the
timer's maximum slew and maximum capacitance checks at every pin, against
the library's limits (the constraints set none of their own), into a limit
table beside the endpoint table, and the check fails on any pin over its
limit with grounded fill, in either mode at either corner. The sign-off
command's own slew and capacitance check sees the layout without fill, so
this is the only one that sees the fill. The check fails below 0 ns, on a
missing input, a stopped session or a table line it can't read, and ends
with one ``PASS fill-timing:`` or ``FAIL fill-timing:`` line that gives
every worst slack without and with fill. Its folder,
``build/LEVEL/filled/timing/``, holds the slack table with the worst
endpoints (``fill_timing.txt``), the capacitance of the worst setup path's
nets and of the nets that gain most (``fill_capacitance.txt``), and for each
corner of the kit ``TOP_CORNER.spef`` and ``TOP_CORNER_fill.spef``. The
kit's rules hold one nominal model, so those are links to the same two
extractions.

``make fill-timing-bad`` must see the check fail on a copy of the grounded
extraction in which the net with the least capacitance slack carries 10%
more than its limit, naming that net, and refuse a limit table without a
capacitance check (``make fill-timing-cap-bad``,
``tests/cases/overload_fill_net.py``). It must also see the check fail on a
copy in which the largest net of the worst setup path carries 40 times its
ground capacitance (20 times was enough for the tiles of release 1.4, not
for the fill by shape), and stop on a copy of the filled database with
one more fill square laid on a wire of that path, which the extraction
refuses as a short. ``make fill-clock-skew`` and ``make fill-clock-slew``
run the skew and slew checks on the grounded copy, the skew beside that of
the database before fill and the slew against 105% of its worst. The slew
check must fail on a copy of the base whose clock buffer with the most
clock loads is swapped for ``sg13g2_buf_1``, with its worst slew on that
buffer's net (``make fill-clock-slew-bad``). ``make
fill-masks`` compares the filled GDS with ``6_eco.gds`` layer by layer and
datatype by datatype: every cell and every drawn shape must be unchanged,
and the only additions fill on datatype 22 of the fill layers in the top
cell, inside the outline by each layer's space and outside the macros on
their layers. ``make fill-wires`` compares every cell, pin and wire of
``filled.def`` with ``6_eco.def`` net by net, and must fail on a copy with
one Metal3 segment moved. ``make density`` measures each layer over the
outline and in the density windows of the kit's deck (800 um, stepped by
400 um).

Run records
~~~~~~~~~~~

``make worst-paths`` reads the sign-off run's full path reports
(``build/signoff/jerez_chn/timing/``, or the run named by
``SIGNOFF_RUN``) and writes ``worst_paths.txt`` into the level's build
folder. For each mode it gives the worst setup path at the slow corner
and the worst hold path at the fast corner, over every path group, with
the clock latencies, the check's terms and the largest stages. The
reports list no input pins inside the data path, so each stage's delay
there holds the wire into it. We estimate that wire by its Elmore delay
on the sign-off run's SPEF of the corner and take it off the stage's
delay. Elmore delay bounds the delay of an RC tree from above, so long
wires come out high. The script checks the estimate against the wires
that the reports do show, and fails on a missing or empty report, on a
line it can't read and on a slack that the path's own times do not give.
On the 1.0 sign-off run the four slacks equal the reports' and the
estimate was off by 0.0005 ns at most.

``make layer-rc-cross OTHER_TABLE=path`` gives the three layer RC
figures of the specification with another table in place of the level's
own, from the same global-route database and extraction. The
capacitance is the estimator's own length of each net by layer
(``scripts/layer_rc_lengths.tcl``) times the table's values, against the
route stage's extracted value of the same net. The slack comes from one
session for each mode and corner at global route with the table loaded,
and one on the routed layout with its extraction, whose worst must equal
the route stage's own. The derivative's sign-off runs it with jerez_chn's
table (``CROSS_LAYER_RC_TABLE`` in ``levels/jerez_chn_l6.mk``). With
jerez_chn's own table on the 1.0 route it gives nearly the route stage's
figures:

.. list-table::
   :header-rows: 1

   * - figure
     - route stage
     - ``make layer-rc-cross``
   * - median of the signed error
     - -0.7%
     - -0.6%
   * - 95th percentile of the error's size
     - 25.2%
     - 25.2%
   * - worst setup slack at global route against routed
     - +0.023 ns
     - +0.021 ns

The gap comes from the global-route database. Read back from
``5_1_grt.odb``, the estimate of many nets differs slightly from the one
that the route stage made in its own session before writing it, and the
worst slack at global route comes out at 1.041 ns instead of 1.043 ns.
The routed side is equal. At the fast corner a session with one corner
gives 0.03 to 0.04 ns more slack than the route stage's session with all
four, at global route and routed alike, because the port paths count
from another clock arrival. The worst slack, at the slow corner, is not
affected.

Release procedure
-----------------

``make signoff`` is the procedure of release 2.0. After the shared kit
set-up it runs ``scripts/signoff_level.sh`` for each level of
``SIGNOFF_LEVELS`` (both by default), the levels side by side with four
layout threads each, and writes each step's log to
``build/ci/signoff-LEVEL/``. A level's steps come in this order:

#. the layout from the checkout to the GDS after the ECO stage (``make
   eco-gds``). A failure here ends the level.
#. the base's own checks: the revision ties of the netlist, the
   floorplan, the route check with the layer RC figures, the stage
   margins, the spares, the equivalence of ``6_eco.v`` with the RTL, the
   reset crossings of ``6_eco.v``, the bench runs of the RTL repairs on the
   RTL without them, the counter mutants, the scan shift and the
   four-state reset of ``6_eco.v``, the mutant proofs,
   clock skew, idle power, layer RC (with ``jerez_chn``'s table on the
   derivative's route beside it) and TopMetal2 spacing, each with its bad
   cases,
#. the base against the release hashes (``make release-compare``),
#. the fill, drawn twice to show the same bytes, with the keep-out
   lister's cases. A failure here ends the level.
#. the checks of the filled layout: the fill against the release hashes
   with the comparison's own bad cases, the mask, wire and database
   comparisons, the room and the density against the fill's targets,
   timing with fill, clock skew and slew with fill and TopMetal2 spacing
   on the filled DEF and GDS, each with its bad cases,
#. the whole sign-off command on the filled layout with the density rules
   and its record (``make fill-signoff``, ``signoff/LEVEL_filled.toml``,
   into ``build/signoff/LEVEL-filled/``), one level at a time under a lock,
#. the hand-off views of the filled layout from that run's parasitics, and
   the worst paths from its timing reports.

A step whose key stands in ``signoff/pending`` is shown as open, and so is a
step that passes while its own figures' misses are listed, as the route
check and layer RC do with ``layer_rc_median``, ``layer_rc_p95`` and
``layer_rc_slack``. The run ends with each level's count of passed and
failed steps, its time and the peak of the memory in use. ``make signoff
SIGNOFF_LEVELS=jerez_chn_l6`` runs one level.

Release hashes
~~~~~~~~~~~~~~

``runs/LEVEL-2.0.sha256`` holds the hashes of release 2.0 of a level:
``synth.v``, ``6_eco.def``, ``6_eco.v`` and ``6_eco.gds`` of the base, and
``filled/filled.def``, ``filled/fill_shapes.tsv`` and ``filled/filled.gds``
of the fill, each GDS with the dates of its records set to zero. ``make
release-compare`` compares a build with the base's rows and ``make
fill-release-compare`` with the fill's, and both fail while the file is
missing. ``make release-hashes LEVEL=...`` writes the file once from a
build, with a first line that names the script, the build folder and the
commit, and refuses to write over it, so the release's final run writes
them and every later build is compared with them. ``make
release-compare-bad`` writes hashes of the build into a folder of its own,
and must see the comparison pass the build and fail on a netlist copy with
one cell renamed, on a GDS copy with one byte changed, on a hashes file
without one row and on a missing one, and the writer refuse a file that
exists.

Landing checks
~~~~~~~~~~~~~~

``make ci`` (``scripts/ci_checks.sh``, which ``.ci/run`` calls) runs the
kit set-up, the model's self-check, each level's vectors against their
generator and the unit tests, the core reset and status counter tests at
both levels among them. It then runs side by side the mutant proofs
(``scripts/ci_formal.sh``) and each level's chain (``scripts/ci_level.sh``):
the bench, coverage and mutants through sign-off, the bench against a
wrong metal revision, the runs of the RTL repairs against the RTL without
them, the counter mutants, synthesis with the reset crossing check and the
revision check, placement with the
floorplan check and the early sign-off run, routing with the route check,
the ECO stage with the spare check, the fill of the ECO stage's layout with
the keep-out lister's cases, its density and its mask, wire and database
comparisons, the equivalence of the routed netlist and the scan and reset
simulations, each with its bad cases. Each chain takes four layout threads
and four sign-off jobs, and the run closes with a count of passed and
failed checks. Alone, with an empty ``HOME`` and the kit set-up built, the
derivative's chain took 24 minutes from a clean build of the level on
commit 1ae4db3, 8 of them in the bench, coverage and mutants through
sign-off and 8 in the fill and its checks.

Releases before 2.0
~~~~~~~~~~~~~~~~~~~

Release 1.2 was the base built from ``rtl/`` at revision 0x01, release 1.3
revision 0x02 applied to it as a metal-only change, and releases 1.4 and
1.5 the fill of that changed layout. Their procedures run at commit
f829a84 (release 1.5): the metal-only change and its rehearsal (``eco/``,
``flow/eco.mk``, ``flow/change_checks.mk``, ``flow/change_views.mk`` and the
``rev02`` and ``rehearsal`` configurations in ``signoff/``), the tile fill of
1.4 (``FILL_RELEASE=1.4``), the later change's clearing and redrawing of the
fill (``make fill-refill``, ``eco/fill_boxes.py``,
``scripts/compare_refill.py``, and the ``--refill-boxes`` option that
``flow/fill.py`` still takes), and the procedures of releases 1.2 and 1.3
(``scripts/signoff_base*.sh``, ``scripts/signoff_change*.sh``). Those files
stay in the tree, each marked so at its top, and neither the Makefile nor CI
uses them. The hashes of releases 1.0 to 1.5 stay in ``runs/`` for those
procedures.

Sizes and margins
-----------------

The outline
~~~~~~~~~~~

The outline was sized once, from the frozen netlist, for a starting
utilization of 62% at an aspect of 1.4, both from the specification, and
is now fixed in the floorplan script (specification, section
*Floorplan*). The sizing counts every flop at its scan twin's area, since
the scan stage swaps them next, and adds the macros:

* cells after scan 2,102,097 um2 and macros 918,708 um2, together
  3,020,805 um2,
* core area wanted 3,020,805 / 0.62 = 4,872,266 um2,
* height sqrt(4,872,266 / 1.4) = 1865.5 um, rounded to 494 rows of
  3.78 um, which gives 1867.32 um,
* width 4,872,266 / 1867.32 = 2609.2 um, rounded to the 0.48 um site,
  which gives 2609.28 um and an aspect of 1.397.

With the 30.24 um margin on each side the die is 2669.76 x 1927.80 um,
and the utilization at the start is 62.00%. Placement, the tree and
repair then add cells up to 66.9% at the end.

Placement density
~~~~~~~~~~~~~~~~~

The global placer aims at 0.70, eight points above the starting
utilization. That leaves room for what later stages add (to 66.9%) and
lets each region pack its own units a little, which came out at 63.7 to
64.9% in the three regions after global placement in the final run.

Stage margins
~~~~~~~~~~~~~

Each stage repairs setup to a margin that covers what the later stages
will cost the worst path before they can repair it. Working back from
the routed layout:

* after global route the remaining error is that of the wire estimate
  against extraction, which the specification bounds at 0.2 ns of worst
  slack, and the detours of the detailed router, for which we keep
  0.05 ns, so 0.25 ns,
* after the tree the global routes have yet to replace the placement
  estimate, and we allow 0.25 ns for their detours and congestion on top
  of the 0.25 ns that must remain, so 0.5 ns,
* at placement the clocks are still ideal. A path then loses the
  difference between its two clock arrivals, which is at most the tree's
  skew, and the builder keeps that under 0.45 ns. The worst paths join
  flops of one unit on nearby branches, so we allow 0.3 ns on top of the
  0.5 ns, which gives 0.8 ns.

The records of the final run show what each step cost in fact. Every
step cost less than we allowed for it. The tree took 0.18 ns of its
0.3 ns, global routing 0.11 ns of its 0.25 ns, and detailed routing with
extraction 0.02 ns of its 0.25 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - margin (ns)
     - closed at (ns)
     - next stage before repair (ns)
     - cost (ns)
   * - placement
     - 0.80
     - +1.198
     - +1.022 (tree)
     - 0.176
   * - clock tree
     - 0.50
     - +1.071
     - +0.958 (global route)
     - 0.113
   * - global route
     - 0.25
     - +1.043
     - +1.020 (routed)
     - 0.023

``make stage-margins`` checks that each stage closed at its margin and
that the next stage started with positive slack.

Hold margin
~~~~~~~~~~~

Hold is repaired after the tree, with 0.1 ns in hand at the tree and at
global route and 0.05 ns in the ECO stage. The estimate before routing
can be off both ways, and the SRAM inputs need the larger margin on this
kit. In the ECO stage the wires are extracted, and the only error left is
sign-off's fast corner, which takes 12% less capacitance than the kit's
nominal rules. That shortens the early wire delays by little, and in the
final run the ECO stage's +0.104 ns at the fast corner came out at
+0.091 ns in sign-off.

Slew and capacitance margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair keeps 20% in hand on slew and capacitance at placement and global
route, where the estimate undercounts the routed wire. The ECO stage
works on extracted wires, and sign-off's slow corner adds 12% of
capacitance to the kit's nominal rules, so 15% covers that with a little
to spare.

Layer adjustments
~~~~~~~~~~~~~~~~~

The global router reserves part of each layer's tracks for the detailed
router. Metal1 keeps 80% in hand because it carries the rails and the
cells' pins. Metal2 keeps 65% because a crowded Metal2 slows the detailed
router most, and Metal3 keeps 50%. Metal4 and Metal5 run the long wires
and keep only 15%. In the final run global routing left 28 gcell edges
over their reduced capacity, by 28 tracks in all and each with free
tracks left, and detailed routing took 46 s and ended with no
violations.

Clock tree skew
~~~~~~~~~~~~~~~

The specification allows 0.6 ns of skew. The tree builder is given
0.45 ns, which leaves 0.15 ns for the repairs, legalization and routing
after the tree. In the final run the tree came out at 0.320 ns at the
slow corner (insertion 2.470 ns), and the skew check of the routed layout
read 0.386 ns over both modes and corners.

Run times
---------

The table gives the wall time of each stage in the final sign-off run
(commit eb33bcc), from the times at which the stages wrote their
outputs, with the ``runtime_s`` of the stage's summary beside it where
there is one. The last four rows come from the log of ``make signoff``
and its time. The layout ran
with ``THREADS=4`` and the sign-off command with ``-j 8``, on a machine
with 15 cores and 47 GB of memory. When the final run is repeated, its
figures and thread counts replace these.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - kit set-up
     - about 1 s
   * - synthesis
     - 16 s
   * - floorplan, scan flops and power grid
     - 11 s
   * - placement and its picture
     - 46 s
   * - clock tree
     - 173 s (``runtime_s`` 173)
   * - routing
     - 112 s (``runtime_s`` 100)
   * - ECO
     - 51 s (``runtime_s`` 42)
   * - GDS
     - 16 s
   * - layout from the checkout to the GDS, in all
     - 425 s
   * - the whole sign-off command
     - 1942 s
   * - the project's own checks and the views after it
     - 1443 s
   * - ``make signoff`` in all
     - 63 min 31 s

The final runs of releases 1.1 to 1.5 ran the procedures of their
releases, and their run records in ``runs/`` give their times. Two of their
findings shape the procedure of release 2.0. The sign-off command on a
filled layout took 45 to 47 minutes a level in release 1.5, with its main
process at up to 17.3 GB, and the fill step (keep-out list, fill, database
and the second fill) 9 to 11 minutes. Two levels' commands side by side ran
the 47 GB machine out of memory in releases 1.2 and 1.3, and so did a
release run started beside ``make signoff``, so the commands take turns and
a release run waits for ``make signoff`` to end. The kit's extra rules on a
filled layout (``make fill-rules``) took 48 to 75 minutes a level, most of
it in one front-end part on one core, and stay out of ``make signoff``.

The earlier sign-off run on commit 06d9dde was repeated on this machine
from a fresh clone, with the kit set-up and synthesis already built. It
took 8 min 24 s from the floorplan to the checked views at four threads
and wrote a ``6_eco.def`` identical to that run's, so the stages gave the
same layout again on unchanged inputs.
