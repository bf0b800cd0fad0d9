Jerez-CHN integration notes
===========================

``jerez_chn`` is a flat hard block in IHP SG13G2, 2669.76 um wide and
1927.80 um tall, with its origin at the lower left corner. ADC samples,
the transmit trigger and the core clock enter on the west edge, range
samples leave for the detection block on the east edge, and the
configuration ring passes along the north edge. The block has one supply,
VDD and VSS, on TopMetal2 straps. It holds twelve SRAM macros, which are
supplied and clocked inside it and need nothing from the chip.

The same RTL and flow also build a smaller derivative, ``jerez_chn_l6``,
with six lanes instead of eight and ten SRAM macros instead of twelve. It
has its own top module and GDS top cell, ``jerez_chn_l6``, the same 221
signal pins with the same directions, the same constraints and the same
instance paths below the top. Everything in these notes holds for both
blocks unless a section says otherwise. The figures in the sections below
are those of ``jerez_chn``, and the derivative's own stand in *The
derivative jerez_chn_l6*.

The behaviour at the ports is given in the document *Jerez-CHN
interface*. These notes cover what the chip needs to place, supply, clock,
time, test and fill the block. The document *Jerez-CHN production flow*
describes how the flow builds the block and its views.

These notes describe release 2.0 (section *Revision 0x03, release 2.0*),
but the figures that depend on the layout were measured on earlier
layouts. Those of ``jerez_chn`` come from the final sign-off run of
release 1.0 (commit eb33bcc), and those of the derivative from the final
run of release 1.1 (commit d917666), which rebuilt ``jerez_chn``
unchanged from 1.0. Where a figure comes from another run, its table or paragraph
names it. Release 2.0 is placed and routed anew, so its pin places, clock
arrivals, models, parasitics and IR drop differ in detail from the
figures here. ``make signoff`` writes its views and holds them to the
same checks (section *Views*), and the chip takes its figures from those
views.

Views
-----

``make views`` writes every view into ``build/jerez_chn/views/`` after the
ECO stage, from the final database of that stage, and then checks that
they agree (``make views-check`` repeats the check alone). Nothing there
is committed. ``make views LEVEL=jerez_chn_l6`` writes the derivative's
views into ``build/jerez_chn_l6/views/``, with ``jerez_chn_l6`` in place
of ``jerez_chn`` in every file name (``jerez_chn_l6.lef``,
``jerez_chn_l6_<corner>.lib``, ``jerez_chn_l6_<corner>.spef`` and so
on).

The views of a release are those of the filled layout. ``make
fill-views`` writes the same files from the filled database and GDS into
``build/jerez_chn/filled/views/``, adds a second SPEF for each corner
(section *Fill and density*), and checks them in the same way (``make
fill-views-check``). It also fails unless their LEF equals the one of the
layout before fill.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``jerez_chn.gds``
     - the whole layout, every cell merged in
     - the GDS merge of the ECO stage, copied
   * - ``jerez_chn.lef``
     - abstract: outline, pins with antenna figures, obstructions
     - the layout tool's abstract writer
   * - ``jerez_chn_<corner>.lib``
     - timing model of the functional mode, one file per corner
     - the layout tool's timing model writer, one session per corner
   * - ``jerez_chn_shift_<corner>.lib``
     - timing model of the shift mode, one file per corner
     - the same writer, from the shift constraints and the corner's SPEF
   * - ``jerez_chn.v``
     - netlist without supplies and without filler cells
     - the layout tool
   * - ``jerez_chn.pg.v``
     - netlist with VDD and VSS on every cell, fillers included
     - the layout tool
   * - ``jerez_chn_scan_chains.txt``
     - the 16 scan chains, each with its ``scan_in`` and ``scan_out`` bit,
       its flop count, its length and its flops from input to output
     - the placement's chain stitching, copied
   * - ``jerez_chn_<corner>.spef``
     - parasitics of every routed net at that corner
     - the sign-off run's extraction, copied (see *Parasitics*)
   * - ``jerez_chn_func.sdc``, ``jerez_chn_shift.sdc``
     - constraints of each mode as the timer holds them
     - the timer, from the block's constraints

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The macros have no view at -40 C, so the fast corner
takes their -55 C view.

Each timing model is written in a session that loads only its own corner
and mode. With several corners loaded, every model gets the slow corner's
clock-to-output, which would hide hold misses at the chip. A library is
named after its file (``jerez_chn_slow_1p08V_125C``,
``jerez_chn_shift_slow_1p08V_125C``) and holds one cell, ``jerez_chn``,
so the chip loads the functional or the shift set for each mode. The
derivative's libraries are named the same way
(``jerez_chn_l6_slow_1p08V_125C``) and hold the cell ``jerez_chn_l6``.

The check reads every view and fails unless each has the LEF's 221
signal pins, each with the LEF's direction. This covers both netlists,
every Liberty as parsed and as the timer reads it, every SPEF's port
list, and every port that the SDC names. It also asks that the supplies
lie on TopMetal2 alone, that the GDS has one top cell with the LEF's
outline and one label for each pin, that every output's clock-to-output
falls from slow to typ to fast in each mode, that each scan chain of the
chain list runs from its own ``scan_in`` bit to the same ``scan_out`` bit
through scan flops of the netlist, and that ``ring_out`` is timed on
``ring_clk`` in the functional models and on ``clk`` in the shift models.
The reset pins must carry checks on these clocks and no others:

.. list-table::
   :header-rows: 1

   * - models
     - ``rst_n``
     - ``ring_rst_n``
   * - functional
     - ``clk``, ``ring_clk``
     - ``clk``, ``ring_clk``
   * - shift
     - ``clk``
     - none

``make views-check-bad`` takes ``ring_out`` out of the typical Liberty,
passes a functional model off as the typical shift model, takes the check
of ``rst_n`` out of the typical shift model, gives the fast functional
model the slow corner's delays and puts a flop that the netlist lacks into
the chain list. It expects the check to fail on each.

The models and the written SDC come from copies of the constraints
without their ``set_driving_cell`` lines. That line names a cell of the
slow library, and the model writer counts the clock port's driver into
every arc.

Parasitics
~~~~~~~~~~

``make signoff`` writes the views of the filled layout with the
parasitics of that layout's own sign-off run
(``build/signoff/jerez_chn-filled/parasitics/``), one SPEF for each
corner. The kit's extraction rules are nominal only, so sign-off takes
its minimum and maximum from them by scaling the capacitance. The scale
stands in each SPEF's ``*C_UNIT`` line, which a reader of the SPEF must
honour.

.. list-table::
   :header-rows: 1

   * - corner
     - parasitics in its Liberty and SPEF
     - wire capacitance (pF)
   * - ``slow_1p08V_125C``
     - maximum RC, the nominal capacitance times 1.12
     - 1046.9
   * - ``typ_1p20V_25C``
     - nominal RC
     - 934.7
   * - ``fast_1p32V_m40C``
     - minimum RC, the nominal capacitance times 0.88
     - 822.5

The figures are the final sign-off run's (commit eb33bcc), and the views
session of each corner reads the same sum back from its SPEF. The shift
model of a corner is timed on the same SPEF as its functional model.
``make views`` on its own, without ``VIEWS_SPEF_DIR``, gives every corner
one extraction with the nominal rules, whose slow model is then somewhat
fast and whose fast model somewhat slow, which flatters hold at the chip.
It was not run alone on commit eb33bcc, but the ECO stage of the final
run extracts the same database with the same rules, and its SPEF holds
965.4 pF. Views for the chip must therefore come from ``make signoff`` or
name the sign-off run's folder, and the views refuse a SPEF that lacks
parasitics for any connected driver of this layout.

Outline and pins
----------------

Every signal pin is a 0.72 x 0.20 um shape on the die edge, on Metal3 on
the west and east edges and on Metal4 on the north edge. The LEF gives
each pin's exact place, and the table gives the pins of the final run's
LEF (commit eb33bcc). On the east edge the ranges of the ``det_`` and
``scan_out`` pins overlap. Nothing is on the south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - from (um)
     - to (um)
   * - west
     - ``adc_i``, ``adc_q``, ``adc_valid``, ``trig_sub``, ``trig_valid``, ``rst_n``
     - Metal3
     - y 1121.82
     - y 1148.70
   * - west
     - ``clk``
     - Metal3
     - y 973.14
     -
   * - west
     - ``scan_en``
     - Metal3
     - y 862.26
     -
   * - west
     - ``scan_mode``
     - Metal3
     - y 1404.06
     -
   * - west
     - ``scan_in[0]`` to ``scan_in[15]``, in order upwards
     - Metal3
     - y 88.62
     - y 1839.18
   * - east
     - every ``det_`` pin, ``det_ready`` included
     - Metal3
     - y 334.74
     - y 789.18
   * - east
     - ``scan_out[0]`` to ``scan_out[15]``, in order upwards
     - Metal3
     - y 53.76
     - y 765.66
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_frame_in``, ``ring_out``, ``ring_frame_out``
     - Metal4
     - x 1933.92
     - x 1938.72

The LEF obstructs every layer from Metal1 to TopMetal2 over the whole
outline, so the chip routes no signal and no strap across the block.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - pin
     - straps
     - lower edges (um)
     - width
   * - ``VDD``
     - 21, horizontal on TopMetal2
     - y = 90.24 + 90 k, k = 0 to 20
     - 10 um
   * - ``VSS``
     - 21, horizontal on TopMetal2
     - y = 45.24 + 90 k, k = 0 to 20
     - 10 um

Each strap runs the full width of the block and is part of its pin, so
the chip reaches the supplies only at the strap ends on the west and east
edges, where each strap has a 2 um pin shape. The block's IR figure below
assumes supplies at every strap end, so the chip's TopMetal2 ring or
straps should join every strap at both edges.

Inside, the block carries the supply down through vertical TopMetal1
straps (4 um wide at a 90 um pitch for each net, VSS from x = 50.24 um
and VDD from x = 95.24 um, over the whole core), Metal5 stripes over the
macros and the Metal1 rails. Both top metals are therefore taken over the
whole outline, and the LEF obstructs both there. The chip may route
nothing across the block on TopMetal1 or TopMetal2, its straps included,
and meets the block's straps on TopMetal2 only at the die edge.

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side
by side for over 50 um (the kit's TM2.bR). The block's straps keep 35 um
between VDD and VSS. The chip's straps that meet them must keep the rule
too, both among themselves and against the block's straps.

The specification's limit of 2.5% static IR drop covers the whole path
from the chip's supply to the cells, so the block's own drop and the drop
of the chip's grid up to the block's pins add. Sign-off's static analysis
takes ideal supplies at the block's 63 TopMetal2 pin shapes of each net
and gives the block's own share.

.. list-table::
   :header-rows: 1

   * - load
     - block's own drop, worst rail
     - left to the chip's grid
     - run
   * - full load, streaming window of the bench workload (156.13 mW with
       the macros, typical corner)
     - 0.102% (1.22 mV, VDD)
     - 2.398% (28.8 mV at 1.2 V)
     - final sign-off run, commit eb33bcc
   * - bench workload, whole run (20.28 mW, typical corner)
     - 0.047% (0.57 mV, VDD)
     - 2.453% (29.4 mV at 1.2 V)
     - earlier sign-off run, commit 06d9dde

The chip must plan with the full-load row. Sign-off takes its power, and
with it the current of the IR check, over the streaming window of the
workload, so the full-load drop is measured and not scaled. The
whole-run row is kept for comparison only. That earlier run averaged the
power over the whole bench run, idle stretches included, and no run on
commit eb33bcc gives that figure.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``, west
     - 8.0 ns (125 MHz), core
     - 50 ns (20 MHz), every flop
   * - ``ring_clk``
     - ``ring_clk``, north
     - 50 ns (20 MHz), asynchronous to ``clk``
     - not used

Both clocks have 250 ps setup and 50 ps hold uncertainty, and the
constraints derate every cell and net by 5% each way. The two clocks are
asynchronous. The only crossing is the ring handshake inside the block,
bounded there by one core period, so the chip needs no constraint between
them.

The block has its own clock trees. Their insertion delay from the clock
pin to the registers is what the chip's tree must balance against. For
balancing, use the mean arrival at the registers that the port budgets
count from, which sign-off measured in the final run (commit eb33bcc).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` mean arrival (ns)
     - ``ring_clk`` mean arrival (ns)
     - spread at the port registers of ``clk`` (ns)
   * - slow
     - 2.360
     - 1.060
     - 0.079
   * - typ
     - 1.497
     - 0.654
     - 0.045
   * - fast
     - 1.003
     - 0.426
     - 0.057

In shift the ``clk`` arrivals are the same to 1 ps. Over every flop and
macro clock pin the tree's skew is 0.376 ns and its latest arrival
2.369 ns, worst over both modes and the slow and fast corners. These
come from the project's skew check
(``build/jerez_chn/measure/clock_skew.txt``) in the
final sign-off run on commit d917666, which reads the database after the
ECO stage with the kit's nominal extraction. In the 1.0 run the check
read the routed layout before the ECO stage and gave 0.386 ns and
2.368 ns.

The models carry the tree as a range, from the earliest to the latest
register. The figures below are read from the views that ``make views``
wrote from the final run's databases with that run's sign-off parasitics,
at a clock slew of 0.1 ns, from the rising clock edge. The last two
columns are the models' minimum periods. The shift model's 8.20 ns at the
slow corner is well inside the 50 ns shift period.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion (ns)
     - ``ring_clk`` insertion (ns)
     - ``clk`` minimum period, func (ns)
     - ``clk`` minimum period, shift (ns)
   * - slow
     - 2.05 to 2.50
     - 1.04 to 1.12
     - 7.02
     - 8.20
   * - typ
     - 1.30 to 1.62
     - 0.65 to 0.71
     - 4.48
     - 4.97
   * - fast
     - 0.88 to 1.10
     - 0.43 to 0.47
     - 3.04
     - 3.15

Port budgets
------------

The block was closed with these budgets. Each port delay counts from the
clock's mean arrival at the block's own registers, not from the clock
pin. The written SDC names, for each clock, the register that stands for
that mean. An input delay of 3.6 ns on ``adc_i`` therefore leaves the
chip 3.6 ns of the period from the launch of the sample to the block's
pin, with the block's clock as its registers see it.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - ``func``
     - ``shift``
   * - ADC
     - ``adc_i``, ``adc_q``, ``adc_valid``
     - input 3.6 ns, on ``clk``
     - same
   * - trigger
     - ``trig_valid``, ``trig_sub``
     - input 4.0 ns, on ``clk``
     - same
   * - detection
     - ``det_ready``
     - input 3.2 ns, on ``clk``
     - same
   * - detection
     - every ``det_`` output
     - output 3.2 ns, on ``clk``
     - same
   * - ring
     - ``ring_in``, ``ring_frame_in``
     - input 20 ns, on ``ring_clk``
     - input 20 ns, on ``clk``
   * - ring
     - ``ring_out``, ``ring_frame_out``
     - output 20 ns, on ``ring_clk``
     - output 20 ns, on ``clk``
   * - scan
     - ``scan_in``, ``scan_out``
     - 1 ns, on ``clk``, so nearly the whole period
     - 20 ns, on ``clk``
   * - scan
     - ``scan_en``, ``scan_mode``
     - held at 0
     - held at 1, input 20 ns
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - 8 ns from the pin to every flop, no hold check
     - 50 ns

Every minimum delay is 0. Every input was closed driven by an
``sg13g2_buf_4`` and every output with a 20 fF load. In the slow model of
the final run the input pins load 4.5 to 13 fF, except ``clk`` (28 fF),
``rst_n`` (27 fF), ``scan_mode`` (22 fF) and ``scan_in[6]`` to
``scan_in[8]`` (22 to 24 fF).

The models give these checks at the pins, read at 0.1 ns slew and 20 fF
from the same views as the insertion ranges above. The scan rows are
those of the shift models.
A negative setup time means that data may arrive after the clock edge at
the pin, because the block's registers see that edge one insertion delay
later. For the same reason every input on ``clk`` needs a hold time of
about one insertion delay.

.. list-table::
   :header-rows: 1

   * - pins
     - setup, slow (ns)
     - hold, fast (ns)
     - clock-to-output, slow (ns)
     - clock-to-output, fast (ns)
   * - ``adc_i``, ``adc_q``, ``adc_valid``
     - -0.45 at worst
     - 0.77 at worst
     -
     -
   * - ``trig_valid``, ``trig_sub``
     - -0.93
     - 0.70
     -
     -
   * - ``det_ready``
     - 0.68
     - 0.74
     -
     -
   * - ``det_`` outputs
     -
     -
     - 3.12 to 3.49
     - 1.32 to 1.49
   * - ``ring_in``, ``ring_frame_in``
     - 2.02
     - 0.17
     -
     -
   * - ``ring_out``, ``ring_frame_out``
     -
     -
     - 2.14 to 3.00
     - 0.85 to 1.14
   * - ``scan_in``, shift
     - -0.82
     - 0.79
     -
     -
   * - ``scan_out``, shift
     -
     -
     - 3.13 to 3.89
     - 1.32 to 1.60

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are low
active, may be asserted at any time, and are released through two flops
in each domain that reads them, so the chip may release them from any
clock or from none. Each must stay low for at least 150 ns (three
``ring_clk`` periods), alone or together, so that the slower domain sees
every reset through its synchronizer.

While the core is in reset, ``det_valid`` is low and ADC samples and
triggers are ignored. The core acts first at the third rising edge of
``clk`` after ``rst_n`` rises. The ring node sees a core reset through its
own synchronizer on ``ring_clk``. It refuses a request for the block
(status 2) whose toggle edge, the ring edge after its 48th bit, comes
after the second rising edge of ``ring_clk`` after ``rst_n`` falls and at
or before the second after ``rst_n`` rises. A request is cut instead when
its toggle edge comes before ``rst_n`` falls and its response has not
started, or when its toggle edge comes at or before that second edge
after the fall. A cut request is not answered, and it is executed, with
its whole command word, only if the core reached its execution edge
before the fall. A ring reset alone leaves the core's settings as they
are, and the core goes on working.

The models give the reset pins setup arcs against each clock, which come
from the recovery checks of the flops they clear, and no hold arcs. In
shift only ``rst_n`` has them, against ``clk``, because ``scan_mode``
gives every flop ``rst_n`` and leaves ``ring_rst_n`` unused.

Ring and scan
-------------

The block is one node of the daisy-chained configuration ring. The
previous node drives ``ring_in`` and ``ring_frame_in``, and ``ring_out``
and ``ring_frame_out`` go to the next node. All nodes share ``ring_clk``.
The block stores a whole 48-bit frame before it sends one on, so each node
on the way delays a frame by about its own length. The six ring pins lie
within 5 um of each other, so the ring wires of the chip can stay short.

Scan has 16 chains, which hold every flop of the block but the spare
flops. Chain *i* runs from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge, and the flow lists every chain flop by
flop in ``build/jerez_chn/3_scan_chains.txt`` (``build/jerez_chn_l6/``
for the derivative), which the views copy. Each chain starts with its
ring-domain flops, if it has any. The counts and lengths below are those
of the final run of release 1.0 (commit eb33bcc), 15,835 flops in all.

.. list-table::
   :header-rows: 1

   * - chains
     - flops in each
     - length of each as stitched at placement (mm)
   * - 0, 3, 6, 9, 12
     - 989
     - 23.0, 16.1, 19.5, 20.8, 18.1
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14, 15
     - 990
     - 17.6, 16.4, 15.7, 15.7, 19.6, 20.3, 21.3, 17.8, 20.9, 20.8, 22.8

A load therefore takes 990 shift cycles, 49.5 us at 20 MHz.

.. list-table::
   :header-rows: 1

   * - phase
     - ``scan_mode``
     - ``scan_en``
     - ``clk``
   * - functional use
     - 0
     - 0
     - 8.0 ns
   * - shift
     - 1
     - 1
     - 50 ns at the shortest
   * - capture
     - 1
     - 0
     - as the tester applies it

``scan_mode`` moves the ring domain onto ``clk`` and bypasses the reset
synchronizers, so that ``rst_n`` reaches every flop straight from the pin
and ``ring_clk`` and ``ring_rst_n`` are not used. It must stay at 1 for
the whole test, since it also selects a clock. ``scan_en`` switches
between shift and capture. The shift constraints hold it at 1, so its own
delay is not timed, and inside the block it drives 17,964 pins through
2,569 buffers in five levels. Allow it at least one shift period to
settle on each change. In functional use the chip must tie
``scan_en`` and ``scan_mode`` to 0, which the functional constraints and
models assume. The ``scan_out`` pins then follow the last flop of each
chain.

The scan path was checked by simulating a shift through all 16 chains on
the final netlist. The block has no compression and no test points, and
no fault coverage figure was computed for it.

Fill and density
----------------

The block is filled inside its outline, and the chip must not fill over
it. The LEF obstructs every layer from Metal1 to TopMetal2 over the whole
outline, so the chip's own fill and wires stay outside. Density windows
that reach across the block's edge are the chip's to fill on their part
outside it. The fill is floating, on datatype 22 of each layer in the
block's top cell, with no marker or no-fill shape.

Release 2.0 is filled on its layout after the ECO stage by the method of
release 1.5. Metal2 to Metal4 are filled by shape, since the kit's tiles
left Metal2 and Metal3 below the kit's global minimum in release 1.4.
Their fill is cut from the room open to fill into rectangles of 1 to 5 um
by lanes on one grid fixed to the outline's lower left corner: 0.42 um
lanes at a pitch of 5.42 um on Metal2 and Metal3, and 0.8 um lanes at
5.8 um on Metal4. Metal1, Metal5, the top metals and Activ take the kit's
tile pattern. The fill of every layer keeps clear of the clock nets, the
nets of paths near their timing limits and the nets above 44% of a slew
or capacitance limit before fill.

The fill keeps this distance from the outline, so that a chip wire at its
least space from the obstruction breaks no fill rule. ``make fill-masks``
fails on metal fill any closer, and gives the least distance of each
layer's fill on the filled GDS of each level
(``build/LEVEL/fill_masks/fill_masks.txt``).

.. list-table::
   :header-rows: 1

   * - layer
     - the kit's rule
     - least distance of the fill
   * - Metal1 to Metal5
     - 0.42 um
     - 0.42 um
   * - TopMetal1 and TopMetal2
     - 3 um
     - 3 um
   * - Activ
     - none
     - 1.5 um, kept by the fill script. The comparison checks only that
       it lies inside the outline

The density of each layer of release 2.0 over the outline and in the
kit's 800 um windows, from ``make density`` on each level's
``filled.gds``, is given against the kit's limits in the release record
(``runs/2026-12-27-release-2.0.rst``) and in the README. ``make
fill-density`` holds the filled GDS of each level to the fill's own
targets on the metal layers (the document *Jerez-CHN production flow*,
section *Fill*).

The sign-off command's extraction does not read fill, so its parasitics are
those without fill. The views carry both files for each corner:
``jerez_chn_CORNER.spef`` without fill and ``jerez_chn_CORNER_fill.spef``
with every fill shape taken as grounded, from our own extraction with the
kit's nominal rules. Setup is judged with the grounded file, which gives
each wire at least the capacitance of floating fill. Hold is judged on
both, each path on the worse, since the grounded file overstates a data
wire's capacitance and hides a hold miss where the capture clock is kept
clear of fill. The block's own check of both (``make fill-timing``) is in
the flow document, section *Fill checks*.

Against the layout before fill, every drawn shape of every layer and
cell is unchanged, and fill alone is added, on Activ and Metal1 to
TopMetal2 (``make fill-masks``). Activ fill lies outside the rows and the
macros.

What the views leave out
------------------------

* The functional models hold ``scan_en`` and ``scan_mode`` at 0, and the
  shift models hold both at 1. No model covers capture with
  ``scan_mode`` at 1 and ``scan_en`` at 0, which needs the netlist, the
  SPEF and the shift SDC with ``scan_en`` set to 0.
* The shift models give ``ring_rst_n`` and ``ring_clk`` no arc, because
  neither reaches a flop while ``scan_mode`` is 1. In the netlist
  ``ring_rst_n`` ends at the deselected input of the multiplexer that
  gives the ring domain's synchronizers ``rst_n`` in scan mode (a cell
  with a generated name, ``_2336_`` on ``jerez_chn`` and ``_2123_`` on the
  derivative in the runs named above), and
  ``ring_clk`` at the deselected input of the clock multiplexer
  (``u_ring_clock_mux``). The chip may drive both freely during shift and
  capture, and needs no timing on them there.
* The models carry no on-chip variation. A slow model written from
  constraints without the 5% derates came out identical, so the chip must
  apply its own derates to the block's arcs.
* The model writer leaves out path exceptions with ``-through`` or
  ``-to``. The block's exceptions of that kind are the bounds between its
  two clocks, which join internal registers only.
* The models hold no power figures.
* Releases 1.3 and earlier are drawn without fill, and the tile fill of
  release 1.4 breaks three of the kit's density rules. Releases 1.5 and
  2.0 are filled by shape (section *Fill and density*).
* The block is not signed off while the layer RC item of the
  specification stays open. In release 2.0 the median and the 95th
  percentile of that item miss their limits on both levels, and the views
  come from the filled database.

The derivative jerez_chn_l6
---------------------------

``jerez_chn_l6`` is built like ``jerez_chn`` and is integrated the same
way, so its views, constraints and checks are those described above. Its
outline, pin places, straps and the figures below are its own. They all
come from the derivative's files of the final sign-off run (commit
d917666), which are its views in ``build/jerez_chn_l6/views/``, the ECO
stage's DEF and SPEF, the sign-off report
``build/signoff/jerez_chn_l6/report.json`` and the project's own checks of
that run. Figures read from the Liberty models were interpolated linearly
between the points of each table.

Outline and macros
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2501.28 x 1803.06 um, origin at the lower left corner
   * - core
     - x 30.24 to 2471.04 um, y 30.24 to 1772.82 um
   * - lanes
     - 6 (``u_corr.g_lane[0]`` to ``u_corr.g_lane[5]``)
   * - SRAM macros
     - 10, 819,731 um2
   * - flops
     - 13,731, in 16 scan chains

Lanes 6 and 7 of ``jerez_chn`` and their replica memories are left out.
The other instance paths are those of ``jerez_chn``. The macros are placed
as below (lower left corners from the ECO stage's DEF, sizes from the
kit's LEF).

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - lower left corner (um)
     - orientation
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 x 118.78 um)
     - ``u_corr.g_lane[i].u_lane.u_replica.u_macro``, i = 0, 2, 4
     - x 375.36, 852.00, 1328.64, y 1651.86
     - N
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - the same, i = 1, 3, 5
     - x 375.36, 852.00, 1328.64, y 30.24
     - FS
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um)
     - ``u_align0.u_memory.u_macro``, ``u_align1...``, ``u_align2...``
     - x 1785.12, y 1349.46, 1047.06, 744.66
     - N, N, FS
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (596.48 x 118.78 um)
     - ``u_table.u_table.u_macro``
     - x 1874.40, y 1651.86
     - N

Pins
~~~~

The 221 signal pins are the same 0.72 x 0.20 um shapes on the same
layers and edges as ``jerez_chn``'s, and the LEF again obstructs every
layer over the whole outline. Their places differ. The ring pins now lie
near the west end of the north edge. The table gives the pin centres of
the derivative's LEF. On the east edge the ranges of the ``det_`` and
``scan_out`` pins overlap, and nothing is on the south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - from (um)
     - to (um)
   * - west
     - ``adc_i``, ``adc_q``, ``adc_valid``, ``trig_sub``, ``trig_valid``, ``rst_n``
     - Metal3
     - y 1009.26
     - y 1036.14
   * - west
     - ``clk``
     - Metal3
     - y 891.66
     -
   * - west
     - ``scan_en``
     - Metal3
     - y 614.46
     -
   * - west
     - ``scan_mode``
     - Metal3
     - y 1102.50
     -
   * - west
     - ``scan_in[0]`` to ``scan_in[15]``, in order upwards
     - Metal3
     - y 84.84
     - y 1718.22
   * - east
     - every ``det_`` pin, ``det_ready`` included
     - Metal3
     - y 115.50
     - y 601.02
   * - east
     - ``scan_out[0]`` to ``scan_out[15]``, in order upwards
     - Metal3
     - y 49.98
     - y 644.70
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_frame_in``, ``ring_out``, ``ring_frame_out``
     - Metal4
     - x 349.92
     - x 354.72

Supplies and IR drop
~~~~~~~~~~~~~~~~~~~~

The grid is built by the same rules as ``jerez_chn``'s, so the TopMetal1
straps keep their width, pitch and positions (VSS from x = 50.24 um and
VDD from x = 95.24 um in the ECO stage's DEF), and VDD and VSS keep 35 um
apart on TopMetal2. The smaller die holds fewer TopMetal2 straps.

.. list-table::
   :header-rows: 1

   * - pin
     - straps
     - lower edges (um)
     - width
   * - ``VDD``
     - 19, horizontal on TopMetal2
     - y = 90.24 + 90 k, k = 0 to 18
     - 10 um
   * - ``VSS``
     - 20, horizontal on TopMetal2
     - y = 45.24 + 90 k, k = 0 to 19
     - 10 um

With a 2 um pin shape at each end of every strap, the LEF gives VDD 57 pin
shapes and VSS 60, and sign-off's static analysis takes ideal supplies at
those. The power and the current of the check are again taken over
the streaming window of the bench workload.

.. list-table::
   :header-rows: 1

   * - load
     - block's own drop, worst rail
     - left to the chip's grid
     - run
   * - full load, streaming window of the bench workload (128.36 mW with
       the macros, typical corner)
     - 0.135% (1.62 mV, VDD)
     - 2.365% (28.4 mV at 1.2 V)
     - final sign-off run, commit d917666

VSS drops 0.072% (0.86 mV). No figure averaged over the whole bench run
was computed for the derivative.

Wire capacitance
~~~~~~~~~~~~~~~~

The wire capacitance below is the sum of the ``*D_NET`` totals of each
sign-off SPEF, scaled by its ``*C_UNIT`` line, and the views session of
each corner reads the same sum back. The ECO stage's own SPEF, extracted
with the nominal rules, holds 817.2 pF.

.. list-table::
   :header-rows: 1

   * - corner
     - wire capacitance (pF)
   * - ``slow_1p08V_125C``
     - 885.7
   * - ``typ_1p20V_25C``
     - 790.8
   * - ``fast_1p32V_m40C``
     - 695.9

Clock arrivals and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mean arrivals and spreads come from sign-off's clock check in the
report, as for ``jerez_chn``. In shift the ``clk`` arrivals are the same
to 1 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` mean arrival (ns)
     - ``ring_clk`` mean arrival (ns)
     - spread at the port registers of ``clk`` (ns)
   * - slow
     - 2.373
     - 1.417
     - 0.090
   * - typ
     - 1.488
     - 0.875
     - 0.072
   * - fast
     - 0.989
     - 0.567
     - 0.062

The skew check on the ECO stage's database
(``build/jerez_chn_l6/measure/clock_skew.txt``) gives a skew of 0.408 ns
and a latest arrival of 2.415 ns over every flop and macro clock pin,
worst over both modes and the slow and fast corners.

The insertion ranges and minimum periods below were read from the
derivative's models in the same way as ``jerez_chn``'s, at a clock slew of
0.1 ns from the rising clock edge.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion (ns)
     - ``ring_clk`` insertion (ns)
     - ``clk`` minimum period, func (ns)
     - ``clk`` minimum period, shift (ns)
   * - slow
     - 2.09 to 2.53
     - 1.32 to 1.40
     - 7.08
     - 8.28
   * - typ
     - 1.32 to 1.61
     - 0.82 to 0.89
     - 4.52
     - 5.15
   * - fast
     - 0.88 to 1.09
     - 0.53 to 0.59
     - 3.06
     - 3.37

The slow mean of ``ring_clk`` (1.417 ns) lies above its range in the
models. Sign-off's arrivals include the ``sg13g2_buf_4`` that the
constraints put in front of each input, and the models' ranges start at
the pin. With about 43 fF on ``ring_clk``, that driver adds 0.055 to
0.061 ns at the slow corner (``setup.rpt`` and ``hold.rpt`` of
``build/signoff/jerez_chn_l6/timing/func/slow_1p08V_125C/``).

Pin checks
~~~~~~~~~~

The port budgets are those of ``jerez_chn``, since both levels are closed
with the same constraints. The models give these checks, read like
``jerez_chn``'s at 0.1 ns slew and 20 fF, with the worst over every bit
and both data edges. The scan rows are those of the shift models.

.. list-table::
   :header-rows: 1

   * - pins
     - setup, slow (ns)
     - hold, fast (ns)
     - clock-to-output, slow (ns)
     - clock-to-output, fast (ns)
   * - ``adc_i``, ``adc_q``, ``adc_valid``
     - -0.39 at worst
     - 0.72 at worst
     -
     -
   * - ``trig_valid``, ``trig_sub``
     - -0.94
     - 0.66
     -
     -
   * - ``det_ready``
     - 0.58
     - 0.72
     -
     -
   * - ``det_`` outputs
     -
     -
     - 3.18 to 3.50
     - 1.31 to 1.47
   * - ``ring_in``, ``ring_frame_in``
     - 1.66
     - 0.17
     -
     -
   * - ``ring_out``, ``ring_frame_out``
     -
     -
     - 2.88 to 3.65
     - 1.15 to 1.41
   * - ``scan_in``, shift
     - -0.99
     - 0.75
     -
     -
   * - ``scan_out``, shift
     -
     -
     - 3.19 to 4.16
     - 1.31 to 1.72

In the slow model the input pins load 4.5 to 9.4 fF, except ``ring_clk``
(43.7 fF), ``ring_frame_in`` (21.6 fF), ``rst_n`` (16.5 fF), ``clk``
(12.3 fF) and ``ring_rst_n`` (12.2 fF).

Scan
~~~~

The 13,731 flops, 66 of which are in the ring domain, form 16 chains.
The counts and lengths are those of
``build/jerez_chn_l6/3_scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - chains
     - flops in each
     - length of each as stitched at placement (mm)
   * - 5, 10, 15
     - 859
     - 15.5, 15.7, 24.0
   * - 0, 1, 2, 3, 4, 6, 7, 8, 9, 11, 12, 13, 14
     - 858
     - 17.6, 14.1, 16.6, 17.5, 17.7, 19.2, 19.9, 16.5, 15.5, 17.8, 16.8, 17.9, 18.6

A load therefore takes 859 shift cycles, 42.95 us at 20 MHz. Inside the
block ``scan_en`` drives 15,564 pins through 2,226 buffers in five levels
(the placement log). In the same run the scan check traced all 16
chains in the netlist after the ECO stage and simulated a shift through
them.

The comparison of a slow model written without the 5% derates was made on
``jerez_chn`` only. The derivative's models come from the same writer and
constraints, so they too carry no on-chip variation.

Revision 0x03, release 2.0
--------------------------

Release 2.0 is revision 0x03 of both levels, a new layout placed and
routed from ``rtl/`` and then filled. ``ID`` reads 0x4A430300 + ``LANES``
(0x4A430308 on ``jerez_chn``, 0x4A430306 on ``jerez_chn_l6``). Revision
0x02's change, which releases 1.3 to 1.5 carried in metal, is now part of
the RTL, so ``GAP_COUNT`` holds in standby and bit 16 of the four status
counters is a lost-count flag, as in those releases (the document
*Jerez-CHN interface*, section *Revisions*). The four flags are ordinary
flops of the chains, so the chip's test takes the chain list of the 2.0
views.

The outline, the pin list and the supply straps are kept, but every mask
layer differs from release 1.5, fill included, so the chip takes the whole
GDS and every view anew. The views are those of the filled layout, which
``make signoff`` writes from the parasitics of that layout's own sign-off
run and checks (section *Views*, and the document *Jerez-CHN production
flow*, section *Release procedure*).

The revision repairs faults that revisions 0x01 and 0x02 show at the
ports:

.. list-table::
   :header-rows: 1

   * - case
     - releases 1.2 to 1.5
     - release 2.0
   * - a band disabled in ``BAND_EN`` without a commit while its sweep
       runs
     - its clocks stop at the write while the sweep runs on, so table
       accesses over the ring can go unanswered and the ring stops, and
       the later bands lose cells
     - its clocks run to the frame close at which its working enable
       clears, and the sweep runs normally until then
   * - a band disabled in standby, after a load ended its sweep, or with
       no trigger since the core reset
     - the disable never takes effect, so its lanes stay refused and a
       later trigger of it is accepted
     - the disable takes effect at the band's next frame close, within
       20 cycles of the write. Its lanes are then free for replica access,
       and its later triggers are not accepted
   * - a reset of one domain alone near a request's handshake
     - the node can pass the request on, or apply a write with part of
       its address or data cleared
     - the node refuses the request, or cuts it and gives no answer
       (section *Resets*). It never passes the request on or applies part
       of a command

The other repairs are in the RTL's assertions and change nothing at the
ports.

The spare clusters and the tie pairs of the metal revision are still in
the layout. The scripts of a metal-only change in ``eco/`` and the
procedures of releases 1.2 to 1.5 run at commit f829a84.
