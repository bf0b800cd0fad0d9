Jerez-CHN integration notes
===========================

``jerez_chn`` is a flat hard block in IHP SG13G2, 2669.76 um wide and
1927.80 um tall, with its origin at the lower left corner. ADC samples,
the transmit trigger and the core clock enter on the west edge, range
samples leave for the detection block on the east edge, and the
configuration ring passes along the north edge. The block has one supply,
VDD and VSS, on TopMetal2 straps. It holds twelve SRAM macros, which are
supplied and clocked inside it and need nothing from the chip.

The behaviour at the ports is given in the document *Jerez-CHN
interface*. These notes cover what the chip needs to place, supply, clock
and time the block.

Views
-----

``make views`` writes every view into ``build/jerez_chn/views/`` after the
ECO stage, from the final database of that stage, and then checks that
they agree (``make views-check`` repeats the check alone). Nothing there
is committed.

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
   * - ``jerez_chn.v``
     - netlist without supplies and without filler cells
     - the layout tool
   * - ``jerez_chn.pg.v``
     - netlist with VDD and VSS on every cell, fillers included
     - the layout tool
   * - ``jerez_chn_<corner>.spef``
     - parasitics of every routed net
     - our extraction with the kit's rules, or a sign-off run's
   * - ``jerez_chn_func.sdc``, ``jerez_chn_shift.sdc``
     - constraints of each mode as the timer holds them
     - the timer, from the block's constraints

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The macros have no view at -40 C, so the fast corner
takes their -55 C view.

Each timing model is written in a session that loads only its own corner.
With several corners loaded, every model gets the slow corner's
clock-to-output, which would hide hold misses at the chip.

The check reads every view and fails unless each has the LEF's 221
signal pins, each with the LEF's direction. This covers both netlists,
every Liberty as parsed and as the timer reads it, every SPEF's port
list, and every port that the SDC names. It also asks that the supplies
lie on TopMetal2 alone, that the GDS has one top cell with the LEF's
outline and one label for each pin, and that every output's
clock-to-output falls from slow to typ to fast. ``make views-check-bad``
takes ``ring_out`` out of the typical Liberty and expects the check to
fail there.

The models and the written SDC come from copies of the constraints
without their ``set_driving_cell`` lines. That line names a cell of the
slow library, and the model writer counts the clock port's driver into
every arc.

Outline and pins
----------------

Every signal pin is a 0.72 x 0.20 um shape on the die edge, on Metal3 on
the west and east edges and on Metal4 on the north edge. The LEF gives
each pin's exact place. Nothing is on the south edge.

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
     - y 837.06
     - y 863.94
   * - west
     - ``clk``
     - Metal3
     - y 954.66
     -
   * - west
     - ``scan_en``
     - Metal3
     - y 542.22
     -
   * - west
     - ``scan_mode``
     - Metal3
     - y 1001.70
     -
   * - west
     - ``scan_in[0]`` to ``scan_in[15]``, in order upwards
     - Metal3
     - y 88.62
     - y 1839.18
   * - east
     - every ``det_`` pin, ``det_ready`` included
     - Metal3
     - y 52.50
     - y 444.78
   * - east
     - ``scan_out[0]`` to ``scan_out[15]``, in order upwards
     - Metal3
     - y 53.76
     - y 765.66
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_frame_in``, ``ring_out``, ``ring_frame_out``
     - Metal4
     - x 1933.92
     - x 1948.32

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
straps should join every strap at both edges. Inside, the block carries
the supply down through TopMetal1 straps and Metal5 stripes over the
macros to the Metal1 rails.

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side
by side for over 50 um (the kit's TM2.bR). The block's straps keep 35 um
between VDD and VSS. The chip's straps that meet them must keep the rule
too, both among themselves and against the block's straps.

The specification's limit of 2.5% static IR drop is split between the
chip and the block. Sign-off's static analysis of the final layout (the
final sign-off run in ``runs/``), with ideal supplies at its TopMetal2 pin
shapes, read 0.047% (0.57 mV) at the bench workload's power, which leaves
nearly all of the limit to the chip's grid.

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

The block has its own clock trees. The models give their insertion delay
from the clock pin to the registers, which the chip's tree must allow
for. The figures below are read from the models at a clock slew of
0.1 ns. The last column is the model's minimum period.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion (ns)
     - ``ring_clk`` insertion (ns)
     - ``clk`` minimum period (ns)
   * - slow
     - 1.95 to 2.51
     - 0.80 to 0.84
     - 7.63
   * - typ
     - 1.29 to 1.66
     - 0.53 to 0.56
     - 4.94
   * - fast
     - 0.89 to 1.15
     - 0.37 to 0.39
     - 3.37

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
     - 0 ns, so the whole period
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
``sg13g2_buf_4`` and every output with a 20 fF load. Input pins load 4 to
15 fF, except ``rst_n`` (73 fF), ``scan_mode`` (67 fF) and
``ring_rst_n`` (36 fF).

The models give these checks at the pins, read at 0.1 ns slew and 20 fF.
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
     - -0.49 at worst
     - 0.77 at worst
     -
     -
   * - ``trig_valid``, ``trig_sub``
     - -0.95
     - 0.72
     -
     -
   * - ``det_ready``
     - 1.24
     - 0.75
     -
     -
   * - ``det_`` outputs
     -
     -
     - 3.02 to 3.43
     - 1.34 to 1.52
   * - ``ring_in``, ``ring_frame_in``
     - 1.99
     - 0.02
     -
     -
   * - ``ring_out``, ``ring_frame_out``
     -
     -
     - 1.73 to 2.09
     - 0.75 to 0.90

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are low
active, may be asserted at any time, and are released through two flops
in each domain that reads them, so the chip may release them from any
clock or from none. Each must stay low for at least 150 ns (three
``ring_clk`` periods), alone or together, so that the slower domain sees
every reset through its synchronizer.

While the core is in reset, ``det_valid`` is low, ADC samples and
triggers are ignored and ring requests are refused. The core acts first at
the third rising edge of ``clk`` after ``rst_n`` rises. A ring reset alone
leaves the core's settings as they are, and the core goes on working.
The models give the reset pins setup arcs against each clock, which come
from the recovery checks of the flops they clear, and no hold arcs.

Ring and scan
-------------

The block is one node of the daisy-chained configuration ring. The
previous node drives ``ring_in`` and ``ring_frame_in``, and ``ring_out``
and ``ring_frame_out`` go to the next node. All nodes share ``ring_clk``.
The block stores a whole 48-bit frame before it sends one on, so each node
on the way delays a frame by about its own length. The six ring pins lie
within 15 um of each other, so the ring wires of the chip can stay short.

Scan has 16 chains of 989 or 990 flops. Chain *i* runs from ``scan_in[i]``
on the west edge to ``scan_out[i]`` on the east edge, and the flow lists
every chain in order in ``build/jerez_chn/3_scan_chains.txt``. For shift,
``scan_mode`` and ``scan_en`` are both 1 and ``clk`` runs at up to
20 MHz. ``scan_mode`` moves the ring domain onto ``clk`` and bypasses the
reset synchronizers, so ``ring_clk`` and ``ring_rst_n`` are not used
then. In functional use the chip must tie ``scan_en`` and ``scan_mode``
to 0, which the functional constraints and the models assume. The
``scan_out`` pins then follow the last flop of each chain.

What the views leave out
------------------------

* The models cover the functional mode only, with ``scan_en`` and
  ``scan_mode`` at 0. Shift timing at the chip needs the netlist, the SPEF
  and the shift SDC.
* The models carry no on-chip variation. A slow model written from
  constraints without the 5% derates came out identical, so the chip must
  apply its own derates to the block's arcs.
* The model writer leaves out path exceptions with ``-through`` or
  ``-to``. The block's exceptions of that kind are the bounds between its
  two clocks, which join internal registers only.
* The models hold no power figures.
* Without a sign-off run's parasitics (``make views
  VIEWS_SPEF_DIR=FOLDER``, with one ``CORNER.spef`` per corner of this same
  layout), every corner gets one extraction with the kit's rules, which
  hold a single nominal model. It gives this layout 964 pF of wire.
  Sign-off's extraction of the final layout holds 1040 pF at slow,
  928 at typ and 817 at fast, so our slow model is somewhat fast and our
  fast model somewhat slow, which flatters hold at the chip. Where a SPEF
  is given, the views refuse it if any connected driver of this layout
  lacks parasitics in it.
* The GDS has no metal fill.
* The block is not signed off yet, and the views come from the best
  routed database.
