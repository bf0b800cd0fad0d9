Release 1.4: the filled tape-out database of both levels
========================================================

Release 1.4 is the 1.3 layout of each level, revision 0x02, filled inside
its outline, timed with the fill and signed off with the kit's density
rules (the specification, section *Tape-out database*, and the flow
document, sections *Fill* and *Fill checks*). The netlist, the cells and
every signal and supply wire of 1.3 are unchanged.

The kit's rules on release 1.3
------------------------------

The kit's extra rules and its density rules ran first on each level's 1.3
GDS, through the sign-off command's DRC check with both turned on
(``signoff/LEVEL_rev02_rules.toml``, ``--only drc``), each into its own
folder:

.. list-table::
   :header-rows: 1

   * - level
     - time, peak memory
     - extra rules
     - density rules broken
   * - ``jerez_chn_l6``
     - 51 min 31 s, 6.8 GB
     - no marker
     - AFil.g, M1.j, M2.j to M5.j, TM1.c, TM2.c; M2Fil.h to M5Fil.h in
       21, 18, 20 and 24 of 24 windows
   * - ``jerez_chn``
     - 65 min 6 s, 7.8 GB
     - no marker
     - the same global rules; M2Fil.h to M5Fil.h in 22, 22, 20 and 24
       windows

The derivative's run was alone for its first 46 minutes, and
``jerez_chn``'s ran beside the derivative's first runs on its filled layout,
so its time is longer than it would be alone. The extra rules run in six
parts of one core each, and the front-end part took most of the time. No
marker of the extra rules fell on a drawn shape, so no repair came before
the fill and the 1.3 databases are the start of the fill as released.
On the derivative ``make density`` (``scripts/measure_density.py``) gave
the deck's global figures to 0.01 points, and the lowest and highest window
of each layer, which the deck does not report:

.. code-block:: text

   jerez_chn_l6, release 1.3     outline   lowest window   highest window
   Activ                         34.30%    29.06%          39.80%
   GatPoly                       19.74%    17.74%          22.08%
   Metal1                        29.33%    25.20%          34.11%
   Metal2                        14.77%    10.59%          28.65%
   Metal3                        17.13%    12.11%          31.64%
   Metal4                        14.78%     6.95%          32.61%
   Metal5                         7.29%     3.60%          13.67%
   TopMetal1                      8.34%     8.09%           9.00%
   TopMetal2                     21.63%    21.25%          22.50%

.. code-block:: text

   jerez_chn, release 1.3        outline   lowest window   highest window
   Activ                         34.48%    29.05%          39.72%
   GatPoly                       19.86%    17.66%          22.27%
   Metal1                        29.50%    25.40%          34.37%
   Metal2                        14.67%    10.47%          27.71%
   Metal3                        17.28%    11.94%          30.85%
   Metal4                        15.17%     6.63%          31.25%
   Metal5                         7.78%     3.25%          13.96%
   TopMetal1                      8.50%     8.11%           9.00%
   TopMetal2                     21.79%     21.25%          22.50%

Every layer but GatPoly breaks a minimum on both levels, so each of them
is filled, Activ included.

The fill
--------

The first trials filled Metal2 with the kit's pattern alone, 5 x 2 um at
1.2 um. On ``jerez_chn_l6`` that gave Metal2 6.9% of the outline although
44% of it was open to fill, since the open room lies in strips between
wires that a tile of 5 um across the routing direction rarely fits. The
pattern now runs along each layer's routing direction, two passes of it
are followed by tiles of the kit's smallest fill width (1 um, 0.42 um
apart) in what they leave, and Metal1 takes fill inside the filler cells.
A picture of a 60 x 40 um window of Metal2 showed the cause. With the
clock keep-out left out, Metal2 reached 32.0% and Metal3 34.5% of the
outline on the derivative, so their global minimum of 35% can't be met
with these wires, and they are open in ``signoff/pending``.

The keep-outs came from the timing. A first test fill of 2 um squares
raised the worst clock slew above 105% of the layout before fill, also
with a keep-out on the clock nets' own layer, and stayed within it once
the layers above and below were kept clear too. With the clock and the
hold-critical nets kept clear, the largest loss of setup slack at the slow
corner was 0.51 ns and of hold slack at the fast corner 0.066 ns, on paths
with much more slack, so the final list holds every net of a path with less
than 1.0 ns of setup or 0.13 ns of hold slack, and the clock tree's nets.

.. code-block:: text

   fill-critical-nets: 5873 nets, 7.5% of the signal wire length (setup below 1.0 ns 200, hold below 0.13 ns 1023, clock 5331)
   fill-critical-nets: 6990 nets, 7.6% of the signal wire length (setup below 1.0 ns 0, hold below 0.13 ns 1723, clock 6372)
   fill: 939087 shapes on 8 layers in 192 s, written to build/jerez_chn_l6/filled/filled.gds
   fill: 1055294 shapes on 8 layers in 225 s, written to build/jerez_chn/filled/filled.gds

Timing with fill
----------------

The sign-off command's extraction does not read fill. Its total
capacitance of five nets beside fill on the derivative was the same to
the last digit on the 1.3 layout and on the filled one (for example
``u_corr.g_lane[1].u_lane._00808_`` 71.0 fF and ``net2818`` 123.1 fF on
both), while our grounded extraction gives them 84.5 fF and 162.7 fF. So
the command's timing, power and IR figures of the filled layouts equal
those of release 1.3, and ``make fill-timing`` judges the fill.

.. code-block:: text

   fill capacitance: 111100 of 112083 nets gain capacitance, median 6.99%, 95th percentile 26.10%, largest 94.2%, all nets 841.7 pF > 944.3 pF
   fill capacitance: 128420 of 129647 nets gain capacitance, median 6.36%, 95th percentile 24.80%, largest 93.8%, all nets 1024.4 pF > 1143.4 pF

.. list-table:: Worst slack without fill and with grounded fill
   :header-rows: 1

   * - level
     - setup, func, slow
     - hold, fast, worse of both
     - skew and insertion, before and with fill
     - clock slew, before and with fill
   * - ``jerez_chn``
     - +1.107, +0.998 ns
     - +0.096 ns
     - 0.413 and 2.552, 0.403 and 2.583 ns
     - 0.2998, 0.3057 ns
   * - ``jerez_chn_l6``
     - +0.966, +0.891 ns
     - +0.100 ns
     - 0.383 and 2.552, 0.377 and 2.592 ns
     - 0.2369, 0.2408 ns

Per mode and corner, worst slack in ns without fill, with grounded fill,
and the worse of both at each endpoint (``fill_timing.txt``):

.. code-block:: text

   jerez_chn     mode   corner setup_none setup_fill    setup  hold_none  hold_fill     hold
                 func   slow        1.107      0.998    0.998      0.175      0.181    0.175
                 func   fast        3.105      3.011    3.011      0.096      0.100    0.096
                 shift  slow       26.941     26.855   26.855      0.175      0.181    0.175
                 shift  fast       28.400     28.354   28.354      0.096      0.100    0.096
   jerez_chn_l6  func   slow        0.966      0.891    0.891      0.244      0.270    0.244
                 func   fast        2.988      2.880    2.880      0.100      0.102    0.100
                 shift  slow       26.305     26.216   26.216      0.244      0.270    0.244
                 shift  fast       28.162     28.102   28.102      0.100      0.102    0.100

The keep-out list (``build/LEVEL/filled/fill_keepout_nets.txt``, one DEF
name a line) holds on the derivative 200 nets of setup paths under 1.0 ns,
1,023 of hold paths under 0.13 ns and 5,331 clock nets, 5,873 in all with
7.5% of the signal wire length, and on ``jerez_chn`` no setup net (its
worst setup slack is 1.107 ns), 1,723 hold nets and 6,372 clock nets,
6,990 in all. ``fill_critical_nets.txt`` beside it gives the counts at
other thresholds; 1.2 ns of setup slack would have taken 6,840 nets on
the derivative.

The worst setup path after fill on the derivative ends at
``u_mix1.product_i_cosine[28]`` (0.987 ns without fill, 0.840 ns in a trial
before its nets were kept clear, 0.891 ns as released). Fill makes hold
slack larger at every worst endpoint, so the judged hold is that without
fill.

Sign-off of the filled layouts
------------------------------

A first whole run of the derivative's filled layout (``--out
build/signoff/whole14-jerez_chn_l6``, 27 min 44 s, 15.0 GB) passed 28
checks. Its DRC check found the three density rules of the pending list
(M2.j at 30.0%, M2Fil.h in 4 windows, M3.j at 32.5%) and nothing else, with
the fill's 925,022 shapes in the GDS and the database. The goal on
``nets_rerouted`` failed at 1: the frozen check gathers all fill shapes
under one net that it names fill, so fill itself counts as one rerouted
net. ``make fill-wires`` compares every net, supply net, cell and pin of the
filled DEF with revision 0x02's and found no change, and it stands in for
that goal under a ``tool:`` row. Its record check failed only because no
row of the new configuration stood in ``runs/signoff.csv`` yet.

The kit's extra rules on the filled layouts
-------------------------------------------

The first run of the extra rules on the derivative's filled layout
(``make fill-rules``, 53 min 50 s, 6.8 GB, beside the first attempt at the
final run) found fill tiles closer than the fill space: 18, 144, 201, 15
and 7 pairs on Metal1 to Metal5 (M1Fil.b to M5Fil.b, 0.42 um) and 8 on
TopMetal1 (TM1Fil.b, 3 um), besides the three density rules. Every other
extra rule, the front end with the Activ fill included, found nothing.
Each pair lay between two polygons of one pass's region that came closer
than the space at a corner or across a narrow cut, where the pass placed
the tiles of each polygon from an origin of its own. The fill script now
drops each tile that comes closer than the fill space to one placed
before it (commit d57b156). That took 13 tiles of Metal1, 125 of
Metal2, 177 of Metal3, 13 of Metal4, 5 of Metal5 and 7 of TopMetal1 off
the derivative, and changed no density by more than 0.02 points. The
first attempt at the final ``make signoff`` (on 4024b22) was stopped by
hand before its sign-off commands, and ``jerez_chn``'s first extra-rules
run was stopped as well, since the two runs of the extra rules side by
side with the final run left the machine 7 GB.

The final run
-------------

``make signoff`` ran in a fresh clone of commit d546cc9 with an empty
build folder, beside the locked limits, so the lock check compared them.
The two levels ran side by side, each with four layout threads, and the
sign-off commands at eight jobs took turns: ``jerez_chn`` took the command
as soon as its fill checks passed and ran revision 0x02's own checks after
it, while the derivative ran them as it waited. Each level's steps:

.. code-block:: text

   jerez_chn                              jerez_chn_l6
   PASS  layout  (266 s)                  PASS  layout  (240 s)
   PASS  release-compare  (29 s)          PASS  release-compare  (25 s)
   PASS  change  (120 s)                  PASS  change  (107 s)
   PASS  change-release-compare  (16 s)   PASS  change-release-compare  (14 s)
   PASS  fill  (478 s)                    PASS  fill  (404 s)
   PASS  fill-masks  (158 s)              PASS  fill-masks  (148 s)
   PASS  fill-density  (71 s)             PASS  fill-density  (67 s)
   PASS  fill-timing  (68 s)              PASS  fill-timing  (59 s)
   PASS  fill-clocks  (174 s)             PASS  fill-clocks  (125 s)
   PASS  fill-tm2-spacing  (34 s)         PASS  fill-tm2-spacing  (29 s)
   OPEN  signoff  (1941 s)                PASS  change-checks  (1719 s)
   PASS  change-checks  (2640 s)          OPEN  signoff  (2360 s, waiting included)
   PASS  views  (105 s)                   PASS  views  (88 s)

The fill step holds the keep-out list, the fill, its database and the
second fill that must give the same bytes; the mask step the mask and wire
comparisons with their bad cases. Both levels rebuilt the 1.2 base and the
1.3 change to their hashes, and the fill to the same DEF, fill list and GDS
as the working build from which the figures of the flow document and the
integration notes come (the release 1.4 hashes in ``runs/``).

.. code-block:: text

   SIGNOFF OPEN jerez_chn_filled (not signed off): 28 passed; open: drc, goals; not applicable: rebuilt, levels, faults, record
   figures: synth_cells=1.0956e+05 die_area_um2=5.1468e+06 power_mw=157.18 setup_slack_ns=1.2105 hold_slack_ns=0.091794
   SIGNOFF OPEN jerez_chn_l6_filled (not signed off): 28 passed; open: drc, goals; not applicable: rebuilt, levels, faults, record
   figures: synth_cells=94777 die_area_um2=4.51e+06 power_mw=128.91 setup_slack_ns=1.105 hold_slack_ns=0.1044

   OPEN  drc          3 of 6 items passed, 1816 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' [open: ...]
           fail rule/M2Fil.h: 4 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...' [open: ...]
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' [open: ...]
   OPEN  goals        2 of 3 items passed, 0 s
           fail nets_rerouted: 1 (at most 0) [open: tool: the frozen check gathers every fill shape ...]

Every other check passed on both levels, LVS, routing (whose trace takes
the fill), frozen (netlist, base layers, ports, pins, pin order, outline)
and IR drop (0.237% and 0.095%) among them. Each command took 32 min 21 s;
its main process peaked at 17.2 GB on ``jerez_chn`` and 15.3 GB on the
derivative. The rows of both filled configurations went to
``runs/signoff.csv``. Each level closed with 13 passed and 0 failed, the
sign-off step open, and the whole ``make signoff`` took 101 min 40 s. The
memory in use peaked at 43.9 of 48.3 GB, while ``jerez_chn``'s command ran
beside the derivative's own checks and the extra-rules run of the filled
derivative in the working build (below). An extra-rules run of
``jerez_chn``, started later beside the derivative's command, was stopped by
hand by its process group when 5 GB were left, to keep the final run safe,
and ran again after it.

Extra rules and release run after the final run
-----------------------------------------------

The extra rules ran again on each filled layout of the final fill, in the
working build, whose filled DEF, fill list and GDS equal the final run's
hashes: on the derivative beside the final run (48 min 35 s, 6.8 GB), and
on ``jerez_chn`` after it, beside the landing checks and the release run
(65 min 40 s, 7.6 GB). Neither found a marker of the extra rules. Both
show the three density rules of the pending list and nothing else.

The release run of the sign-off command on the derivative's filled layout
(``--release``, from the final run's build, into its own folder) failed on
the open items alone, since a release allows none:

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 1507 s
   FAIL  goals        2 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL jerez_chn_l6_filled (not signed off): 29 passed; failed: drc, goals; not applicable: rebuilt, levels, faults

It took 26 min 59 s, with the main process at 14.6 GB. The release run of
``jerez_chn``'s filled layout was not made in that session.

It was made in the next one, on f3e6700 (since d546cc9 only documents,
records, hashes and one figure in a row of ``signoff/pending`` changed),
from the working
build, whose filled DEF, fill list and GDS equal ``runs/jerez_chn-1.4.sha256``
(``scripts/release_compare.sh``: SAME three times), alone for its first
15 minutes and then beside a landing run. It failed on the open items
alone as well:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 848 s
   PASS  routing      6 of 6 items passed, 1305 s
   PASS  lvs          12 of 12 items passed, 1353 s
   FAIL  drc          3 of 6 items passed, 1700 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' ...
           fail rule/M2Fil.h: 5 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' ...
   FAIL  goals        2 of 3 items passed, 0 s
           fail nets_rerouted: 1 (at most 0) [open: tool: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL jerez_chn_filled (not signed off): 29 passed; failed: drc, goals; not applicable: rebuilt, levels, faults

It took 28 min 35 s, with the main process at 17.3 GB. Its figures: setup
slack 1.2105 ns and hold slack 0.0918 ns (sign-off's own extraction, which
reads no fill), power 157.18 mW.

The ``tool:`` row of ``nets_rerouted`` was tried again in that session: a
``[frozen]`` table with ``except = ["fill"]`` (and its reason) in a scratch
copy of the derivative's configuration, run with ``--only frozen,goals``,
failed with "frozen.except names that match no change: fill", since no
kept item changes, and the figure still read 1. The DEF holds the fill in
its ``FILLS`` section alone, not as a net. The row stays, and
``make fill-wires`` stands in.

Second whole run, on 1e6efdc
----------------------------

``make signoff`` ran again in a fresh clone of 1e6efdc beside the lock,
with an empty build, after the keep-out lister's cases and the comparison
of the database's fill with the GDS's had joined it, and alone on the
machine. It took 86 min 27 s (5,187 s), with the memory in use at most
33.7 of 48.3 GB. Each level closed with 13 steps passed and 0 failed and
the sign-off step open. The steps that changed, ``jerez_chn`` first (the
fill step holds the keep-out lister's cases, the mask step the fill
comparison of the database with the GDS):

.. code-block:: text

   PASS  fill  (521 s)
   PASS  fill-masks  (205 s)
   OPEN  signoff  (1852 s), SIGNOFF OPEN jerez_chn_filled (not signed off): 28 passed; open: drc, goals; not applicable: rebuilt, levels, faults, record
   PASS  fill  (435 s)
   PASS  fill-masks  (180 s)
   OPEN  signoff  (1914 s), SIGNOFF OPEN jerez_chn_l6_filled (not signed off): 28 passed; open: drc, goals; not applicable: rebuilt, levels, faults, record
   == whole sign-off: 86 min, peak memory in use 33687 MB of 48327 MB

and from the step logs:

.. code-block:: text

   PASS fill-db-compare: 1039833 metal fill boxes equal in the DEF and the GDS; 15461 Activ fill boxes in the GDS alone
   PASS fill-db-compare: 924682 metal fill boxes equal in the DEF and the GDS; 14405 Activ fill boxes in the GDS alone

The filled DEF, fill list and GDS of both levels equal
``runs/LEVEL-1.4.sha256`` (``scripts/release_compare.sh`` on the build),
and the figures of timing with fill are those of d546cc9 to the last
digit (setup at slow 1.107 > 0.998 and 0.966 > 0.891 ns, hold at fast
0.096 > 0.100 and 0.100 > 0.102 ns). The sign-off command took 30 min 52 s
(17.5 GB) on ``jerez_chn`` and 25 min 11 s (14.2 GB) on the derivative.
Its open items are the same three density rules and ``nets_rerouted``.

Landing checks
--------------

``.ci/run`` ran on a clean clone of f4d47cc with an empty ``HOME``, beside
the second extra-rules run of ``jerez_chn``: 9 steps passed and 0 failed,
24 of 24 checks in each level's chain, in 2,174 s (36 min 17 s with the
package set-up). The fill took 279 s and 252 s of the two chains and its
mask and wire comparisons 176 s and 142 s; the mutants of revision 0x02
took 275 s and 273 s.

The next session's landing run on f3e6700 failed in ``jerez_chn``'s route
stage: the router could not write its parasitics, the disk being full of
the machine's own builds. ``.ci/run`` now fails at its start below 24 GB
free. Dry runs of that session, each on a clean clone with an empty
``HOME``:

* 999b6a8, beside ``jerez_chn``'s release run: 8 of 9 steps passed; the
  six-lane proof ``align_read_unreset`` timed out at 1,800 s.
* 9ef7fcd, alone: 9 of 9 steps, 2,092 s; that proof took 1,134 s.
* 2491cfa (3,600 s time-out), alone: the eight-lane proof had no answer
  after 2,250 s, and the run was stopped by its process group.
* 307d6f1 (a timed-out proof runs again, up to three runs of 1,200 s),
  alone: 9 of 9 steps passed and 0 failed, 24 of 24 checks in each
  chain, 2,398 s (40 min 0 s with the package set-up). The eight-lane
  ``align_read_unreset`` timed out in its first run and passed in its
  second (1,343 s in all); every other proof passed in its first run.
