Jerez-CHN interface
===================

This document gives everything that can be seen at the ports and
registers of ``jerez_chn``. It is written so that the block can be
verified from it alone, and the reference model in ``model/`` follows it
bit for bit except where the model's notes say otherwise. Where two
requests can meet on one address or resource, the outcome is given in the
section on conflicts.

Conventions
-----------

Edge *n* means the *n*-th rising edge of ``clk``. An input is sampled at
an edge, and a registered output changes just after an edge. A trigger
"at edge *t*" means that ``trig_valid`` was high when edge *t* sampled
it. All arithmetic is two's complement. ``x >>> k`` is an arithmetic
right shift, which rounds toward minus infinity. ``sat16(x)`` clamps
*x* to the range -32768 to 32767. Products are exact until they are
shifted.

``LANES`` is the only parameter, the number of correlator lanes (3 to 8).
It is 8 in ``jerez_chn`` and 6 in ``jerez_chn_l6``, and everything below
holds for both with their own value. The two differ in nothing else at
the ports.

The block has three revisions, 0x01 (release 1.2), 0x02 (release 1.3)
and 0x03 (release 2.0, a new layout of both levels). They differ in
``ID`` and the status counters, as given in section *Revisions*, and
everything else holds for all three, except that parts of revisions
0x01 and 0x02 do not meet this document in some cases of a band disable
and of a reset of one domain alone. The *Jerez-CHN specification*,
section *Revision 0x03*, lists them.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 125 MHz in ``func``, 20 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``adc_i``, ``adc_q``
     - in
     - 14 each
     - ``clk``
     - complex sample, signed
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - sample valid; a cycle with it low enters a zero sample
   * - ``trig_valid``
     - in
     - 1
     - ``clk``
     - transmit trigger
   * - ``trig_sub``
     - in
     - 2
     - ``clk``
     - subpulse of the trigger: 0 short, 1 medium, 2 long, 3 ignored
   * - ``det_valid``
     - out
     - 1
     - ``clk``
     - output sample valid
   * - ``det_ready``
     - in
     - 1
     - ``clk``
     - detection block accepts the sample
   * - ``det_blend_i``, ``det_blend_q``
     - out
     - 16 each
     - ``clk``
     - blended range sample
   * - ``det_band0_i`` .. ``det_band2_q``
     - out
     - 16 each
     - ``clk``
     - equalized band samples of the same range cell
   * - ``det_cell``
     - out
     - 16
     - ``clk``
     - range cell number *r* of the sample within its read sweep
   * - ``det_first``
     - out
     - 1
     - ``clk``
     - high with cell 0 of a read sweep
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, low active
   * - ``ring_in``, ``ring_frame_in``
     - in
     - 1 each
     - ``ring_clk``
     - ring data and frame marker from the previous node
   * - ``ring_out``, ``ring_frame_out``
     - out
     - 1 each
     - ``ring_clk``
     - ring data and frame marker to the next node
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - ``clk``
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs, low until the chains are stitched

All ``det_`` outputs except ``det_valid`` hold the head of the output
FIFO and are meaningful only while ``det_valid`` is high.

Band datapath
-------------

Each band *b* (0 short, 1 medium, 2 long) runs from its own trigger.
Let *t_b* be the edge of the band's latest accepted trigger. The band's
sample *n* (n = 0, 1, ...) is the ADC sample taken at edge *t_b + n*,
so the sample in the trigger's own cycle is sample 0. A sample taken
with ``adc_valid`` low is 0 + 0j.

Frame *k* of the band is its samples 20k to 20k + 19, and it closes at
edge *t_b* + 20k + 19. The band's frames restart at every accepted
trigger of the band, and the band's mixer phase, CIC state and
compensation filter state start from zero at the trigger. Nothing that
the band computed from samples before the trigger reaches the
alignment buffer after it.

Mixer
~~~~~

The NCO phase of sample *n* is ``P(n) = n * F_b mod 2**32``, where
``F_b`` is the band's NCO frequency word. The sine table has 256
entries ``S[i] = round(32767 * sin(pi/2 * (i + 0.5) / 256))``, all
positive. With ``q = P[31:30]`` and ``i = P[29:22]``:

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - ``S[i]``
     - ``S[255-i]``
   * - 1
     - ``S[255-i]``
     - ``-S[i]``
   * - 2
     - ``-S[i]``
     - ``-S[255-i]``
   * - 3
     - ``-S[255-i]``
     - ``S[i]``

The mixer output of sample *n* with input ``x = xi + j xq`` is

* ``ui = (xi * cos + xq * sin) >>> 14``
* ``uq = (xq * cos - xi * sin) >>> 14``

Both fit in 16 bits without saturation.

Decimator
~~~~~~~~~

Five integrators run at the sample rate and five combs at the frame
rate, each 38 bits wide and wrapping, with zero state at the trigger:

* ``I1(n) = I1(n-1) + u(n)`` and ``Ik(n) = Ik(n-1) + I(k-1)(n)`` for k = 2..5
* ``v(k) = I5(20k + 19)``
* ``C1(k) = v(k) - v(k-1)`` and ``Ck(k) = C(k-1)(k) - C(k-1)(k-1)``, with
  zero before k = 0
* ``d(k) = C5(k) >>> 22``, which fits in 16 bits

I and Q are filtered alike. The compensation filter then gives the
band's decimated sample

* ``e(k) = -5 d(k) + 10 d(k-1) + 54 d(k-2) + 10 d(k-3) - 5 d(k-4)``, with
  ``d`` zero before k = 0
* ``s(k) = sat16(e(k) >>> 6)``

Correlator
~~~~~~~~~~

``LANE_MAP`` gives each lane *i* a band ``m(i)`` (0 to 2, or 3 for
unused). Lane *i* holds a slice ``E_i[0..19]`` of complex samples. At
every frame of band ``m(i)`` the slice shifts by one, ``E_i[j] <=
E_i[j-1]``, and ``E_i[0]`` takes the last element of lane *i - 1* when
``m(i) = m(i-1)``, and otherwise the band's new decimated sample
``s(k)``. A band's lanes are normally adjacent, so lane *p* of a band
(counted from its lowest lane) holds ``E[j] = s(k - 20p - j)``. The
band's delay line is ``L_b = 20 n_b`` samples long, where ``n_b`` is
the number of lanes it owns.

For frame *k* lane *i* forms

``A_i(k) = sum over t = 0..19 of E_i[t] * R_i[20 W_b + t]``

where ``R_i`` is the lane's replica memory, ``W_b`` the band's waveform
set and the product complex: ``(ai + j aq)(wi + j wq) = (ai wi - aq wq)
+ j (ai wq + aq wi)``. A replica word holds ``wi`` in bits 31:16 and
``wq`` in bits 15:0, signed. The address ``20 W_b + t`` is taken modulo
256, so the sets 12 to 15 read other sets' words.

The band's compressed sample is ``y_b(k) = sat16((sum of A_i(k) over
lanes with m(i) = b) >>> SH_b)``, for I and Q alike, with ``SH_b`` the
band's shift. A band that owns no lane gives zero.

The output of frame *k* is range cell ``c = k - (L_b - 1)`` of the band's
sweep. Frames with *c* < 0 are not written. For a replica word stored as
``R[20p + t] = conj(h[L_b - 1 - 20p - t])`` a target echo ``h`` that
starts in cell *c* peaks in cell *c*.

Equalizer
~~~~~~~~~

The table memory word for band *b* and segment *g* is at address
``64 b + g``, with ``g = min(c >> SEG_SHIFT, 63)``. The word holds the
gain ``G`` in bits 47:32 (unsigned, 4096 is 1.0), the noise floor ``F``
in bits 31:16 (unsigned) and the normalization ``N`` in bits 15:0
(unsigned, 16384 is 1.0). For I and Q alike:

* ``y = sat16((z * G) >>> 12)``
* ``u = y - F`` if ``y > F``, ``u = y + F`` if ``y < -F``, else 0
* ``o = sat16((u * N) >>> 14)``

The equalized sample ``o`` of cell *c* is written to the band's
alignment memory at edge ``t_b + 20 (c + L_b + 4)``, and the band's write
pointer ``wptr_b`` then advances by one. A band writes only within a
sweep. A write that falls due at or after the edge that ends the sweep
is not made.

In a band with no lane, cell 0 is never written. The write pointer skips
its word at the trigger, so cell *c* still lies at ``base_b + c``. Cell 0
is therefore late and counted, and every other cell is a valid zero.

Bursts and settings
-------------------

A burst starts at every trigger whose subpulse equals ``FIRST_SUB``.
``FIRST_SUB`` is read directly and never through the working copy. After
a core reset, triggers of other subpulses are ignored until the first
burst starts. Once a burst is open, a trigger of any other subpulse, and
a repeated one, restarts that band.

Every datapath setting has a programmed value, which the ring writes,
and a working value, which the datapath uses. At a burst start, if
``COMMIT`` is pending, all working values are loaded from the programmed
values as they stood before that edge, and ``COMMIT`` is cleared. A
write to any datapath setting clears a pending ``COMMIT``, so a group of
writes loads only when the commit after its last write finds a burst
start. A write applied at the trigger's own edge takes part in the next
load only.

At a load, every band's sweep in progress ends: results still in its
pipeline are discarded and it writes nothing more until its next
trigger.

A trigger for band *b* is accepted when a burst is open (or starts at
that edge) and the working enable of *b* is set after any load at that
edge. An accepted trigger restarts the band's frames, clears its state,
ends its previous sweep (its pipeline is discarded) and starts a new
sweep at base address ``base_b = wptr_b``, the band's running write
pointer. The band's NCO word, waveform set, shift and segment shift are
taken from the working copy at the trigger and hold for the sweep.

A band is disabled by clearing its bit in ``BAND_EN`` with no commit.
Its working enable then clears at the band's next frame close (edge
``t_b + 20k + 19``), and its sweep ends there. A band's frames go on
closing whether or not its sweep runs, so a disable takes effect at the
next frame close also after a load has ended the sweep. A band with no
accepted trigger since the core reset counts its frames from the core's
first active edge *E* (section *Resets*) as if triggered there, so its
frames close at ``E + 20k + 19``. A disable that executes at the band's
frame-close edge takes effect at the following frame close. A trigger at
the frame close at which a disable clears its band's working enable is
accepted, and the enable then clears at the band's next frame close. An
enable from 0 to 1 takes effect only through a load. A band's clocks run
while its working enable is set and at the edge at which it clears.

Read schedule
-------------

Let *T0* be the edge of the burst start and ``LAG`` the working read lag
loaded at or before *T0*. At edge ``T0 + 20 LAG`` the read sweep of the
burst starts. Until then the previous read sweep goes on with its own
bases and read-side settings (``READ_COUNT``, ``ZONE1``, ``ZONE2``,
``FADE_LOG``). At the start each band *b* is selected if it started a
sweep in this burst, and its base is taken from that sweep. A band whose
trigger falls on the read start's own edge counts as started in this
burst. A burst that starts before the previous burst's read sweep has
started, or at its start edge, replaces that read sweep, which is then
never read.

Cell *r* (r = 0 .. ``READ_COUNT`` - 1) is read at edge ``T0 + 20 (LAG + r)``.
For a selected band the cell is valid when cell *r* of that sweep was
written at an earlier edge and no later write of the band has reached
the same memory address (at most 511 writes since, counting a write at
the read edge). A valid cell gives the word at ``(base_b + r) mod 512``.
Any other cell gives zero. A cell that is not valid is counted in
``LATE_COUNT``, and a valid word of zero is not. A band that is not
selected gives zero and is not counted.

With the read lag in its accepted range, every cell of a selected band
is valid. The accepted range is ``D + 20 n + 5 <= LAG <= 500``, where *D* is
the largest spacing in cells (rounded up) from the burst start to a
band's trigger and *n* the largest lane count of an enabled band.

Blender
~~~~~~~

Let ``a0``, ``a1``, ``a2`` be the three band words of cell *r* and
``W = 2 ** FADE_LOG`` (``FADE_LOG`` 0 to 6). For each of I and Q:

.. list-table::
   :header-rows: 1

   * - cell
     - blended output
   * - r < Z1
     - ``a0``
   * - Z1 <= r < Z1 + W
     - ``(a0 (W - d) + a1 d) >>> FADE_LOG`` with ``d = r - Z1``
   * - Z1 + W <= r < Z2
     - ``a1``
   * - Z2 <= r < Z2 + W
     - ``(a1 (W - d) + a2 d) >>> FADE_LOG`` with ``d = r - Z2``
   * - otherwise
     - ``a2``

The rows are tried in order, so with ``Z2 < Z1 + W`` the first fade
wins. ``Z1`` and ``Z2`` are ``ZONE1`` and ``ZONE2``.

Output FIFO
~~~~~~~~~~~

The FIFO holds four entries of {blend, band0, band1, band2, cell,
first}. Cell *r* is pushed at edge ``T0 + 20 (LAG + r) + 9`` if the FIFO
held fewer than four entries before that edge, and is otherwise dropped
and counted in ``DROP_COUNT``. An entry is popped at an edge where
``det_valid`` and ``det_ready`` are both high. With ``det_ready`` high
and no backlog, cell *r* is therefore transferred at edge
``T0 + 20 (LAG + r) + 10``. After a core reset the ``det_`` outputs other
than ``det_valid`` are 0 whenever ``det_valid`` is low, until a cell has had
to wait in the FIFO behind another one. A cell pushed at the edge that pops
the entry ahead of it has not waited.

Configuration ring
------------------

A frame is 48 bits, sent most significant bit first, one bit at each
rising edge of ``ring_clk``, with ``ring_frame_in`` high for all 48
bits. ``ring_frame_in`` must be low for at least one cycle between
frames. A frame that ends before 48 bits is discarded, and bits past
the 48th are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:44
     - hop
     - nodes still to pass; the node that receives hop 0 executes
   * - 43:42
     - op
     - 0 no-op, 1 read, 2 write, 3 reserved
   * - 41:40
     - status
     - 0 request, 1 done, 2 refused, 3 error
   * - 39:32
     - address
     - register address
   * - 31:0
     - data
     - write data, or read data in a response

The node stores a whole frame and then sends one, starting at the
ring edge after the edge that sampled the 48th bit, with
``ring_frame_out`` high for 48 bits. A frame with status other than 0 is
sent on unchanged. A request with hop not 0 is sent on with hop less one.
A request with hop 0 is executed and answered with hop 0, the same op and
address, the status, and the read data (or the write data for other ops).

A frame that starts while the node is still executing or sending is
ignored, so a ring master keeps one frame in flight. A frame whose first
bit is sampled at the edge that samples the node's last sent bit is
ignored.

Execution uses a toggle handshake into the core. The request toggles at
its toggle edge, the ring edge after its 48th bit. The core executes the
request (applies a write, samples a read, or starts a memory access) at
the third rising edge of ``clk`` after that ring edge, if neither reset
has been asserted since the request toggled, and then acknowledges. The
response starts at the second rising edge of ``ring_clk`` after the
acknowledge toggles, or later.

The ring node sees the core in reset from the second rising edge of
``ring_clk`` after ``rst_n`` falls until the second rising edge of
``ring_clk`` after ``rst_n`` rises. A request is refused at once (status
2), without entering the core, when its toggle edge comes after the first
of these two edges and at or before the second. A request whose toggle
edge comes later is executed. Section *Resets* gives the requests that a
core reset cuts before the first of these edges.

Op 0 with hop 0 is answered with status 1. Op 3 and an unknown address
give status 3. A write to a read-only register gives status 3 and changes
nothing. The data field of a refused or failed read is free.

Revisions
---------

Bits 15:8 of ``ID`` give the revision.

.. list-table::
   :header-rows: 1

   * - item
     - revision 0x01
     - revision 0x02
     - revision 0x03
   * - ``ID`` value and reset value
     - 0x4A430100 + ``LANES``
     - 0x4A430200 + ``LANES``
     - 0x4A430300 + ``LANES``
   * - cycles that ``GAP_COUNT`` counts
     - every cycle with ``adc_valid`` low
     - a cycle with ``adc_valid`` low while some band has both its
       enables set, as given in section *Status counters*
     - as 0x02
   * - ``GAP_COUNT`` in standby
     - counts every cycle, up to 65535
     - holds its value
     - as 0x02
   * - bit 16 of 0x04 to 0x07
     - reads 0
     - the counter's lost-count flag
     - as 0x02
   * - bits 31:17 of 0x04 to 0x07
     - read 0
     - read 0
     - read 0
   * - a write to a counter's own address, and core reset
     - clear the counter
     - clear the counter and its flag
     - as 0x02
   * - a clear and an increment at the same edge
     - the clear wins
     - the clear wins, and the flag is not set
     - as 0x02

Registers
---------

Datapath settings have a programmed and a working value, and a read
returns the programmed value. Counters saturate at 65535 and clear on a
write of any value to their own address and on core reset. Unlisted bits
read 0. Where the revisions differ, a row gives each.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - 31:0
     - 0x4A430100 + LANES in 0x01, 0x4A430200 + LANES in 0x02,
       0x4A430300 + LANES in 0x03
     - read only, with 0x4A43 in bits 31:16, the metal revision in bits
       15:8 (0x01 in release 1.2, 0x02 in release 1.3, 0x03 in release
       2.0, a new layout of both levels) and ``LANES`` in
       bits 7:0
   * - 0x01
     - ``BAND_EN``
     - 2:0
     - 0
     - band enables (datapath setting)
   * - 0x02
     - ``FIRST_SUB``
     - 1:0
     - 0
     - subpulse that starts a burst (direct)
   * - 0x03
     - ``COMMIT``
     - 0
     - 0
     - write 1 to request a load (a write of 0 has no effect), reads 1
       while pending
   * - 0x04
     - ``GAP_COUNT``
     - 15:0 in 0x01, 16:0 from 0x02 on
     - 0
     - cycles with ``adc_valid`` low in 0x01. From 0x02 on, cycles with
       ``adc_valid`` low while some band has both its enables set
       (section *Status counters*), and the lost-count flag in bit 16
   * - 0x05
     - ``LATE_COUNT``
     - 15:0 in 0x01, 16:0 from 0x02 on
     - 0
     - late cells of selected bands, and from 0x02 on the lost-count flag
       in bit 16
   * - 0x06
     - ``DROP_COUNT``
     - 15:0 in 0x01, 16:0 from 0x02 on
     - 0
     - cells dropped at a full FIFO, and from 0x02 on the lost-count flag
       in bit 16
   * - 0x07
     - ``REFUSE_COUNT``
     - 15:0 in 0x01, 16:0 from 0x02 on
     - 0
     - refused replica accesses, and from 0x02 on the lost-count flag in
       bit 16
   * - 0x08 + b
     - ``NCO_FREQ_b``
     - 31:0
     - 0
     - NCO word of band b (datapath setting)
   * - 0x0C
     - ``LANE_MAP``
     - 2 LANES - 1:0
     - all 3
     - band of lane i in bits 2i+1:2i (datapath setting)
   * - 0x0D
     - ``WAVE_SET``
     - 11:0
     - 0
     - waveform set of band b in bits 4b+3:4b (datapath setting)
   * - 0x0E
     - ``SHIFT``
     - 14:0
     - 0
     - shift of band b in bits 5b+4:5b (datapath setting)
   * - 0x0F
     - ``SEG_SHIFT``
     - 3:0
     - 0
     - segment shift (datapath setting)
   * - 0x10
     - ``READ_LAG``
     - 8:0
     - 0
     - read lag in cells (datapath setting)
   * - 0x11
     - ``READ_COUNT``
     - 15:0
     - 0
     - cells in a read sweep (datapath setting)
   * - 0x12
     - ``ZONE1``
     - 15:0
     - 0
     - first fade start (datapath setting)
   * - 0x13
     - ``ZONE2``
     - 15:0
     - 0
     - second fade start (datapath setting)
   * - 0x14
     - ``FADE_LOG``
     - 2:0
     - 0
     - fade width W = 2 ** FADE_LOG, values 7 read as 6 (datapath setting)
   * - 0x20
     - ``MEM_ADDR``
     - 11:0
     - 0
     - memory in bits 11:8 (0 to LANES - 1 replica, 8 table), word in 7:0
   * - 0x21
     - ``MEM_DATA_LO``
     - 31:0
     - 0
     - word bits 31:0
   * - 0x22
     - ``MEM_DATA_HI``
     - 15:0
     - 0
     - table word bits 47:32
   * - 0x23
     - ``MEM_CMD``
     - 1:0
     - 0
     - write 1 to write the word, 2 to read it into ``MEM_DATA``

A ``MEM_CMD`` write is acknowledged on the ring only after the memory
access is done. A replica access is refused (status 2, counted in
``REFUSE_COUNT``) while the lane's band, by the working lane map, has its
working enable set. A replica access whose ``MEM_CMD`` write executes at
the edge of a load, or of the frame close at which a disable takes effect,
is decided with the working lane map and enables as they stood before
that edge. A table access waits for a free cycle of the table memory, at
most four core cycles. ``MEM_CMD`` with a memory number that is neither a
replica nor 8 gives status 3. Otherwise ``MEM_CMD`` values 0 and 3 start
no access and are answered with status 1, and a read of ``MEM_CMD``
returns the value last written. A replica write stores bits 31:0, a table
write bits 47:0. A replica read leaves ``MEM_DATA_HI`` unchanged.

Status counters
~~~~~~~~~~~~~~~

A counter moves by its increment at an edge and stops at 65535.
``GAP_COUNT`` moves at the edge after the cycle that it counts,
``LATE_COUNT`` three edges after the read edge of the cell, and
``DROP_COUNT`` at the cell's push edge. The edge at which
``REFUSE_COUNT`` moves is free. ``LATE_COUNT`` adds one for each selected
band that gives a late cell at the same read edge, so up to 3 at once. The
other three add 1. A read of a counter gives its value and, from revision
0x02 on, its flag as they stood before the execution edge.

From revision 0x02 on, a cycle with ``adc_valid`` low is counted in
``GAP_COUNT`` when some band has its programmed enable as it stood before
the cycle's edge and its working enable as it stands after that edge's
load. So the cycle of the load that enables a band is counted, and the
cycle of the write that clears the last programmed enable is the last one
counted. In standby, with every band disabled, the count holds. After a
disable the count stops at the write, because the programmed enable
clears there, and not at the frame close. For example, with band 0 alone
enabled and ``adc_valid`` low, a write that clears band 0 in frame cycle 3
stops the count from cycle 4 on, although band 0's working enable clears
only at the frame close 16 cycles later.

From revision 0x02 on, bit 16 of each counter's address is its lost-count
flag, which tells a counter that lost counts from one that reached 65535
exactly. At each edge the counter and its flag move as follows.

.. list-table::
   :header-rows: 1

   * - at the edge
     - counter after it
     - flag after it
   * - an increment that keeps the sum at or below 65535
     - the sum
     - unchanged
   * - an increment that would take the sum past 65535 (65535 + 1,
       65535 + 2, 65534 + 2)
     - 65535
     - set
   * - a write of any value to the counter's own address
     - 0
     - 0
   * - such a write and an increment together
     - 0
     - 0, the write wins
   * - a write to any other address
     - not affected
     - not affected
   * - core reset
     - 0
     - 0

``LATE_COUNT`` at 65534 that adds 2 therefore reads 0x0001FFFF after that
edge, and keeps reading it until a write to 0x05 or a core reset clears
both. Bits 31:17 of the
four counters read 0.

Resets
------

``rst_n`` resets the core domain: every register above, the datapath,
the FIFO and the burst state. ``ring_rst_n`` resets the ring node only.
Both assert at once and are released through two flops in their own
domain, so the core acts first at the third rising edge of ``clk`` after
``rst_n`` rises, its first active edge. While the core is in reset
``det_valid`` is low, and ADC samples and triggers are ignored. While the
ring node sees the core in reset (section *Configuration ring*), every
request with hop 0 is refused with status 2, whatever its op, and every
other frame is sent on as usual. While the ring is in reset ``ring_out``
and ``ring_frame_out`` are low, frames are ignored, and the core keeps its
settings and goes on working.

Each reset must stay low for at least three ``ring_clk`` periods
(150 ns). The ring node sees a core reset through its own two-flop
synchronizer of ``rst_n`` on ``ring_clk``. The asynchronous form of either
reset clears both halves of the handshake at once, and the command and
response words are cleared only while both resets are asserted. A command
is therefore executed once or refused, and no register changes without a
command. A reset that falls after a request's toggle edge and before its
response starts cuts its handshake, and so does a fall of ``rst_n``
before the toggle edge when that edge comes at or before the second
rising edge of ``ring_clk`` after the fall. A cut command is executed,
with its whole word, if the reset falls after its execution edge, and is
otherwise not executed. It is not answered.

Scan
----

With ``scan_mode`` high, the ring domain's flops run on ``clk``, the
reset synchronizers are bypassed and both domains take ``rst_n`` from
the port. With ``scan_en`` low the block then works as in functional use,
except that ring frames are sent at the ``clk`` rate and ``ring_clk`` and
``ring_rst_n`` are not used. With ``scan_en`` also high, all flops shift
through 16 chains from ``scan_in`` to ``scan_out``.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - replica access against its running lane
     - refused at once, status 2; the lane is not disturbed
   * - table access against equalizer reads
     - the equalizer reads first; the ring access takes the next free
       cycle, at most four cycles later
   * - alignment read and write on one cell in one cycle
     - the read is not issued and the cell is late
   * - request with hop 0 while the ring node sees the core in reset
     - refused at once by the ring node
   * - request whose handshake a reset cuts
     - executed at most once, with its whole word, and not answered
   * - register write at the trigger's own edge
     - not part of that edge's load; it waits for the next one
   * - trigger for a subpulse the burst has already seen
     - restarts that band; no new burst unless it is ``FIRST_SUB``
   * - a new burst while the previous read sweep runs
     - the previous sweep is read until the new read sweep starts
   * - a new burst at or before the edge at which the previous burst's
       read sweep starts
     - that read sweep is replaced and never read
   * - full output FIFO
     - the cell is dropped and counted; later cells keep their delay
   * - ring frame while the node is busy
     - ignored
   * - a write to a counter and its increment at the same edge
     - the write wins, so the counter (and from revision 0x02 on its
       flag) is 0 after the edge and the increment is lost
   * - a flag that sets while a read of its counter waits for its
       response (from revision 0x02 on)
     - the response gives the value and flag as they stood before the
       execution edge, and the later set shows at the next read
