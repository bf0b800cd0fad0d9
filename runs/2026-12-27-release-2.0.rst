Release 2.0: revision 0x03, a new layout of both levels
=======================================================

Release 2.0 builds both levels again from ``rtl/`` at revision 0x03. The
RTL takes in revision 0x02, which releases 1.3 to 1.5 carried as a
metal-only change, and repairs four faults that release 1.5 showed at its
ports or in its own assertions. The flow is that of release 1.5 (the base
to the ECO stage, then the fill by shape of Metal2 to Metal4), now drawn on
the base itself, and the layer RC median is judged on the size of each
net's error.

Faults and repairs
------------------

**A band disabled with no commit held its requests.** The band's root clock
gate followed the programmed and the working enable, so a ``BAND_EN`` write
stopped the band's clocks at once while its sweep ran on to the frame close
on the free-running clock. The equalizer kept its table request and the
decimator its valid flag. The table arbiter serves the equalizers first, in
band order, so a held request took the table port in every cycle: the
ring's table access was never acknowledged and the ring stopped (run
``halt``), and the higher bands got no equalizer results (run ``partial``,
where the queue check of ``u_align1`` fired). The correlator took the held
valid flag as a frame in every cycle and its spacing check fired (run
``spacing``). The root gate now stays open while the band's working enable
is set and at the edge that clears it, so the sweep's abort reaches the
pipeline. The arbiter serves an equalizer only in a cycle that ends with an
edge of its band clock, and the correlator takes a decimated sample only in
the cycle after one. ``GAP_COUNT`` keeps its rule on the programmed and
working enables.

**A disable that never took effect.** A band's frame phase counted only
within a sweep, so once a load had ended the sweep, or before the band's
first trigger, no frame close came and a cleared enable kept the band's
lanes refused in standby (runs ``standby`` and ``dormant``, a replica read
answered with status 2). The phase now counts at every edge, from the
band's latest trigger, and before the first one from the core's first
active edge.

**Assertions on legal input.** The alignment buffer runs on the read
clock, which stops across a reset, and ``disable iff`` does not clear the
history of ``$past``, so a reset during a read sweep made the first ticks
after the next load compare against reads from before the reset (run
``reload``). Its history checks now start at the third tick after a reset,
from a counter that synthesis removes. The queue check compared the
correlator's cell number, which wraps at 65,536, with a written count that
stops at 65,535 (run ``wrap``, 65,560 frames with one trigger). It no longer
compares once the count has stopped.

**One-domain resets at the ring handshake.** The ring node used the core's
reset state from its synchronizer as data, and that output asserts at any
time against ``ring_clk``, so the node's state, status and frame flag could
take different branches at one edge. A ring reset alone cleared the command
word while the core could still sample it. The node now decides on a
two-flop copy of ``rst_n`` in its own clock, and the asynchronous form only
clears the toggles. The command word in the node and the response word in
the core clear only while both resets are asserted. RTL simulation cannot
show these races, so ``make reset-crossings`` judges the netlist: the
cross-domain reset synchronizers may reach only reset pins, and no word flop
may be reset by one domain's reset alone. On the netlist of release 1.5's
RTL it reported 42 data pins reached (state, frame status, hop, frame flag,
request toggle and the command data) and all 76 word flops cleared by one
domain's reset. The sign-off command's crossing check found the new word
reset as 76 unlisted crossings, now listed as scheme ``other`` with its
reason.

New tests
---------

Each repair has bench runs that fail on release 1.5's RTL and pass after
it, at both levels. ``make bench-repairs-bad`` applies the repairs in
reverse (``tests/cases/repairs_reverted.patch``, from ``git diff`` of the
RTL) to a copy and requires each run to fail with the message that
``tests/cases/repairs_bad.tsv`` gives:

.. list-table::
   :header-rows: 1

   * - run
     - case
     - first failure without the repairs (``jerez_chn``)
   * - ``halt``
     - all bands running, ``BAND_EN`` written 0 at band 0's frame cycles
       3 to 6, a table access after each
     - ``ring response 392 092300000001 never arrived``
   * - ``partial``
     - band 0 alone disabled at its cycle 4, bands 1 and 2 bit exact, then
       every band loaded again
     - ``align_buffer.sv:315: Assertion failed in ... u_align1``
   * - ``spacing``
     - a write of 6 at band 0's cycle 16
     - ``corr_array.sv:280: Assertion failed in ... g_band[0]``
   * - ``standby``
     - band 2's sweep ended by a load, then disabled, then a replica read
       of lane 7
     - ``frame 343 0a2300000002 does not match response 343 092300000002``
   * - ``dormant``
     - a band loaded but never triggered, disabled, then a replica access
     - ``frame 8 0a2300000002 does not match response 8 092300000002``
   * - ``reload``
     - ``rst_n`` low for 150 ns during a read sweep, then a new load
     - ``align_buffer.sv:311: Assertion failed in ... u_align0``
   * - ``wrap``
     - band 0 alone, one trigger, 65,560 frames
     - ``align_buffer.sv:315: Assertion failed in ... u_align0``

On the derivative ``halt`` stops the ring in its third burst, so its first
failure is a cell of the fourth burst read as zero. The ring node's hang
shows only in frame cycle 4 (and 5 on the derivative), so the run takes
cycles 3, 6, 5 and 4 in turn. A ring command takes about 650 cycles, so no
run can place an access 40 cycles after a write as the fault's own case
did; each run sets ``MEM_ADDR`` first to keep the gap to one command.

The ``resets`` run changed with the ring node's view of a core reset: its
refused request now comes 20 cycles after the fall, and a second request
that toggles 4 cycles after a fall is cut and not answered. The model
follows both (``node_sees_core`` samples ``rst_n`` at the ring edge two
before the toggle edge). The model also counts a band's frames out of a
sweep, and before the first trigger from the core's first active edge, and
its own checks cover both cases; ``counters`` moved one ``BAND_EN`` write
off a frame close that the new count gives. The interface's outcomes that
the specification left open (the reading of a counter edge, a band with no
lane, a trigger at the read start, close bursts, the answers to MEM_CMD 0
and 3 and others) are now written down, and the model takes the design's
reading in the three places where it took another one.

The netlist of release 1.5's RTL gave this in ``make reset-crossings``:

.. code-block:: text

   FAIL crossing u_core_reset_ring: 2 flops, 4 reset pins reached, 42 other pins reached, 0 paths cut by constants
   PASS crossing u_ring_reset_core: 2 flops, 4 reset pins reached, 0 other pins reached, 0 paths cut by constants
   FAIL word resets, core reset alone: 34 of 76 word flops in reset, 0 undecided
   FAIL word resets, ring reset alone: 42 of 76 word flops in reset, 0 undecided

and the repaired one:

.. code-block:: text

   PASS crossing u_core_reset_ring: 2 flops, 4 reset pins reached, 0 other pins reached, 0 paths cut by constants
   PASS crossing u_ring_reset_core: 2 flops, 4 reset pins reached, 0 other pins reached, 0 paths cut by constants
   PASS word resets, core reset alone: 0 of 76 word flops in reset, 0 undecided
   PASS word resets, ring reset alone: 0 of 76 word flops in reset, 0 undecided

Its six bad cases (a command bit's data through the core-in-reset net, a
command and a response bit reset by the ring domain's reset, a renamed
word, an unknown cell and an open input) fail as they must on the
synthesized and on the final netlist.

The 28 hand-written mutants of revision 0x02's logic now run against the
tree (``make counter-mutants``, ``tests/cases/mutants/counters/``), four
of them re-based on today's names; all 28 are killed with their expected
messages at both levels, in about 250 s a level. The status counter unit
test had lost the response word's reset when ``cfg_regs`` gained its new
port, so every read gave 0; it is wired as the top wires it, and
``make unit`` now runs it and the core reset test at both levels. The
miters of ``eq_table`` and ``cfg_regs`` in the mutant proofs gained the
two new ports too, and ``tests/formal/mutate.py`` now refuses a miter that
leaves a port of its unit open.

Layout and fill
---------------

The layout is the flow of release 1.5 on the new netlist, four threads a
level, about four minutes from synthesis to the GDS after the ECO stage.
From the final run (the level's step logs and summaries):

.. code-block:: text

                               jerez_chn             jerez_chn_l6
   cells after synthesis       109,421 (104,785)     94,593 (90,495)
   utilization start, final    62.05%, 67.45%        62.11%, 67.74%
   setup at placement          +1.136 ns             +1.192 ns
   after the tree              +0.937 ns             +1.074 ns
   after global route          +0.814 ns             +1.034 ns
   routed, after the ECO stage +0.805, +0.804 ns     +1.073, +1.073 ns
   hold after the ECO stage    +0.100 ns             +0.100 ns
   router violations           0                     0
   layer RC size median, p95   8.5%, 25.0%           8.5%, 25.4%
   signed median, slack error  -1.7%, 0.009 ns       -0.5%, 0.039 ns
   skew, insertion (slow)      0.417, 2.623 ns       0.399, 2.499 ns
   idle against full load      4.6% (5.300 mW)       5.4% (5.228 mW)
   flops behind clock gates    93.5%                 93.3%
   scan chains                 990 to 991 flops      858 to 859 flops

The worst path of ``jerez_chn`` runs through band 1's equalizer multiplier
(``u_eq1.step`` to ``u_eq1.product``), logic that the repairs did not
touch; release 1.2's layout had +1.211 ns. The repairs add three flops for
the qualified decimator valid flags and two for the ring node's copy of
``rst_n``, and synthesis removes the alignment buffers' tick counters,
which only the assertions read.

The fill took the layout after the ECO stage. Its keep-out list holds the
nets below 1.0 ns of setup slack, and on ``jerez_chn`` these are now 2,066
nets (none in release 1.5, whose layout had +1.211 ns): 8,805 keep-out
nets against 7,053, and none on the derivative.

.. code-block:: text

                               jerez_chn             jerez_chn_l6
   Metal2 over the outline     38.41% (27.63%)       38.72% (28.43%)
   Metal3                      40.00% (28.94%)       40.72% (30.26%)
   Metal4                      44.60% (29.36%)       44.96% (31.85%)
   wire capacitance gained     7.7%, 31.1%, 125.5%   8.5%, 31.6%, 123.3%
   setup func slow with fill   +0.804 > +0.789 ns    +1.073 > +0.930 ns
   hold, worse of both         +0.100 ns             +0.100 ns
   slew slack slow, fast       0.291, 0.185 ns       0.307, 0.206 ns
   capacitance slack           25.8 fF               23.3 fF
   skew, insertion with fill   0.391, 2.651 ns       0.382, 2.531 ns
   worst clock slew with fill  clk 0.3252 ns         clk 0.3227, ring 0.2058 ns

(lowest 800 um window in brackets; capacitance gained as median, 95th
percentile and largest). Metal2's window at 800 to 1600 um by 400 to 1200
um of ``jerez_chn`` stays at 27.63%, under the fill's own target of 28%
and above the kit's minimum of 25%. The room there, with the fill's
spaces and keep-outs, reaches 35.41% (``make fill-room``), and the pieces
on the fill's lane grid take 15.9 of its 23.7 points. The clock slew with
fill goes over the project's bound of 105% of the layout before fill on
``jerez_chn``'s clk (0.3252 against 0.3198 ns) and the derivative's
ring_clk (0.2058 against 0.2050 ns). Both are listed in ``signoff/pending``
with their figures (``fill_window_metal2``, ``fill_clock_slew``,
``fill_clock_slew_l6``); neither bound has a target of the specification
behind it, and the sign-off command's density and electrical checks pass.
The final run on 9f03928 had no pending rows for them yet, so its
``fill-density`` step failed on ``jerez_chn`` and its ``fill-clocks`` step
on both levels; the density check now reads the pending list and the clock
checks run as steps of their own.

Final run
---------

``make signoff`` ran on a fresh clone of commit 9f03928 beside the
project's lock, with an empty build: 125 min for both levels. Each level
rebuilt its netlist, layout and GDS equal to ``runs/LEVEL-2.0.sha256``
(written by ``make release-hashes`` from a build of the same tree before
the run), and its fill equal to the same file's fill rows. The sign-off
command on each filled layout, with the kit's density rules and its
record:

.. code-block:: text

   SIGNOFF PASS jerez_chn_filled: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS jerez_chn_l6_filled: 30 passed; not applicable: rebuilt, levels, faults, record

.. code-block:: text

                               jerez_chn             jerez_chn_l6
   setup func, shift (slow)    +1.008, +26.93 ns     +1.132, +25.61 ns
   hold (fast)                 +0.106 ns             +0.089 ns
   IR drop, power              0.094% (1.13 mV),     0.092% (1.10 mV),
                               156.2 mW              129.7 mW
   cycles per sample           20.0                  20.0
   mutants caught, control     93.3%, 70.0%          90.0%, 70.0%
   command's time, memory      36 min 47 s, 16.6 GB  30 min 41 s, 14.9 GB

The sign-off command's own extraction gives more setup slack than the
flow's timing at the ECO stage (+0.804 and +1.073 ns). Its record renewed
the filled layouts' rows of ``runs/signoff.csv``; the rows of the base
configurations are still those of release 1.2, which no 2.0 procedure
runs whole.

The project's steps of each level (``build/ci/signoff-LEVEL.out``):

.. code-block:: text

   jerez_chn     31 passed, 2 failed (fill-density, fill-clocks), open: route-check, layer-rc
   jerez_chn_l6  33 passed, 1 failed (fill-clocks), open: route-check, layer-rc

The two failures were the misses described above, which had no row in
``signoff/pending`` at 9f03928. Run again on the same build after the rows
were added (a6fed2f and later), the density check gives ``OPEN
fill-density: Metal2 27.63% in its lowest window < 28.0%, listed as
fill_window_metal2`` and the clock slew check fails on the listed clocks
(``fill_clock_slew``, ``fill_clock_slew_l6``), now a step of its own that
make signoff shows as open. The clock slew check's bad case had not run in
the final run, since make stopped at the failure before it; run then, it
fails as it must on the derivative, but on ``jerez_chn`` its copy with one
leaf buffer weakened from ``sg13g2_buf_8`` to ``sg13g2_buf_1`` stays within
the bound, so the bad case does not fail there. It stays in as a listed
miss.

Every other step passed, among them the equivalence of each final netlist
with the RTL (174 and 148 s; the 1.5 record's undecided equivalence of the
changed netlist is gone with the metal-only change), the reset crossings
of the final netlist, all 18 bench runs, the repairs' bad case, the 28
counter mutants, the mutant proofs (731 s and 742 s), the release
comparisons and their bad cases, the fill twice to the same bytes, the
masks, wires and database of the fill, timing with fill and TopMetal2
spacing, and the hand-off views from the sign-off run's parasitics.

The memory in use reached 46.2 of 48.3 GB, when a run of the kit's extra
rules on ``jerez_chn``'s fill in another build shared the machine with the
derivative's sign-off command; that run was stopped by hand to keep the
final run safe.

Landing checks
--------------

A clean clone of a6fed2f ran ``.ci/run`` with an empty ``HOME``, beside the
final run's sign-off commands: 9 of 9 steps, 23 checks passed in each
level's chain (route check open on both, the density check open on
``jerez_chn``), 2,725 s for the checks and 45 min 28 s in all. An earlier
trial on 9f03928 stopped on the density check of ``jerez_chn``, which led
to the row and the listed miss above.

Extra rules
-----------

``make fill-rules LEVEL=jerez_chn`` ran the kit's extra rules with the
density rules on ``jerez_chn``'s fill of release 2.0 (in the working build,
whose fill equals the hashes) after the final run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4158 s
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:09:20
   Maximum resident set size (kbytes): 7840088

No marker. Its decks ran side by side at first and held about 18 GB
together, so a release run of ``jerez_chn``'s filled layout started beside
it was stopped by hand after 15 minutes, when the memory in use reached 42
of 48 GB. The first attempt of these rules, during the final run, was
stopped by hand for the same reason. The extra rules were not run on the
derivative's fill of 2.0.

What was not run or stays open
------------------------------

* The layer RC median and 95th percentile of the error's size (8.5% and
  25.0% / 25.4%) against 5% and 15%, listed each under its own key.
* Metal2's lowest window on ``jerez_chn`` (27.63% against the fill's 28%)
  and the clock slew with fill over 105% of the layout before fill on
  ``jerez_chn``'s clk and the derivative's ring_clk, listed.
* The clock slew check's bad case does not fail on ``jerez_chn``.
* The derivative's mutant survivor 12 is argued equivalent and not proved;
  the control draw stands at its 70% bar on both levels.
* No port test sees the 20-cycle bound of a disable in standby or the
  frame origin of a band never triggered, since a ring command takes about
  650 cycles; the model's checks give them.
* The races of a one-domain reset are judged by structure only, and the
  word reset's release is listed in sign-off's crossing check as scheme
  ``other``, which that check does not verify.
* The release run (``--release``) of the filled layouts was not run to
  the end for 2.0 (``jerez_chn``'s was stopped by hand, see above), and
  the kit's extra rules were not run on the derivative's fill.
