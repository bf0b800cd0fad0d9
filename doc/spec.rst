Jerez-CHN specification
=======================

Jerez-CHN is the subpulse channelizer and range-zone blender of a
solid-state marine radar processor. It takes one complex ADC sample per
cycle at 125 MS/s, splits the stream into the short, medium and long
subpulse bands, compresses each band against its replica, normalizes it
by range and blends the three range zones into one output stream for the
detection block. It is closed flat in IHP SG13G2 at 125 MHz (8.0 ns at
the slow corner, 1.08 V, 125 C), in two levels from the same RTL and the
same flow:

.. list-table::
   :header-rows: 1

   * - level
     - lanes
     - macros
     - role
   * - ``jerez_chn``
     - 8
     - 12
     - release 1.0
   * - ``jerez_chn_l6``
     - 6
     - 10
     - the derivative, with the memory set of the requirements

The derivative is the top RTL file read with the define
``JEREZ_CHN_L6``, which names the module ``jerez_chn_l6`` and sets
``LANES`` to 6. Every instance path below the top is the same in both,
so both blocks' views can sit in one chip library. Each level keeps its
own values (outline, lane count, macro count, layer table, vector
folder, pending keys) in ``levels/LEVEL.mk``, and ``make LEVEL=...``
selects it.

The behaviour at the ports and registers is given bit for bit in the
document *Jerez-CHN interface*, and the reference model follows it. This
document explains how the block does it and derives the sizes, rates and
margins.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - function
     - rate
   * - ``nco_mixer``
     - ``u_mix0..2``
     - 32-bit phase accumulator, quarter-wave sine table in logic,
       complex multiply to a 16-bit baseband sample
     - 125 MS/s
   * - ``decimator``
     - ``u_dec0..2``
     - five-stage CIC decimating by 20, then a 5-tap compensation filter
       on one time-shared multiplier
     - in 125, out 6.25 MS/s
   * - ``corr_lane``
     - ``u_lane[0..LANES-1]``
     - 20-sample slice of the delay line in flops, 20:1 sample select,
       replica macro, 16x16 complex multiply in two stages, 40-bit I and
       Q accumulators
     - one MAC a cycle
   * - ``corr_array``
     - ``u_corr``
     - lane input select, band sums by lane map, scaling to 16 bits
     - per frame
   * - ``equalizer``
     - ``u_eq0..2``
     - gain, noise floor and normalization by range segment
     - per frame
   * - ``eq_table``
     - ``u_table``
     - the table macro and its arbiter
     - three reads a frame
   * - ``align_buffer``
     - ``u_align0..2``
     - writes each band sample at its cell, reads cell *r* of the sweep
     - per frame
   * - ``blender``
     - ``u_blend``
     - crossfade across the two eclipse boundaries, output FIFO
     - per frame
   * - ``sweep_ctrl``
     - ``u_sweep``
     - bursts, working copy, band restarts, write and read schedules
     - per cycle
   * - ``cfg_ring``, ``cfg_regs``
     - ``u_ring``, ``u_regs``
     - ring node on ``ring_clk``, handshake into the core, registers,
       memory access
     - ring 20 MHz

A band sample closes every 20 cycles, which we call the band's frame. The
decimated rate is 125 / 20 = 6.25 MS/s, so one range cell is
c / (2 x 6.25 MHz) = 24 m. Every 20 cycles the read side delivers one
cell of all three bands and the blend, so the sustained output rate is
one transfer every 20 cycles at most.

Frame and lane schedule
-----------------------

Each band runs from its own trigger, and its frame phase counts 0 to 19
from the trigger's edge. A lane does one complex multiply-accumulate a
cycle. When the band's decimator delivers sample *s(k)*, every lane of
the band shifts its slice by one and then spends the next 20 cycles on
the 20 products of its slice, one per cycle, addressing its replica macro
at ``20 W + t`` for cycle *t*. The macro is read in every one of those
cycles, so its port is fully used while the band runs, and ring access
to a running lane's replica is refused.

``LANES`` is 8 in ``jerez_chn``, set from the first synthesis (the run
record of the first synthesis gives the figures). Its lane map gives the
short band lane 0, the medium band lanes 1 to 3, and the long band lanes
4 to 7. The delay lines are therefore 20, 60 and 80 samples long and 160
replica taps are applied per output sample. In ``jerez_chn_l6`` the
planned map gives the short band lane 0, the medium band lanes 1 and 2
and the long band lanes 3 to 5, so the delay lines are 20, 40 and 60
samples long and 120 taps are applied per output sample. The lane map is
a register, so either block runs any map that software writes. The twelve
waveform sets of 20 taps use 240 of the 256 words of each replica macro.

A target whose echo starts in cell *c* peaks in frame ``c + 20 n - 1``
of a band with *n* lanes. The band writes frame *k* as cell
``k - (20 n - 1)``, so every band gives the target the same cell, and the
first ``20 n - 1`` frames after a trigger, which mix in samples from
before the trigger, are never written.

Latency budget of a band
~~~~~~~~~~~~~~~~~~~~~~~~

The write of cell *c* is due ``t_b + 20 (c + L_b + 4)``, 81 edges after
frame ``c + L_b - 1`` closes. The units share that budget as follows.

.. list-table::
   :header-rows: 1

   * - step
     - edges, at most
   * - mixer, CIC, comb and compensation filter to the decimator output
     - 24
   * - broadcast registers and slice shift
     - 2
   * - 20 products, two multiply stages and the accumulator
     - 24
   * - band sum, shift and saturation
     - 4
   * - equalizer, table arbitration included
     - 20
   * - total, against 81 available
     - 74

The alignment buffer holds each result with its cell number and writes
it at its due edge, so the exact pipeline depth never shows at the
ports. An assertion checks that every result has arrived by its due
edge.

Arithmetic
~~~~~~~~~~

The mixer output fits 16 bits without saturation, because
``|x| x 32767 / 2^14`` stays below 23,171 for a 14-bit complex input.
The CIC gain is ``20^5 = 3,200,000``, so 38 bits hold the integrators
exactly and the shift by 22 leaves a gain of 0.763. A lane sums 20
products of at most 2^31 each, which needs 37 bits, and the band sum of
up to eight lanes needs 40 bits, so the 40-bit accumulators never wrap.

Bursts and the working copy
---------------------------

The radar sends its three subpulses in a fixed order every sweep, and
``FIRST_SUB`` names the one that comes first. Only that subpulse's
trigger starts a burst. This keeps the burst boundaries locked to the
sweep even after a missed trigger or a core reset between subpulses.

Settings reach the datapath in two steps. The ring writes the
programmed values, and a burst start copies them into the working copy
if the commit register was written since the last load. A write to any
datapath setting cancels a pending commit, so software writes a whole
group and then commits it, and the group enters one burst together. The
three bands take their own settings from the working copy at their own
triggers, and the read side takes its settings when its read sweep
starts, so the tail of one sweep is never processed with the next
sweep's settings.

A band disable is the exception. Standby sends no trigger, so a cleared
enable takes effect at the band's next frame close on its own. For that,
each band's frame phase counts at every edge, in or out of a sweep, from
the band's latest accepted trigger, and a band with no trigger since the
core reset counts from the core's first active edge. A disable therefore
takes effect within 20 cycles of its write in every case, and the band's
lanes are free for replica access from then on.

The band's root clock gate is enabled by the working enable before the
edge OR the working enable after that edge's load, so it stays open up to
and including the frame close at which a disable clears the working
enable. The sweep runs normally until that close, and the abort that ends
it reaches the band's pipeline. Logic on the free-running clock never
reads a band-clock output that a stopped clock holds: the table arbiter
takes an equalizer's request only while that band's clock runs, and the
correlator takes a decimated sample only in the cycle after a band clock
edge. ``GAP_COUNT`` keeps the term of revision 0x02 (section *Revision
0x02*), so it stops at the write of a disable and not with the clock.

Alignment and read schedule
---------------------------

Each band writes its cells into its own 512-word two-port macro at a
running write pointer, which goes on across sweeps. The base of a sweep
is the pointer at its trigger, and cell *c* lies at ``base + c``. The
read side never waits for a band or for ``det_ready``. It reads cell *r*
of all three bands at ``T0 + 20 (LAG + r)``, so every delivered cell
keeps a fixed delay from the burst's first trigger, which is what the
detection block relies on.

The read lag must cover the latest band's trigger and its compression
delay. With the long band on four lanes and a trigger spacing of *D*
cells, the last write that cell *r* needs is due at
``T0 + 20 (D + r + 80 + 4)``, so ``LAG >= D + 85`` keeps every cell valid,
and ``LAG <= 500`` keeps every cell ahead of its overwrite by the next 512
writes with margin. A cell that is not valid is output as zero and
counted, so a wrong lag is seen in ``LATE_COUNT`` and never as data at
the wrong range.

The two-port macro's read data leaves 6.63 ns after ``B_CLK`` at the slow
corner, 6.96 ns with the 5% derate. With 0.25 ns of uncertainty and a
0.29 ns scan flop setup that leaves 0.5 ns in one cycle, which the
placement margin of 0.8 ns cannot carry. Port B is therefore read at
most once in two cycles, the capture flop is enabled two cycles after
``B_REN`` and captures at the second edge after the macro's, and the SDC
gives that path a setup multicycle of 2 and a hold multicycle of 1.
Assertions in the RTL check that ``B_REN`` is never high two cycles
running and that the capture enable follows it by exactly two cycles.
The macro model holds ``B_DOUT`` until its next read, which the second
cycle relies on.

Output and delay
~~~~~~~~~~~~~~~~

The read address leaves the align buffer at the read edge. The capture,
the crossfade and the FIFO push take nine edges, so cell *r* is
transferred at ``T0 + 20 (LAG + r) + 10`` with ``det_ready`` high, within
the 12 cycles that the detection block allows. The FIFO has four
entries, which covers a stall of up to four frames without a drop. Each
entry carries its cell number (``det_cell``) and a first-cell flag
(``det_first``), so after a longer stall the detection block still
knows the range of every sample it receives.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 8.0 ns, core
     - 50 ns, every flop
   * - ``ring_clk``
     - ``ring_clk``
     - 50 ns, asynchronous to ``clk``
     - not used; the ring domain runs on ``clk`` through a clock mux

Clock gates are the kit's ``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper, with the test enable on ``scan_en``. Root gates sit near the
clock entry, one per band (mixer, decimator and equalizer), one per lane
and one for the read side. Synthesis adds fine gates for every register
with an enable, such as the delay-line slices, which shift once a frame.

The only data crossing is the ring node's command and response
handshake: a request toggle and an acknowledge toggle, each through
``sync_2ff``, with the command and response words held stable while the
handshake is open. Both resets assert at once and release through two
flops in their own domain. Each reset is also synchronized into the
other domain. The ring node takes the core's reset state as data only
from its own two-flop synchronizer of ``rst_n`` on ``ring_clk``, so its
state, the frame status, ``ring_frame_out`` and the request toggle all
follow one copy of it, which turns at the second ring edge after ``rst_n``
falls. The asynchronous form of either reset clears the request and
acknowledge toggles at once. The command word (op, address and data in
``u_ring``) and the response word (status and read data in ``u_regs``)
are cleared only while both resets are asserted, so a word that the other
domain can sample never changes under a one-domain reset. A ring reset
alone therefore cannot make the core run a stale or partly cleared
command word, and a core reset alone cannot close a handshake falsely or
pass a request on to the next node. The minimum reset length is three
``ring_clk`` periods, 150 ns, so that the slower domain sees every reset
through its synchronizer.

The SDC bounds the crossings with
``set_max_delay -ignore_clock_latency`` of one core period and
``set_false_path -hold``, and never with clock groups.

Floorplan
---------

The core is a rectangle 1.4 times as wide as it is tall, sized for a
starting utilization of 62% (standard cells after scan insertion plus
macros, over the core). Data flows from west to east.

The outline was derived once, from the netlist of the frozen RTL, and is
fixed from then on. The floorplan stage of the sign-off run on commit
06d9dde, on the frozen netlist, counts 2,102,097 um2 of standard cells after scan insertion (each of the 15,835
flops at the area of its scan twin) and 918,708 um2 of macros. At 62% the
core needs 3,020,805 / 0.62 = 4,872,266 um2. At 1.4:1 it is
sqrt(4,872,266 / 1.4) = 1865.5 um tall, which we round to 494 rows of
3.78 um, or 1867.32 um. The width is then 4,872,266 / 1867.32 = 2609.2 um,
rounded to 5,436 sites of 0.48 um, or 2609.28 um. That gives an aspect of
1.397 and a starting utilization of 62.00%. A margin of eight rows
(30.24 um) on every side of the core holds the pins and the ends of the
power straps.

.. list-table::
   :header-rows: 1

   * - outline
     - lower left (um)
     - upper right (um)
     - size
   * - die
     - 0, 0
     - 2669.76, 1927.80
     - 2669.76 x 1927.80 um, 5,146,763 um2
   * - core
     - 30.24, 30.24
     - 2639.52, 1897.56
     - 2609.28 x 1867.32 um

The derivative ``jerez_chn_l6`` takes its outline by the same rule from
its own first netlist. Its floorplan stage on commit 1316d66 counts
1,817,401 um2 of standard cells after scan insertion (13,731 flops) and
819,731 um2 of macros. At 62% the core needs 2,637,132 / 0.62 =
4,253,439 um2. At 1.4:1 it is sqrt(4,253,439 / 1.4) = 1743.0 um tall,
rounded to 461 rows, or 1742.58 um. The width is then
4,253,439 / 1742.58 = 2440.9 um, rounded to 5,085 sites, or 2440.80 um.
That gives an aspect of 1.401 and a starting utilization of 62.00%, with
the same margin of eight rows.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - die area
   * - ``jerez_chn``
     - 0, 0 to 2669.76, 1927.80
     - 30.24, 30.24 to 2639.52, 1897.56
     - 5,146,763 um2
   * - ``jerez_chn_l6``
     - 0, 0 to 2501.28, 1803.06
     - 30.24, 30.24 to 2471.04, 1772.82
     - 4,509,958 um2

The die area of ``jerez_chn`` meets its goal of at most 5,150,000 um2.
Each level's file holds its outline as these fixed numbers. The floorplan
script places exactly this outline, and the floorplan check holds the
placed design to it. A later netlist change, such as a few registers
fewer, moves the starting utilization a little but never the outline. The
floorplan stage prints the utilization that it gets with the netlist
at hand: 2,100,513 um2 of cells and 61.97% on the RTL after its one change
(final run, commit eb33bcc).

The derivative's floorplan is the same script on its own netlist: three
replica macros on the north row (lanes 0, 2 and 4) and three on the south
row (lanes 1, 3 and 5), packed against the same east column, and the
regions sized from each group's area. Its west region ends at x = 660.2
um, where ``jerez_chn``'s ends at 680.2 um.

The units are grouped into three regions, from west to east.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west
     - ADC and trigger capture at the pins, the three mixers and
       decimators
   * - middle
     - replica macros of the even lanes along the north edge (R0, pins
       facing south) and of the odd lanes along the south edge (MX, pins
       facing north), each lane's logic between its macro and the centre
       line, band sums and scaling on the centre line
   * - east
     - the three alignment macros unrotated against the east edge in a
       column at least 705 um wide, the table macro in the north-east
       corner (R0), equalizers, blender and the output registers next to
       the ``det_`` pins

The kit's SRAMs have every signal pin on the south edge in R0, so a
macro against the north edge is placed R0 and one against the south edge
MX, and every pin edge faces the core. Macros keep a halo of at least
20 um and a channel of at least 80 um on each pin edge. A lane 100 um
wide along the west side of the alignment stack stays free of cells
(a soft blockage), because the stack blocks every vertical signal layer
and the wires between its pin channels and the logic south of it pass
there (run record *Congestion at global route*).

Power grid
----------

Metal1 rails, Metal5 stripes over the macros (whose supply pins run on
Metal4), TopMetal1 vertical and TopMetal2 horizontal straps, with the
block's supply pins on TopMetal2. Signal routing stays on Metal1 to
Metal5. TopMetal2 lines wider than 5 um keep 5 um apart where they run
side by side for over 50 um (the kit's TM2.bR). Static IR drop must stay
at or below 2.5% on each rail.

Spare cells
-----------

Each level carries clusters of spare cells on a regular grid over the
core, so that a fix or a revision step after tape-out can be made in
metal alone. A cluster is 16 cells in four abutting rows, 19.20 um wide
and 15.12 um tall, narrow enough for the 20 um mouths between the
replica macros. Every input of a cluster is tied to its own tie-low cell
and every output is left open, except the flops' scan enables (below).

.. list-table::
   :header-rows: 1

   * - kind (name)
     - cell
     - count
     - area (um2)
   * - inverter (``inv``)
     - ``sg13g2_inv_2``
     - 2
     - 14.52
   * - buffer (``buf``)
     - ``sg13g2_buf_2``
     - 1
     - 9.07
   * - NAND2 (``nand``)
     - ``sg13g2_nand2_2``
     - 2
     - 21.77
   * - NOR2 (``nor``)
     - ``sg13g2_nor2_2``
     - 2
     - 21.77
   * - AND2 (``and``)
     - ``sg13g2_and2_2``
     - 1
     - 10.89
   * - OR2 (``or``)
     - ``sg13g2_or2_2``
     - 1
     - 10.89
   * - XOR2 (``xor``)
     - ``sg13g2_xor2_1``
     - 1
     - 14.52
   * - MUX2 (``mux``)
     - ``sg13g2_mux2_2``
     - 1
     - 19.96
   * - AOI21 (``aoi``)
     - ``sg13g2_a21oi_2``
     - 1
     - 14.52
   * - OAI21 (``oai``)
     - ``sg13g2_o21ai_1``
     - 1
     - 9.07
   * - scan flop with asynchronous reset (``flop``)
     - ``sg13g2_sdfrbpq_2``
     - 2
     - 130.64
   * - tie-low (``tie``)
     - ``sg13g2_tielo``
     - 1
     - 7.26
   * - cluster
     -
     - 16
     - 284.86

The kit set-up bars the weakest drive of most of these gates, so we take
drive 2, and a spare taken into use is then a cell that the flow itself
may use. The flop is the same cell as every functional flop, so a spare
can clone a control register cell for cell. A change of about 20 gates
and 4 flops takes the two nearest clusters.

Cells are named ``spare_<column>_<row>_<kind><n>`` after their grid
point (``spare_7_4_nand1``), and the cluster's tie net
``spare_<column>_<row>_tie``. The stage ``flow/spares.tcl`` runs inside
placement right after the second global placement, so after scan
stitching and the tie repair and before port buffering, repair and
legalization. It computes each cell's site directly, in the row's own
orientation, and writes the result to ``build/LEVEL/3_spares.tsv``
(name, cell, x, y, orientation).

Grid and reach
~~~~~~~~~~~~~~

The grid points run evenly from the centre of a cluster at one core
edge to that of a cluster at the other, at most the level's pitch
(``SPARE_PITCH`` in ``levels/LEVEL.mk``) apart along x and along y. A
point is kept where its column and row add up to an even number, and the
four corners are kept too. On this checkerboard every point reaches a
diamond (along x plus y) that meets its neighbours' edge to edge, so no
place inside the core is farther from a point than the mean of the two
spacings, and no place on the core's edge farther than the shorter one.
A square grid with the same reach would need twice the clusters.

A point that falls on a macro, its halo or outside the rows moves to the
nearest place where the whole cluster fits on free sites. Pin channels
and mouths under soft blockages count as free, because logic at the
macro pins needs spares as well.

.. list-table::
   :header-rows: 1

   * - level
     - pitch (um)
     - points, spacing (um)
     - clusters
     - cells, area
     - share of the final cell area
     - farthest row position
   * - ``jerez_chn``
     - 144 x 130
     - 19 x 16, 143.9 x 123.5
     - 154
     - 2,464, 43,869 um2
     - 1.85%
     - 145.1 um
   * - ``jerez_chn_l6``
     - 144 x 135
     - 18 x 14, 142.4 x 132.9
     - 128
     - 2,048, 36,462 um2
     - 1.78%
     - 144.4 um

The shares are of the standard-cell area after the ECO stage (2,374,872
and 2,054,039 um2, spares included, sign-off's cell area) and the reach is
the spare check's on that layout, both from the final run on commit
a59d392. At its own point in placement, before repair adds its buffers,
the stage prints 2.01% and 1.92% of the cells then placed. The
pitches differ because point counts are whole numbers. With 135 um along
y, ``jerez_chn`` gets 15 spacings of 132.3 um, and three row positions
beside the middle alignment macro are then 152.7 um from a spare, since
the grid point on that macro moves north into its channel. With 130 um,
the derivative would need 137 clusters, 2.07% of its cells.

The reach is judged at every row position, every 10 um along each row,
against the nearest spare of each kind. The rows between the core edge
and the halos of the two west replica macros of ``jerez_chn`` are 16.8 um
long, too short for a cluster or even a flop. The check measures their
150 positions and shows the farthest (162.1 um), but does not judge them.

The starting utilization of 62% counts the functional netlist after scan
insertion, and the outline stays as it is. With the spares it is 62.91%
on ``jerez_chn`` (62.01% without) and 63.00% on ``jerez_chn_l6``
(62.15% without). The floorplan check prints both.

.. list-table::

   * - .. image:: spares.png
          :width: 330
     - .. image:: spares_l6.png
          :width: 330

Each yellow square marks a placed cluster, ``jerez_chn`` on the left
and ``jerez_chn_l6`` on the right (``make spares-picture``).

Spare flops and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops have ``D``, ``SCD``, ``CLK`` and ``RESET_B`` on the tie-low,
so they sit in reset with no clock load. Their ``SCE`` is on ``scan_en``,
so that a flop taken into use shifts like every other. They stand outside
the 16 chains and the chain count, and a change that takes one into use
stitches it into the shortest chain. The stitched ``scan_en`` tree has 8
loads on most leaves (1,684 of about 2,000 on ``jerez_chn``), and its free
slots lie up to 1,070 um from some clusters, so the spare flops get leaf
buffers of their own. These are built like the stitched tree (groups of
at most 8 by place, ``sg13g2_buf_2``), and their root joins the nearest
net of the stitched tree that has a free slot: 308 flops behind 45
buffers on ``jerez_chn``, 256 behind 37 on the derivative. Later repair
may rebuffer this tree like any other net.

A flop taken into use joins a leaf of the same clock behind the same gate
as the flops it works with. The clock tree is therefore built with leaves
of at most 7 sinks (``-sink_clustering_size 7``), so every leaf keeps a free
slot under the fanout limit of 8. The clock tree stage fails when a net
that reaches a flop's or a macro's clock pin, or a clock gate's output,
drives more than 7 pins. The spare check repeats this on the signed-off
layout, where antenna diodes do not count.

The table compares the tree at 8 and at 7 sinks on the same placed
netlist of commit 2ffdc17, at the tree stage and the slow corner. The 8-sink
tree was built by a copy of the stage with that one number changed.

.. list-table::
   :header-rows: 1

   * - level, leaf size
     - skew (ns)
     - insertion (ns)
     - clock buffers
     - leaf nets
   * - ``jerez_chn``, 8
     - 0.310
     - 2.456
     - 3,964
     - 5,308
   * - ``jerez_chn``, 7
     - 0.344
     - 2.393
     - 3,989
     - 5,403
   * - ``jerez_chn_l6``, 8
     - 0.299
     - 2.410
     - 3,345
     - 4,555
   * - ``jerez_chn_l6``, 7
     - 0.347
     - 2.471
     - 3,416
     - 4,632

Both stay well inside 0.6 ns of skew and 3.0 ns of insertion delay.

Fixed for every later stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare is set FIRM when it is placed (the DEF writes FIXED), so the
detailed placements of the clock tree, route and ECO stages leave it
where it is. The spare gates, the tie cells and the tie nets are
dont_touch, so no repair resizes, buffers or removes them. In a first
trial without the flag on the net, timing repair split a tie net of 34
loads with a buffer. The flops are not dont_touch, because a dont_touch
flop stops the tree builder. A change that takes a spare into use must
clear the flag on the cell and on its tie net first: the database
refused to destroy a dont_touch cell. The clock tree stage
fails when any spare has changed cell, place, orientation or status.

Each tie-low drives the 34 inputs of its cluster. The timer counts no
fanout on a net that it holds constant, and sign-off's electrical check
passed these nets on both levels (below).

The gating share counts every flop, the spares included. Their clock
pin is tied, so they count as ungated: ``make idle-power`` on the layout
after the ECO stage of the final run on a59d392 gives 15,125 of 16,143
flops behind a clock gate on ``jerez_chn`` (93.7%, 308 spares) and
13,089 of 13,987 on ``jerez_chn_l6`` (93.6%, 256 spares), against at
least 92%.

The whole sign-off command passed on both levels with their spares in
the final run on a59d392. The tied clock pins of the spare flops did not
fail the constrained check, and their open outputs did not fail the
structure check.

Metal revision cells
~~~~~~~~~~~~~~~~~~~~

The 16 tie cells of ``u_regs.u_metal_revision`` (a tie-high and a
tie-low for each bit of ``ID[15:8]``) are dont_touch before the tie
repair, so ``repair_tie_fanout`` leaves them. After the second global
placement the cell that drives the read logic goes to the nearest free
site of its place, and its partner abuts it on the right, both FIRM.

Spare check
~~~~~~~~~~~

``make check-spares`` reads the layout and netlist after the ECO stage
(``6_eco.def``, ``6_eco.v``), which sign-off reads, and the stage's
table. It rebuilds the grid from the cluster in ``flow/spares.tcl`` and
the level's pitch, so a cluster missing from the table and the layout
alike is still a hole.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - grid complete
     - every grid point holds cells of its cluster
   * - spares present, no other spares
     - every spare of the grid is in the layout and in the table, and no
       other cell is named ``spare_``
   * - unresized, in place, fixed
     - each spare has its planned cell, place and orientation, and is
       fixed
   * - in the netlist
     - each spare is in ``6_eco.v`` as the same cell
   * - inputs tied
     - every input is on its cluster's tie net, driven by its own tie-low
   * - scan enables
     - every spare flop's ``SCE`` is reached from ``scan_en`` through
       buffers and inverter pairs
   * - outputs unloaded
     - no spare output drives a pin, and no tie net reaches another cluster
   * - reach
     - every row position within 150 um, along x plus y, of a spare of
       each kind
   * - revision cells and pairs
     - 16 tie cells, a tie-high and a tie-low for each of 8 bits, side by
       side and fixed, one driving cells of ``u_regs`` only and the other
       nothing
   * - free slot on clock leaves
     - fewer than 8 pins on every net that reaches a flop's or a macro's
       clock pin or leaves a clock gate

``make check-spares-bad`` must see the check fail on three copies, each
on its own item: one spare NAND2 removed (*spares present*), one spare
flop moved by a site (*spares in place*), and a whole cluster gone from
the layout and the table (*grid complete*). The copies are made by
``tests/cases/remove_spare.py``, ``move_spare.py`` and
``drop_cluster.py``.

Revision 0x02
-------------

Revision 0x02 is the first change made with the spare cells and the
metal revision. It is made in metal alone on the signed-off release 1.2
layout of each level and is released as 1.3. Its reason is given in the
*Jerez-CHN architecture*, section *Revision 0x02, the first metal-only
change, after release 1.2*. It fixes two faults of the status counters,
which the base RTL has on both levels:

* In standby (``adc_valid`` low and every band disabled) ``GAP_COUNT``
  counts every cycle. It saturates about 0.52 ms into standby (65,536
  cycles of 8 ns), so every wake-up reads 65535. Until then its 16 flops
  toggle in standby, since synthesis put them on the free-running clock
  with the increment as their data select (no fine clock gate).
* A counter at 65535 cannot be told from one that has lost counts.

Function
~~~~~~~~

The document *Jerez-CHN interface* gives the revisions side by side. The
change does three things:

a. ``GAP_COUNT`` counts a cycle with ``adc_valid`` low only when at least
   one band has its programmed enable (before the cycle's edge) and its
   working enable (after that edge's load) set. At revision 0x02 these
   are the three enables ``band_run[2:0]`` of the root clock gates
   ``u_band_gate0..2``, so the change takes its term from them.
b. Bit 16 of ``GAP_COUNT``, ``LATE_COUNT``, ``DROP_COUNT`` and
   ``REFUSE_COUNT`` is a sticky lost-count flag. It sets at an edge where
   the counter's increment would take it past 65535, holds, and clears
   with its counter on a write to the counter's own address and on core
   reset. The clear wins over a set in the same cycle. A write to any
   other address leaves the flag alone, and bits 31:17 still read 0.
c. ``ID`` reads 0x4A430200 + ``LANES``. Bits 15:8 go from 0x01 to 0x02
   by rewiring the tie pairs of bits 0 and 1 of ``u_regs.u_metal_revision``.

The rule in (a) is the one definition of a gap, and the model, the RTL
and the bench use it as it stands here. The count therefore stops after
the cycle of the write that clears the last programmed enable, whatever
the working enables do. Take band 0 alone enabled, ``adc_valid`` low, and
a write that clears band 0 in frame cycle 3. The count stops from cycle 4
on, 16 cycles before the frame close that clears the working enable. From
revision 0x03 on, the root gates stay open until that frame close
(section *Bursts and the working copy*), and the gap term stays as in (a).

Logic from the spares
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - function
     - logic
   * - lost-count term, one per counter
     - the carry out of the counter's 17-bit sum, which is the net that
       selects saturation
   * - flag hold and clear, one per counter
     - ``D = NOR(clear, NOR(flag, carry))``, two NOR2 gates when the
       counter's clear is one net
   * - bit 16 of the read value
     - one term for addresses 0x04 to 0x07, ORed in where the read value
       enters the read data register, ahead of its load select or hold
   * - gap increment
     - the OR of the three root-gate enables, ANDed into every use of the
       gap increment
   * - flags
     - four spare flops

The lost-count term must be the carry and not an all-ones detect of the
count. ``LATE_COUNT`` adds one for each selected band that gives a late
cell at a read edge, so up to 3 at once, and at 65534 plus 2 it saturates
and loses a count while its 16 bits were not all one. An all-ones detect
would also cost about 15 gates a counter. The carry is searched for in
the 1.2 netlist first. Synthesis kept it as one net on no counter of
either level, but on each it is the AND of two nets of the counter's
cone, which the flag's AOI21 takes directly (see the *Revision 0x02
change list*).

The flag's ``D`` input is low while the clear is high and otherwise holds
the flag or sets it on a carry. No counter has a fine clock gate on
either level, so the flag needs no enable of its own and holds through
its ``D`` input.

Bit 16 enters ahead of the read data register's load select or hold
because the response word is held while its handshake is open. A term
ORed in at the register's output would let a flag that sets during the
handshake change a word that was already sampled.

Every use of the gap increment is gated, so every pin of the counter's
cone that read the increment reads the gated one. Where a counter has a
fine clock gate, its enable is one of those uses, but the four counters
have none.

In all, the change takes 21 gates and four flops on ``jerez_chn`` and 22
gates (two of them scan delay buffers) and four flops on
``jerez_chn_l6``.

Flags on the clock tree and the scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each flag is a spare flop on a leaf of its own counter's clock that has
a free slot, because the rtl check compares each register's clock and
enable with the RTL. It takes the core reset like its counter.
Each flag is stitched into one of the shortest scan chains, so the 16
chains stay balanced within one.

A flag under one clock gate usually links to flops under another, and
the spares hold no delay cells. Each chain link is therefore chosen from
the base's shift-mode hold slack at the fast corner, and a spare buffer
is put into a link as delay where that slack calls for it.

Why metal
~~~~~~~~~

The base layers of both levels are released, and a change of about 30
gates and four flops is the size that the spare plan was made for. The
change is therefore made in metal, and only metal and via layers at or
below Metal5 may differ from release 1.2.

Saturation edges in the tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench presets no counter. It also runs on the synthesized and final
netlists, so it must not reach into the hierarchy. It reaches one
saturation edge in its run time, and a unit test covers the others.

.. list-table::
   :header-rows: 1

   * - counter
     - saturation edges
     - covered by
   * - ``GAP_COUNT``
     - 65535 + 1
     - the bench run ``counters``, after 65,536 gap cycles with one band
       enabled (about 0.52 ms)
   * - ``LATE_COUNT``
     - 65535 + 1, 65535 + 2, 65534 + 2, 65533 + 3 and 65535 + 3 set the
       flag, 65533 + 2 and 65532 + 3 do not
     - the unit test ``tests/unit/status_counters``
   * - ``DROP_COUNT``
     - 65535 + 1
     - the unit test
   * - ``REFUSE_COUNT``
     - 65535 + 1
     - the unit test

The unit test drives ``cfg_regs`` alone at its ports. ``GAP_COUNT``,
``LATE_COUNT`` and ``DROP_COUNT`` reach their saturation edges within
65,536 cycles, and ``REFUSE_COUNT`` within about 524,000, since each
refused access is a whole command of about 8 cycles. It comes with the change's patch and
runs on the patched copy (``make CHANGE=rev02 rev02-unit``). In the bench
each refused access is a whole ring command, so 65,536 of them would take
tens of millions of core cycles.

Revision 0x03
-------------

Revision 0x03 is a new layout of both levels from the RTL in ``rtl/``,
released as 2.0. That RTL holds revision 0x02's change, and
``METAL_REVISION`` is 0x03, so ``ID`` reads 0x4A430300 + ``LANES``. It
also changes the design in three places:

* the band root clock gates, the frame phases in ``sweep_ctrl.sv``, the
  table arbiter and the correlator's sample input (section *Bursts and
  the working copy*)
* the ring node's view of a core reset and the clearing of the command
  and response words (section *Clocks, resets and modes*)
* three assertions. The history-based checks of ``align_buffer.sv``
  ignore the ticks before the second tick of their clock after a reset,
  because its gated read clock stops across a reset and ``disable iff``
  does not clear ``$past``. Its queue check no longer compares cell
  numbers once the sweep's written count has saturated at 65535, since
  cells past 65535 cannot be read. The frame spacing check of
  ``corr_array.sv`` sees only the qualified decimator valid.

Parts of revisions 0x01 and 0x02 do not meet the interface in these
cases:

* A disable without commit stops the band's clocks at the write while its
  sweep runs on to the frame close. The stopped clock holds the
  equalizer's table request and the decimator's valid, so the table
  arbiter serves neither the ring nor the later bands, a table access over
  the ring is never answered and the ring stops, and the later bands lose
  cells.
* A band whose sweep a load has ended, or that has had no trigger since
  the core reset, counts no frames, so a disable never clears its working
  enable. Its lanes stay refused and a later trigger of it is accepted.
* A core reset alone near a request's toggle edge, or a ring reset alone
  near its execution edge, can pass the request on to the next node, leave
  it unanswered, or apply a write with a partly cleared address or data.

Tape-out database
-----------------

Release 1.4 is the tape-out database of both levels at revision 0x02: the
1.3 layout of each level with fill inside its outline, timed with the fill
and signed off with the kit's density rules. The netlist, the placement and
every signal and supply wire of 1.3 stay as they are, and the fill starts
only from a layout that equals the 1.3 hashes. The fill script and its
settings are in the flow document, section *Fill*, and the chip's side in
the integration notes, section *Fill and density*.

Before fill, every layer that the density rules judge broke its global
minimum on both levels (Activ at 34.3% and 34.5%, Metal1 at 29.3% and
29.5%, Metal2 to Metal5 at 7% to 17%, the top metals at 8% and 22%), and
Metal2 to Metal5 broke the window minimum of 25% in most windows, so every
one of them is filled. The kit's extra rules found nothing on either 1.3
layout, so no repair came before the fill. With the fill, Metal2 and
Metal3 still miss their global minimum of 35% and Metal2 its window
minimum in four or five windows, because the frozen wires leave too few
gaps for fill of the kit's smallest width there. Those three rules are
open in ``signoff/pending``.

The fill keeps a wider space from the nets whose timing it could take: the
clock tree's nets, whose slew it raised above 105% of the layout before
fill in a first trial, and the nets of paths within twice the largest loss
that fill caused in a trial, 1.0 ns of setup slack at the slow corner and
0.13 ns of hold slack at the fast one.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at slow, 5% OCV, 250 ps uncertainty
   * - two-port read to its capture flop
     - 8.0 - 0.25 - 6.96 - 0.29 = 0.5 ns in one cycle, so a multicycle of 2
   * - single-port read to its capture flop
     - 8.0 - 0.25 - 5.57 - 0.29, about 1.9 ns
   * - 16x16 complex multiply
     - two pipeline stages: the four real products from registered
       operands, then their sum and difference with the accumulation
   * - 40-bit accumulate-with-clear
     - one cycle, fed by the registered products
   * - lane broadcast
     - one register stage at the decimator and one per lane group
   * - alignment read address to ``det_valid``
     - at most 12 cycles with ``det_ready`` high, asserted in the RTL

Setup is closed with 0.8 ns of margin at placement, 0.5 ns after the
clock tree and 0.25 ns after global route.

Layer RC correlation
--------------------

The per-layer capacitance and resistance that placement, the clock tree
and global route use are fitted to OpenRCX extraction of each level with
the kit's rules, and each level has its own table
(``flow/layer_rc.tcl`` for ``jerez_chn``, ``flow/layer_rc_l6.tcl`` for
``jerez_chn_l6``, written by ``make layer-rc-fit``), so that refitting one
level moves nothing in the other. The limits below hold for both levels,
and the derivative's run
also records ``jerez_chn``'s table on its route (``make layer-rc-cross``). The figure that is judged is the estimate at
global route, after its repair, against the extraction of the same nets
once they are routed. It is the one estimate in which the per-layer
values act on known layers, and the last one before routing on which
timing is repaired. The placement estimate is recorded beside it and not
judged, because it puts every signal wire on one layer.

The error of a net is (estimated - extracted) / extracted, on wire
capacitance alone: coupling counts as ground, as in timing, and pin
capacitance stays out of both terms. Nets count when their routed wire
is over 50 um. Nets that the timer holds constant (ties, ``scan_en``,
``scan_mode``) get no estimate and stay out. Both percentiles are taken
of one distribution, the size (absolute value) of each net's error.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - median of the error's size
     - 5%
   * - 95th percentile of the error's size
     - 15%
   * - worst setup slack at global route against the routed, extracted one
     - within 0.2 ns

The route stage writes each net's two capacitances to
``5_route.rc_nets.tsv`` and the figures to its summary. The route check
in CI and ``make layer-rc`` in ``make signoff`` judge them, each figure
under a pending key of its own (``layer_rc_median``, ``layer_rc_p95``
and ``layer_rc_slack``, with the level's ending), so that a listed miss
covers that figure alone. The median of the signed error is the offset
that the layer values set, which the fit holds near zero. It is printed
beside the three and not judged, since a small offset says nothing of
the spread about it.

RTL freeze
----------

The RTL is frozen at commit 43e5c97, the commit that set ``LANES`` to 8.
The first whole sign-off run, the coverage of the bench runs and the
mutant runs called for no further RTL change. Any later change to
``rtl/`` needs a reason from a sign-off report, a review finding or a
failing test, stated in its commit message.

Four changes have followed the freeze. The first removed two duplicate
registers, the second added the derivative, the third gave ``ID`` its
metal revision field, and the fourth is revision 0x03 (section *Revision
0x03*). In the final sign-off run the rtl
check, which compares the final netlist with the RTL register by register,
left 4,964 of its 20,463 compare points to random cycles. Synthesis had
joined four registers with others that hold the same value from reset on,
and the comparison cannot follow such a join, so the correlator, the
alignment buffers and the sweep control had been taken out of the proof.
Each duplicate is now gone from the RTL and its readers take the register
that it equalled:

.. list-table::
   :header-rows: 1

   * - register removed
     - register read instead
     - why the two are equal
   * - ``u_sweep.started[2:0]``
     - ``u_sweep.read_select[2:0]``
     - both load the bands started since the burst start, at every edge
       and from the same reset
   * - ``u_corr.pending[0]``
     - ``u_corr.g_band[0].tail[3]``
     - band 0 has the first claim on the adder tree, so it is served in the
       cycle after its lanes are ready and its flag never waits longer

The function at the ports is the same, and the bench, the unit tests and
the vectors pass unchanged.

The second change, at b871be5, is the derivative ``jerez_chn_l6``. Its
reason is the derivative itself: the block with the memory set of the
requirements and the planned lane map. The header of
``rtl/jerez_chn.sv`` reads the define ``JEREZ_CHN_L6``, which names the
module ``jerez_chn_l6`` and sets ``LANES`` to 6. Without the define the
file reads as before, and ``jerez_chn`` rebuilt from it gives release
1.0's synthesized netlist, layout after the ECO stage and GDS unchanged
(``make release-compare`` against ``runs/jerez_chn-1.0.sha256``). No
other file under ``rtl/`` changed.

The third change makes bits 15:8 of ``ID`` the metal revision, on both
levels. Its reason is the *Jerez-CHN architecture*, section *Metal-only
change readiness, after release 1.1*. In release 1.1 synthesis folded the
constant of ``ID`` into the read logic, so not one bit of it could change
without new base layers, and release 1.2 is to be the base for metal-only
changes. The bits now come from the wrapper ``metal_revision`` (instance
``u_regs.u_metal_revision``). Every bit has its own pair of kit tie cells,
``sg13g2_tiehi`` and ``sg13g2_tielo``, and the parameter ``VALUE``
(``METAL_REVISION`` in ``cfg_regs``) only picks which cell of the pair
drives the bit. Both cells stay in the netlist and in the layout, so a
revision step moves one connection a bit and adds no cell. The wrapper
joins the clock gate, synchronizer and clock mux wrappers as the RTL's
only kit cells.

The value is 0x01 at this base, so ``ID`` still reads 0x4A430100 +
``LANES`` and the vectors are unchanged. Synthesis keeps the 16 cells with
dont_touch. In the flat netlist they are
``u_regs.u_metal_revision.g_bit[N].u_tie_high`` and
``u_regs.u_metal_revision.g_bit[N].u_tie_low`` for N from 0 to 7, and
``make revision-check`` holds a netlist to them. With 0x01 the tie-high
cell of bit 0 and the tie-low cells of bits 1 to 7 are loaded, each by one
gate of the read multiplexer, and the other eight are unloaded. The
synthesized netlist of each level was proved equal to the RTL
(``make equiv``), and the bench and the unit tests pass unchanged but for
the revision check.

Revision 0x02 was made in metal alone on the release 1.2 layouts, from
the patch and scripts in ``eco/rev02/`` (section *Revision 0x02*), while
``rtl/`` stayed at revision 0x01. Revision 0x03 takes that change into
``rtl/``, so the RTL of revision 0x01, from which the 1.2 base was built,
is ``rtl/`` at commit 7cd7751.
