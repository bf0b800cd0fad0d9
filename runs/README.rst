Runs
====

One row per run that decided something. Figures come from the run's own
reports at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of
setup uncertainty. The first runs, up to the first route, timed placement
on the flow's placeholder wire RC; later runs use layer values fitted to
extraction of this block.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - first synthesis, 6 lanes
     - 33466cc
     - synthesis
     - -0.72 (synthesis estimate)
     -
     -
     -
     -
     - 94,694 cells
   * - first placement, 6 lanes
     - 298d146
     - detailed placement
     - +1.110
     - 0
     - not checked
     -
     -
     - 1,819,446 (63.97%)
   * - placement, 8 lanes
     - ad2f7e4
     - detailed placement
     - +1.219
     - 0
     - 26 hold buffers inserted
     -
     -
     - 2,238,618 (64.8%)

   * - first route, 8 lanes
     - 0484eee
     - GDS
     - +0.468 (extracted, nominal)
     - 0
     - +0.064
     - 12 gcells over adjusted capacity
     - 0
     - 2,324,450 (66.6%)
   * - sign-off run 1
     - 0484eee
     - sign-off
     - +0.586
     - 0
     - +0.102
     -
     - 0 (DRC, LVS pass)
     - 2,304,900
   * - ECO stage, skew bound
     - 8e0e52c
     - GDS after ECO
     - +0.460
     - 0
     - +0.111
     - 12 gcells over adjusted capacity
     - 0
     - 2,329,791 (66.7%)
   * - final sign-off run
     - 06d9dde
     - SIGNOFF PASS
     - +1.169
     - 0
     - +0.086
     - 12 gcells over adjusted capacity
     - 0 (DRC, LVS pass)
     - 2,341,643 (66.9%)

   * - layer table fitted at global route (build l9)
     - 0eb61ee
     - GDS after ECO
     - +0.988
     - 0
     - +0.096
     - 4 gcells over adjusted capacity
     - 0
     - 2,324,359 (66.6%)
   * - RTL without duplicate registers (build l10)
     - 0e7b551
     - ECO stage
     - +0.890
     - 0
     - +0.097
     - 14 gcells over adjusted capacity
     - 0
     - 2,322,459 (66.5%)
   * - first try of the final run, stopped: the tree started at -0.250 ns
     - b06e787
     - ECO stage
     - +0.834
     - 0
     - +0.093
     - 10 gcells over adjusted capacity
     - 0
     - 2,338,834 (66.9%)
   * - final sign-off run, release candidate
     - eb33bcc
     - SIGNOFF PASS
     - +1.216
     - 0
     - +0.091
     - 27 gcells over adjusted capacity
     - 0 (DRC, LVS pass)
     - 2,340,483 (66.9%)
   * - release run of the sign-off command, layout rebuilt from a clone
     - ee0c017
     - SIGNOFF PASS (release)
     - +1.216
     - 0
     - +0.091
     - 27 gcells over adjusted capacity
     - 0 (DRC, LVS pass)
     - 2,340,483 (66.9%)

The derivative ``jerez_chn_l6`` and the landing checks of both levels:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - derivative, first synthesis
     - b871be5
     - synthesis
     - -1.17 (synthesis estimate)
     -
     -
     -
     -
     - 94,152 cells
   * - derivative, first route, jerez_chn's layer table
     - 1316d66
     - routed
     - +0.865
     - 0
     - +0.063
     - 262 gcell edges over adjusted capacity
     - 0
     - 2,013,630 (66.6%, global route)
   * - derivative, own layer table
     - d1f9421
     - GDS after ECO
     - +1.001
     - 0
     - +0.105
     - 242 gcell edges over adjusted capacity
     - 0
     - 2,016,107 (66.7%)
   * - derivative, sign-off checks without the bench
     - d1f9421
     - SIGNOFF PARTIAL, 20 of 20 passed
     - +1.066
     - 0
     - +0.099
     -
     - 0 (DRC, LVS pass)
     -
   * - landing checks of both levels, side by side (1315 s on 15 cores)
     - 907b52d
     - routed, both levels
     - +1.020 and +1.001
     - 0
     - +0.079 and +0.068
     -
     - 0
     -

   * - release 1.1 final run, ``jerez_chn`` (layout equal to 1.0's)
     - d917666
     - SIGNOFF PASS
     - +1.216
     - 0
     - +0.091
     - 28 gcell edges over adjusted capacity
     - 0 (DRC, LVS pass)
     - 2,340,483 (66.9%)
   * - release 1.1 final run, ``jerez_chn_l6``
     - d917666
     - SIGNOFF PASS
     - +1.066
     - 0
     - +0.099
     - 242 gcell edges over adjusted capacity
     - 0 (DRC, LVS pass)
     - 2,016,107 (66.7%)
   * - release runs of the sign-off command, both levels
     - d917666
     - SIGNOFF PASS (release), 30 checks each
     - +1.216 and +1.066
     - 0
     - +0.091 and +0.099
     -
     - 0 (DRC, LVS pass)
     -
   * - congestion: lane beside the alignment stack, mixers padded, both
       levels
     - ac94873
     - GDS after ECO, both levels
     - +0.959 and +0.854
     - 0
     - +0.103 and +0.088
     - 5 and 6 gcell edges over adjusted capacity (were 28 and 242)
     - 0
     - 2,317,517 (66.4%) and 2,009,203 (66.5%), global route
   * - spare cells, revision cells, 7-sink leaves, with the lane and
       padding, both levels
     - b02d5a8
     - GDS after ECO, both levels
     - +1.107 and +0.965
     - 0
     - +0.104 and +0.100
     - 48 and 69 gcell edges over adjusted capacity
     - 0
     - 2,374,872 (67.6%) and 2,054,039 (67.6%)
   * - whole sign-off of that layout, both levels
     - b02d5a8 (layout), 09cb165 (configuration)
     - SIGNOFF FAIL on ``record`` alone (wire length 5.7% and 3.6% over
       release 1.1's recorded figure)
     - +1.211 and +1.105
     - 0
     - +0.092 and +0.104
     -
     - 0 (DRC, LVS pass)
     - 2,374,900 and 2,054,000
   * - spare clusters kept out of every soft blockage (not kept)
     - 09cb165 with an uncommitted change to ``flow/spares.tcl``
     - GDS after ECO, both levels; spare check fails its reach
     - +0.990 and +0.978
     - 0
     - +0.104 and +0.100
     - 29 and 11 gcell edges over adjusted capacity
     - 0
     -
   * - rehearsal of a metal-only change, both levels (not released)
     - cbd2b2e
     - ten sign-off checks in two runs each, all pass
     - +0.980 and +1.114
     - 0
     - +0.101 and +0.080
     -
     - 0 (DRC, LVS pass)
     - no cell added, moved or resized
   * - release 1.2 final run, ``jerez_chn``
     - a59d392
     - SIGNOFF PASS
     - +1.211
     - 0
     - +0.092
     - 48 gcell edges over adjusted capacity
     - 0 (DRC, LVS pass)
     - 2,374,872 (67.6%)
   * - release 1.2 final run, ``jerez_chn_l6``
     - a59d392
     - SIGNOFF PASS
     - +1.105
     - 0
     - +0.104
     - 69 gcell edges over adjusted capacity
     - 0 (DRC, LVS pass)
     - 2,054,039 (67.6%)
   * - release 1.2 rehearsal in the final run, both levels (not released)
     - a59d392
     - ten sign-off checks pass on both levels (``jerez_chn`` run again
       alone after the kernel stopped it for memory)
     - +1.211 and +1.105
     - 0
     - +0.092 and +0.104
     -
     - 0 (DRC, LVS pass)
     - no cell added, moved or resized
   * - release runs of the sign-off command, both levels
     - a59d392
     - SIGNOFF PASS (release), 30 checks each
     - +1.211 and +1.105
     - 0
     - +0.092 and +0.104
     -
     - 0 (DRC, LVS pass)
     -
   * - landing checks of both levels, side by side (1297 s on 15 cores)
     - c40b130
     - ECO stage, both levels, spare check
     - +1.107 and +0.965
     - 0
     - +0.104 and +0.100
     -
     - 0
     -
   * - revision 0x02 trial, both levels, without the function group
     - e46a3dd, then 330fd3b for ``jerez_chn``
     - 23 checks pass on ``jerez_chn_l6``; ``jerez_chn`` failed fanout
       (9 on one clear net), then 23 pass
     - +1.211 and +1.105
     - 0
     - +0.092 and +0.104
     -
     - 0 (DRC, LVS pass)
     - no cell added, moved or resized
   * - release 1.3 final run, ``jerez_chn`` (revision 0x02)
     - 9fdec06
     - SIGNOFF PASS, 30 checks (run again after the kernel stopped the
       first for memory)
     - +1.211
     - 0
     - +0.092
     -
     - 0 (DRC, LVS pass)
     - 2,374,872 (67.6%), 79 nets rerouted
   * - release 1.3 final run, ``jerez_chn_l6`` (revision 0x02)
     - 9fdec06
     - SIGNOFF PASS, 30 checks
     - +1.105
     - 0
     - +0.104
     -
     - 0 (DRC, LVS pass)
     - 2,054,039 (67.6%), 73 nets rerouted
   * - release 1.3 release runs of the sign-off command, both levels
     - 9fdec06
     - SIGNOFF PASS (release), 31 checks each, record 19 of 19
     - +1.211 and +1.105
     - 0
     - +0.092 and +0.104
     -
     - 0 (DRC, LVS pass)
     - no cell added, moved or resized
   * - release 1.4, the kit's extra and density rules on the 1.3 layouts
     - 402a0d2
     - DRC with extra and density rules (51 min 31 s on ``jerez_chn_l6``,
       65 min 6 s): no marker of the extra rules on either level
     -
     -
     -
     -
     - every judged layer but GatPoly below its density minimum
     - 1.3's
   * - release 1.4, first whole sign-off of the filled ``jerez_chn_l6``
     - 4024b22 fill
     - 28 passed, density rules open, ``nets_rerouted`` 1 (the fill), record
       row missing
     - +1.105 (extraction without fill)
     - 0
     - +0.104
     -
     - 0 but M2.j, M2Fil.h, M3.j
     - no cell added, moved or resized; 925,022 fill shapes
   * - release 1.4, extra rules on the filled ``jerez_chn_l6``, first fill
     - 4024b22 fill
     - DRC with extra and density rules (53 min 50 s); fill script fixed
       in d57b156
     -
     -
     -
     -
     - 393 fill-space pairs on Metal1 to Metal5 (M1Fil.b to M5Fil.b), 8 on
       TopMetal1, and the density rules
     - no cell added, moved or resized
   * - release 1.4 final run, ``jerez_chn`` (revision 0x02 filled)
     - d546cc9
     - SIGNOFF OPEN, 28 passed, density rules and ``nets_rerouted`` listed
     - +1.211 (without fill), +0.998 with grounded fill (own check)
     - 0
     - +0.092 (sign-off), +0.096 worse of both (own check)
     -
     - 0 but M2.j, M2Fil.h, M3.j
     - 2,374,872 (67.6%), no cell added, moved or resized
   * - release 1.4 final run, ``jerez_chn_l6`` (revision 0x02 filled)
     - d546cc9
     - SIGNOFF OPEN, 28 passed, density rules and ``nets_rerouted`` listed
     - +1.105 (without fill), +0.891 with grounded fill (own check)
     - 0
     - +0.104 (sign-off), +0.100 worse of both (own check)
     -
     - 0 but M2.j, M2Fil.h, M3.j
     - 2,054,039 (67.6%), no cell added, moved or resized
   * - release 1.4, extra rules on the filled ``jerez_chn_l6``
     - d546cc9 fill
     - DRC with extra and density rules (48 min 35 s): no marker of the
       extra rules
     -
     -
     -
     -
     - 0 but M2.j, M2Fil.h, M3.j
     - no cell added, moved or resized
   * - release 1.4, extra rules on the filled ``jerez_chn``
     - d546cc9 fill
     - DRC with extra and density rules (65 min 40 s): no marker of the
       extra rules
     -
     -
     -
     -
     - 0 but M2.j, M2Fil.h, M3.j
     - no cell added, moved or resized
   * - release 1.4 release run, ``jerez_chn_l6``
     - d546cc9
     - SIGNOFF FAIL (release), 29 passed, failed drc and goals (the open
       items), record 19 of 19
     - +1.105 (without fill)
     - 0
     - +0.104
     -
     - 0 but M2.j, M2Fil.h, M3.j
     - no cell added, moved or resized
   * - release 1.4 release run, ``jerez_chn``
     - f3e6700 (files of d546cc9's fill)
     - SIGNOFF FAIL (release), 29 passed, failed drc and goals (the open
       items), record 19 of 19
     - +1.211 (without fill)
     - 0
     - +0.092
     -
     - 0 but M2.j, M2Fil.h, M3.j
     - no cell added, moved or resized
   * - release 1.4, second whole ``make signoff``, both levels
     - 1e6efdc
     - 13 of 13 steps each, SIGNOFF OPEN (drc density rules, goals), same
       1.4 hashes, 86 min 27 s
     - +1.211 and +1.105 (without fill)
     - 0
     - +0.092 and +0.104
     -
     - 0 but M2.j, M2Fil.h, M3.j
     - no cell added, moved or resized
   * - release 1.5, extra rules on the filled ``jerez_chn_l6``, first fill by shape
     - 2b9e94e fill
     - DRC with extra and density rules (55 min 13 s, 6.8 GB): 1,946, 1,006
       and 188 width and 1,148, 429 and 83 space markers of Metal2 to
       Metal4 fill; every density rule met
     -
     -
     -
     -
     - M2Fil.a1/b, M3Fil.a1/b, M4Fil.a1/b
     - no cell added, moved or resized
   * - release 1.5, extra rules on the filled ``jerez_chn_l6``
     - b8b7c44
     - DRC with extra and density rules (74 min 16 s, 6.8 GB, beside other
       runs): no marker
     -
     -
     -
     -
     - 0
     - no cell added, moved or resized
   * - release 1.5, extra rules on the filled ``jerez_chn``
     - b8b7c44
     - not finished: four attempts beside other runs, three stopped by
       their memory guard and one by hand; one rule deck ended, no marker
     -
     -
     -
     -
     - open
     - no cell added, moved or resized
   * - release 1.5 final run, ``jerez_chn`` (revision 0x02 filled by shape)
     - b8b7c44
     - SIGNOFF PASS with the density rules, 30 passed; 14 of 15 own steps,
       revision 0x02's equivalence without an answer in 1,200 s
     - +1.211 (without fill), +0.964 with grounded fill (own check)
     - 0
     - +0.092 (sign-off), +0.096 worse of both (own check)
     -
     - 0
     - 2,374,872 (67.6%), no cell added, moved or resized
   * - release 1.5 final run, ``jerez_chn_l6`` (revision 0x02 filled by shape)
     - b8b7c44
     - SIGNOFF PASS with the density rules, 30 passed; 16 of 16 own steps
     - +1.105 (without fill), +0.849 with grounded fill (own check)
     - 0
     - +0.104 (sign-off), +0.100 worse of both (own check)
     -
     - 0
     - 2,054,039 (67.6%), no cell added, moved or resized
   * - release 1.5 release run, ``jerez_chn_l6``
     - b8b7c44
     - SIGNOFF PASS (release), 31 passed, record 19 of 19
     - +1.105 (without fill)
     - 0
     - +0.104
     -
     - 0
     - no cell added, moved or resized
   * - release 1.5 release run, ``jerez_chn``
     - b8b7c44
     - SIGNOFF PASS (release), 31 passed, record 19 of 19
     - +1.211 (without fill)
     - 0
     - +0.092
     -
     - 0
     - no cell added, moved or resized
   * - release 2.0 final run, ``jerez_chn`` (revision 0x03, filled)
     - 9f03928
     - SIGNOFF PASS, 30 checks with the density rules; own steps 31
       passed, 2 failed before their misses were listed
     - +1.008 (sign-off), +0.789 with grounded fill (own check)
     - 0
     - +0.106 (sign-off), +0.100 worse of both (own check)
     - 93 gcell edges over adjusted capacity, with free tracks
     - 0
     - 2,367,908 (67.45%)
   * - release 2.0 final run, ``jerez_chn_l6`` (revision 0x03, filled)
     - 9f03928
     - SIGNOFF PASS, 30 checks with the density rules; own steps 33
       passed, 1 failed before its miss was listed
     - +1.132 (sign-off), +0.930 with grounded fill (own check)
     - 0
     - +0.089 (sign-off), +0.100 worse of both (own check)
     - 65 gcell edges over adjusted capacity, with free tracks
     - 0
     - 2,061,358 (67.74%)
   * - release 2.0, extra rules on the filled ``jerez_chn``
     - 9f03928 fill (equal to the 2.0 hashes)
     - DRC with extra and density rules (69 min 20 s): no marker of the
       extra rules
     -
     -
     -
     -
     - 0
     - no cell added, moved or resized

Records
-------

* ``2026-12-25-first-synthesis.rst``: per-module cell counts and the
  choice of eight lanes.
* ``2026-12-25-placement-eight-lanes.rst``: the floorplan for eight lanes
  and the first placed timing.
* ``2026-12-25-first-route-and-signoff.rst``: the first route to GDS, the
  first whole sign-off run, its failures and their fixes.
* ``2026-12-25-measured-targets.rst``: clock skew and insertion, idle power
  and gating share, layer RC correlation and TopMetal2 spacing on the routed
  block.
* ``2026-12-25-final-signoff.rst``: the final ``make signoff`` run, excerpts
  of the sign-off report and the project's own checks.
* ``2026-12-25-layer-rc-study.rst``: the tail of the layer RC error, one
  definition of the judged figure, and three attempts on the 95th percentile.
* ``2026-12-25-stage-margins.rst``: the setup slack of every stage against
  its margin, for every run that recorded them.
* ``2026-12-25-release-signoff.rst``: the final ``make signoff`` run on
  eb33bcc, and the release run of the sign-off command.
* ``2026-12-25-derivative-l6.rst``: the derivative's first synthesis
  against the plan, its outline, its first route with ``jerez_chn``'s
  layer table and the route with its own, and ``jerez_chn`` rebuilt from
  the level flow.
* ``2026-12-25-release-1.1.rst``: the final ``make signoff`` of both levels
  on d917666, their release runs, worst paths, and the landing checks of
  both levels side by side.
* ``2026-12-26-congestion.rst``: the causes of the global-route overflow
  beside the alignment stack and in the mixers, the lane and padding
  that remove most of it, and what the spare clusters added back.
* ``2026-12-26-release-1.2.rst``: the final ``make signoff`` of both levels
  on a59d392 with the rehearsal, the release runs and the worst paths.
* ``2026-12-26-rehearsal.rst``: the rehearsal of a metal-only change on
  the release 1.2 base of both levels, its picks, wire, timing before and
  after, and its sign-off and own checks.
* ``2026-12-26-revision-0x02.rst``: the trial runs of revision 0x02, the
  fanout miss and its fix, the joint choice of scan chains and the own
  checks fixed for a changed layout.
* ``2026-12-26-release-1.3.rst``: the final ``make signoff`` of release
  1.3 on 9fdec06, its reruns, the release runs and the own checks of the
  changed layouts.
* ``2026-12-26-release-1.4.rst``: the kit's extra and density rules on
  the 1.3 layouts, the fill's trials and keep-outs, timing with fill, the
  sign-off of the filled layouts with the density rules, the extra rules
  on them, and the final ``make signoff`` of release 1.4.
* ``2026-12-27-release-1.5.rst``: the room that can take fill, the fill of
  Metal2 to Metal4 by shape, its faults and fixes, timing with fill with
  slew and capacitance, the clear and redraw of a later change, the kit's
  extra rules on the filled layouts, and the final ``make signoff`` of
  release 1.5.
* ``2026-12-27-release-2.0.rst``: revision 0x03 built anew on both levels,
  the four faults of revision 0x02 and their repairs, the new tests and
  their failures without the repairs, the layout and the fill, the final
  ``make signoff`` and the landing checks.
