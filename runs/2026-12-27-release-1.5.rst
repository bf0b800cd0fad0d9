Release 1.5: Metal2 to Metal4 filled by shape
=============================================

Release 1.5 is the tape-out database of release 1.4 with the fill of
Metal2, Metal3 and Metal4 drawn by shape instead of in the kit's tiles, on
the same 1.3 layout of each level at revision 0x02 (the flow document,
section *Fill*). The netlist, the cells and every signal and supply wire of
1.3 are unchanged. Unless a section names another run, the figures come
from the working build of commit b8b7c44, whose filled DEF, fill list and
GDS the final run rebuilt to the same hashes (``runs/LEVEL-1.5.sha256``).

Room first
----------

In 1.4, Metal2 reached 29.6% and 29.9% of the outline and Metal3 32.0% and
32.3%, against a global minimum of 35%, and Metal2 stayed under 25% in five
and four windows. ``make fill-room`` measures the room that the fill of 1.4
could take on Metal2 to Metal4, with its spaces and keep-outs, less 1.0 um
around TRANS and less every part under the fill width of 1.0 um, and gives
it beside the density before fill (``before``), the most that any fill can
reach (``reach``, before plus room) and the density with each fill. Over
the outline:

.. code-block:: text

   layer   level          before   room   reach    1.4    1.5
   Metal2  jerez_chn       14.67  32.15   46.83  29.60  38.61
   Metal3  jerez_chn       17.28  30.15   47.43  31.99  40.13
   Metal4  jerez_chn       15.17  41.70   56.87  35.03  44.07
   Metal2  jerez_chn_l6    14.77  32.57   47.34  29.89  39.01
   Metal3  jerez_chn_l6    17.13  31.36   48.48  32.31  40.85
   Metal4  jerez_chn_l6    14.78  44.54   59.32  35.83  45.76

The tightest windows of each level, among those that came within 3 points
of the window minimum with either fill (``build/LEVEL/filled/fill_room.tsv``
holds every one):

.. code-block:: text

   level         layer   window                                 before   room   reach    1.4    1.5
   jerez_chn     Metal2  (1200.000,400.000;2000.000,1200.000)    13.13  22.46   35.59  23.64  28.28
   jerez_chn     Metal4  (1200.000,400.000;2000.000,1200.000)    16.66  18.99   35.65  26.69  29.29
   jerez_chn     Metal3  (800.000,400.000;1600.000,1200.000)     15.05  20.71   35.75  25.48  29.43
   jerez_chn     Metal2  (800.000,800.000;1600.000,1600.000)     11.61  24.57   36.18  22.85  28.27
   jerez_chn_l6  Metal3  (800.000,400.000;1600.000,1200.000)     15.00  21.21   36.21  25.69  29.68
   jerez_chn_l6  Metal2  (800.000,400.000;1600.000,1200.000)     11.58  25.47   37.04  23.10  28.70

Every layer and every listed window can reach the targets of 38% over the
outline and 28% per window with the 1.3 wires, the worst window by 7.6
points. The density of 1.4 was left open by the tile pattern, which took
about half of the room, not by the wires, as the 1.4 pending rows said.

Fill by shape
-------------

``flow/fill.py`` cuts that room by lanes on one grid fixed to the outline
into rectangles of 1.0 to 5 um, and splits each piece that is not a
rectangle into the largest rectangles that keep 0.42 um from each other.
The lanes are 0.42 um at a pitch of 5.42 um on Metal2 and Metal3. Metal4
took 50.4% of the derivative's outline at that pitch, far past its target,
because of its wide room over the memories. A trial of Metal4 alone at 6.2
um gave 42.2% and 29.6% on the derivative but 27.5% in the lowest window of
``jerez_chn``, and trials at 5.8 and 5.9 um gave 44.1% and 43.1% with
29.3% and 28.5% there, so Metal4 takes 5.8 um. Metal1, Metal5, the top
metals and Activ keep the tile pattern of 1.4.

Three faults were found and fixed on the way. The grounded extraction
refused 30,490 pieces whose size was an odd number of database units in
both directions ("A special wire of net VSS is of odd size in both
directions"), so such a piece now loses 5 nm on its right side. The timing
with fill then kept 30 more nets of the derivative and 63 of ``jerez_chn``
clear of all fill, those above 44% of a slew or capacitance limit without
fill (below). And the clock slew check failed on the derivative's
``ring_clk``: at its root buffer the slew rose from 0.1703 to 0.1797 ns with
grounded fill, past the bound of 0.1788 ns, since its 0.9 mm port wire runs
on Metal4 and Metal5 beside the denser Metal4 fill. The two clock nets that
come from a block pin now keep 3.0 um from the fill on their layer and 2.0
um above and below, and the slew there is 0.1694 ns.

.. code-block:: text

   fill, release 1.5           jerez_chn                 jerez_chn_l6
   shapes, metal and Activ     835,393 and 15,461        750,194 and 14,405
   Metal2 pieces (split)       152,535 (59,846)          134,927 (53,612)
   Metal3 pieces (split)       129,245 (38,509)          118,601 (35,882)
   Metal4 pieces (split)       127,319 (22,604)          114,789 (20,482)
   keep-out nets, of them      7,053: 6,372 clock,       5,903: 5,331 clock,
                               1,723 hold, 28 slew,      200 setup, 1,023 hold,
                               35 capacitance            14 slew, 16 capacitance
   fill script                 3 min 13 s                2 min 54 s

``make fill-repeat`` gave the same bytes twice on both levels, ``make
fill-db-compare`` the same boxes in the DEF and the GDS, and ``make
fill-masks`` every drawn shape unchanged, Metal2 to Metal4 fill 0.420 um
from the outline. Since the keep-out list grew, Metal1, Metal5 and
TopMetal1 differ from their 1.4 shapes near those nets, with the same
pattern. ``make FILL_RELEASE=1.4 fill fill-release-compare`` rebuilt the
1.4 fill from the same script equal to the 1.4 hashes on both levels, in
the working build and in the final run.

Density
-------

``make density`` on the filled GDS, and ``make fill-density`` against the
targets (it failed, as it must, on the layout before fill: "Metal2 14.77%
of the outline < 38.0%"):

.. code-block:: text

   layer      jerez_chn: outline, lowest, highest window   jerez_chn_l6
   Activ      37.95  36.42  39.72                          37.99  36.30  39.80
   GatPoly    19.86  17.66  22.27                          19.74  17.74  22.08
   Metal1     39.42  37.67  40.84                          39.25  36.89  41.00
   Metal2     38.61  28.27  49.24                          39.01  28.70  49.94
   Metal3     40.13  29.43  51.54                          40.85  29.68  52.03
   Metal4     44.07  29.29  51.75                          45.76  31.60  52.84
   Metal5     40.36  32.30  47.37                          41.39  34.58  48.08
   TopMetal1  36.86  31.82  40.36                          37.49  34.09  39.62
   TopMetal2  47.35  47.04  48.05                          47.46  47.04  48.05

Timing with fill
----------------

``make fill-timing`` now also reads the timer's maximum slew and
capacitance checks at every pin of each mode and corner. Slacks in ns (capacitance
in pF) without fill, with the 1.4 fill (``make FILL_RELEASE=1.4
fill-timing`` on the rebuilt 1.4 fill) and with the 1.5 fill, each with
grounded fill; func and shift give the same slew and capacitance figures:

.. code-block:: text

   jerez_chn            without    1.4      1.5         jerez_chn_l6   without    1.4      1.5
   setup func slow       1.107    0.998    0.964                        0.966    0.891    0.849
   setup func fast       3.105    3.011    3.010                        2.988    2.880    2.869
   setup shift slow     26.941   26.855   26.837                       26.305   26.216   26.213
   setup shift fast     28.400   28.354   28.339                       28.162   28.102   28.098
   hold func slow        0.175    0.181    0.184                        0.244    0.270    0.271
   hold func fast        0.096    0.100    0.100                        0.100    0.102    0.101
   slew slow             0.3366   0.2755   0.2747                       0.3240   0.3147   0.2848
   slew fast             0.2182   0.1926   0.1898                       0.2565   0.2146   0.2087
   capacitance slow      0.0311   0.0243   0.0252                       0.0284   0.0209   0.0248
   capacitance fast      0.0307   0.0238   0.0248                       0.0280   0.0205   0.0243

The judged hold slack is the worse of both extractions per endpoint, 0.096
and 0.100 ns. No pin is over a slew or capacitance limit. Fill capacitance
(``fill_capacitance.txt``):

.. code-block:: text

   jerez_chn     1.4: median 6.36%, 95th percentile 24.80%, largest 93.8%, all nets 1024.4 > 1143.4 pF
                 1.5: median 7.81%, 95th percentile 30.81%, largest 123.4%, all nets 1024.4 > 1161.5 pF
   jerez_chn_l6  1.4: median 6.99%, 95th percentile 26.10%, largest 94.2%, all nets 841.7 > 944.3 pF
                 1.5: median 8.73%, 95th percentile 32.75%, largest 121.9%, all nets 841.7 > 962.4 pF

On the derivative, before the 30 nets were kept clear, the largest gain was
124.1%, so a net above 1 / 2.241 = 44.6% of a limit without fill could pass
it with fill, and every net above 44% is kept clear. That is why the worst
capacitance slack with fill is larger in 1.5 than in 1.4. ``make
fill-timing-cap-bad`` failed on a copy of the grounded extraction with one
net at 10% over its capacitance limit (on the derivative
``u_corr.g_lane\[2\].u_lane._00051_``, 0.0704 > 0.0640 pF), naming it, and
on a limit table without a capacitance check. The loaded-net case of
``make fill-timing-bad`` needed 40 times the net's ground capacitance
instead of 20 to go below 0.

Clock skew and insertion delay with grounded fill are 0.400 and 2.580 ns on
``jerez_chn`` (0.413 and 2.552 before fill) and 0.377 and 2.592 ns on the
derivative (0.383 and 2.552), and the worst clock slew is 0.3053 and 0.2409
ns (0.2998 and 0.2369 before), every case within 105%.

A later change on the filled database
-------------------------------------

``make fill-refill`` on the derivative took the 70 nets that revision
0x02 touched (two of them, disconnected tie outputs, without a wire) and
the 26 spares that it took, 94 boxes grown by 1.0 um, cleared the fill of
Metal1 to Metal5 in them and drew it again on the rev02 layout:

.. code-block:: text

   fill-refill: 94 boxes; differences: Metal1 216 shapes only before, 215 only after; Metal5 1029 shapes only before, 1274 only after
   PASS fill-refill: 60 touched windows of 5 layers at 28.0% or more, lowest Metal1 36.88%, Metal2 28.70%, Metal3 29.68%, Metal4 31.60%, Metal5 34.55%

Metal2 to Metal4 came back equal to the 1.5 fill shape for shape, with
16,069, 13,711 and 13,292 pieces drawn again. Metal1 and Metal5 differ in the boxes,
as the tile pattern's later passes start from an origin of their own in
each part of the room, and every touched window stays at 28% or more.
TopMetal1 and TopMetal2 were carried over.

The kit's extra rules
---------------------

``make fill-rules`` runs the sign-off command's DRC check alone with the
kit's extra rules and its density rules (``signoff/LEVEL_filled_rules.toml``).
Its first run on the derivative's fill by shape, the fill of 2b9e94e
(55 min 13 s, 6.8 GB), met every density rule but found 1,946, 1,006 and
188 width markers (M2Fil.a1, M3Fil.a1, M4Fil.a1) and 1,148, 429 and 83
space markers (M2Fil.b, M3Fil.b, M4Fil.b) on the fill of Metal2 to Metal4.
They came from the split of pieces that are not rectangles: two parts of
one piece could meet at a corner or come closer than 0.42 um, and a part
could keep a sliver under 1 um. From b8b7c44 the script takes the pieces
of a layer largest first, trims or drops each that comes closer than the
fill space to one already taken, and checks every layer's pieces for the
fill width and space before it writes anything; a piece that breaks either
fails the fill.

On the fill of b8b7c44, in the final run's build, the derivative's run
(74 min 16 s, 6.8 GB, beside the release run and other checks) found no
marker of any rule:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4448 s
   SIGNOFF PARTIAL jerez_chn_l6_filled_rules (not signed off): 1 passed; not run: ...

Its first attempt, started beside the final run, was stopped after 62
minutes by its memory guard (3 GB left) before its last two rule decks
had finished; the decks that had finished, the fill rules of Metal1 to
Metal5 among them, held no marker. 

The run on ``jerez_chn``'s fill has not finished in this release. Its
four attempts each shared the machine: the first with the final run
(stopped by its guard after 39 minutes, at 1.4 GB left), the second with
both release runs (after 14 minutes, at 0.9 GB), the third with the
release run of ``jerez_chn`` and the CI trial (after 23 minutes, at 2.7
GB), and the fourth was stopped by hand after 14 minutes beside the same
two, with 4 GB left, since it could not end in the time left for this release. Of its rule decks
only one had finished, with no marker. It stays open.

Final run
---------

``make signoff`` ran in a fresh clone of b8b7c44 beside the lock, with an
empty build, from 04:00 to 06:27 (146 min), with the memory in use at most
44.8 of 48.3 GB (``build/ci/memory.log``). The extra-rules runs of the
section above shared the machine with it from its 20th minute, and were
stopped twice by their memory guard, so its times are longer than 1.4's.
Every step passed on the derivative (16 of 16) and all but one on
``jerez_chn`` (14 of 15):

.. code-block:: text

   jerez_chn                                jerez_chn_l6
   PASS  layout  (431 s)                    PASS  layout  (387 s)
   PASS  release-compare  (42 s)            PASS  release-compare  (42 s)
   PASS  change  (205 s)                    PASS  change  (177 s)
   PASS  change-release-compare  (28 s)     PASS  change-release-compare  (18 s)
   PASS  fill  (676 s)                      PASS  fill  (544 s)
   PASS  fill-release-compare  (28 s)       PASS  fill-release-compare  (24 s)
   PASS  fill-1.4  (464 s)                  PASS  fill-1.4  (377 s)
   PASS  fill-masks  (293 s)                PASS  fill-masks  (268 s)
   PASS  fill-density  (339 s)              PASS  fill-density  (339 s)
                                            PASS  fill-refill  (322 s)
   PASS  fill-timing  (254 s)               PASS  fill-timing  (218 s)
   PASS  fill-clocks  (388 s)               PASS  fill-clocks  (265 s)
   PASS  fill-tm2-spacing  (54 s)           PASS  fill-tm2-spacing  (46 s)
   PASS  signoff  (2818 s)                  PASS  change-checks  (1978 s)
   FAIL  change-checks  (1193 s)            PASS  signoff  (3690 s, with the wait for the other level)
   PASS  views  (148 s)                     PASS  views  (117 s)

Each base equals its 1.2 hashes, each revision 0x02 its 1.3 hashes, the
1.5 fill ``runs/LEVEL-1.5.sha256`` and the fill of ``FILL_RELEASE=1.4``
the 1.4 hashes. Every figure of the sections above, density, room, timing
with fill, clocks and the later change, came out of this run equal to the
working build's, to the last digit. The sign-off command on each filled
layout, with the density rules:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1124 s         (jerez_chn_l6: 741 s)
   PASS  drc          3 of 3 items passed, 2653 s         (2656 s)
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS jerez_chn_filled: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS jerez_chn_l6_filled: 30 passed; not applicable: rebuilt, levels, faults, record

It took 46 min 57 s (17.3 GB) on ``jerez_chn`` and 44 min 35 s (15.1 GB)
on the derivative. Its figures are those of release 1.3: setup slack
1.2105 and 1.105 ns, hold slack 0.0918 and 0.104 ns, power 157.18 and
128.91 mW.

The failed step is revision 0x02's equivalence on ``jerez_chn``: the
checker gave no answer within its wall budget of 1,200 s (exit 2,
932 compare points undecided), so the step stopped
before the unit tests and mutants. The same netlist (its hashes equal
1.3's) was proved in release 1.3, in about 6 minutes with one other job
beside it, and in release 1.4. The check
ran again on the same build beside the derivative's sign-off command
(572 points undecided after 1,200 s) and then with only the derivative's
extra-rules run beside it (674 undecided after 1,200 s). A trial run of the same job with a budget of 3,600 s, in a
folder of its own beside the extra-rules and release runs, also ended with
no answer (93 points undecided, 59 min 58 s, 6.2 GB), so the budget is not
raised and the step stays a listed miss on ``jerez_chn``. The sign-off
command's own equivalence and rtl checks of the same netlist passed, and
the derivative's own check proved its changed netlist in 5 min 15 s. The rest
of the step, with the equivalence left out (revision ties and their bad
case, the patched bench, the unit tests and their bad case, the
hand-written mutants and the equivalence's bad case), ran again on the
same build: every check passed (1,722 s), among
them 28 of 28 hand-written mutants killed and the 16 revision ties in
place, each bad case failing as it must.

Release runs
------------

The release runs (``signoff run signoff/LEVEL_filled.toml --release``,
four jobs, from the final run's build, each into its own folder) allow
nothing open. The derivative's, beside the extra-rules runs and trial
runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3154 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jerez_chn_l6_filled: 31 passed; not applicable: rebuilt, levels, faults

It took 75 min 12 s, with the main process at 13.8 GB. Its figures are
those of release 1.3: setup slack 1.105 ns, hold slack 0.1044 ns, power
128.91 mW. The release run does not run the kit's extra rules, which the
section above covers. The release run of ``jerez_chn``'s filled layout,
started 55 minutes later beside the derivative's, the extra-rules attempts
and the CI trial, gave the same verdict:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2934 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jerez_chn_filled: 31 passed; not applicable: rebuilt, levels, faults

It took 87 min 39 s, with the main process at 15.1 GB; setup slack 1.2105
ns, hold slack 0.0918 ns, power 157.18 mW.

Landing checks
--------------

``.ci/run`` ran on a clean clone of b8b7c44 with an empty ``HOME``, beside
the release run of ``jerez_chn``'s filled layout and the third and fourth
extra-rules attempts: 9 steps passed and 0 failed, 25 of 25 checks in each
level's chain, in 3,731 s (3,736 s with the package set-up), under the 75
minutes that the chains may take. Every proof passed in its first run.
The steps that release 1.5 added or changed, ``jerez_chn`` first:

.. code-block:: text

   PASS  fill  (428 s)                      PASS  fill  (361 s)
   PASS  fill-density  (246 s)              PASS  fill-density  (216 s)
   PASS  fill-masks  (323 s)                PASS  fill-masks  (279 s)

The commits after b8b7c44 change the README, the documents and the run
records alone.
