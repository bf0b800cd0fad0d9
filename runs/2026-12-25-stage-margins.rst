Stage margins
=============

Setup is closed with a margin at each stage, so that the next stage's loss
(the tree's insertion and skew, global routing's detours, extraction)
leaves the design met: 0.8 ns at placement, 0.5 ns after the clock tree and
0.25 ns after global route (specification, section *Timing budgets*; the
derivation is in the production flow document, section *Sizes and
margins*). ``tclsh flow/stage_margins.tcl BUILD`` makes the table below from
the stage summaries of one build, and ``make signoff`` fails when a margin
is missed or does not hold. Each figure is the worst setup slack at the slow
corner over both modes, from the stage's own estimate (placement and the
tree on the fitted layer values, global route on its routes, routed on
extraction with the kit's rules). "Next" is the slack with which the next
stage starts, before it repairs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - placement (0.8)
     - next: tree before repair
     - tree (0.5)
     - next: global route before repair
     - global route (0.25)
     - next: routed
     - every margin met and held
   * - release 1.2, final sign-off run, ``jerez_chn``
     - a59d392
     - 1.223
     - 1.086
     - 1.136
     - 0.483
     - 1.041
     - 1.107
     - yes
   * - release 1.2, final sign-off run, ``jerez_chn_l6``
     - a59d392
     - 1.103
     - 0.937
     - 0.980
     - 0.978
     - 0.933
     - 0.965
     - yes
   * - release 1.1, final sign-off run, ``jerez_chn`` (layout equal to 1.0's)
     - d917666
     - 1.198
     - 1.022
     - 1.071
     - 0.958
     - 1.043
     - 1.020
     - yes
   * - release 1.1, final sign-off run, ``jerez_chn_l6``
     - d917666
     - 1.124
     - 1.011
     - 1.011
     - 0.858
     - 0.990
     - 1.001
     - yes
   * - ``jerez_chn_l6``, first route with ``jerez_chn``'s layer table
     - 1316d66
     - 1.019
     - 0.937
     - 0.961
     - 0.814
     - 0.873
     - 0.865
     - yes
   * - final sign-off run, clock gates held during the tree
     - eb33bcc
     - 1.198
     - 1.022
     - 1.071
     - 0.958
     - 1.043
     - 1.020
     - yes
   * - first try of the final run, stopped after its layout
     - b06e787
     - 1.198
     - -0.250
     - 0.691
     - 0.618
     - 0.843
     - 0.839
     - no: placement did not hold
   * - RTL without duplicate registers (build l10)
     - 0e7b551
     - 1.234
     - -0.175
     - 0.918
     - 0.914
     - 0.913
     - 0.890
     - no: placement did not hold
   * - layer table fitted at global route (build l9)
     - 0eb61ee
     - 1.122
     - 0.951
     - 0.948
     - 0.897
     - 1.001
     - 0.988
     - yes
   * - final sign-off run
     - 06d9dde
     - 1.099
     - 0.793
     - 1.063
     - 0.965
     - 1.065
     - 0.974
     - yes
   * - earlier eight-lane builds (l8c, l8b, l8)
     - not recorded
     - 1.160, 1.179, 1.168
     - 0.937, 1.109, 1.047
     - 1.028, 1.118, 1.144
     - 0.941, 1.117, 1.089
     - 0.987, 1.095, 1.107
     - 0.388, 0.579, 0.461
     - yes

The builds l8, l8b and l8c were made on this day before the ECO stage and
the skew bound were in place; their databases are still on the build
machine, but the commit each was made from was not written down, so they
are given for the trend only. In them the routed slack fell 0.5 to 0.6 ns
below the global-route figure. Since the layer values came from extraction
of this block (06d9dde and later) it falls by 0.01 to 0.09 ns, so the 0.25 ns
margin at global route now covers extraction with room in hand.

The tree costs the most. It took 0.306 ns from the placed slack in the
06d9dde run and 0.171 ns in build l9, against the 0.3 ns that the
difference between the placement and tree margins allows for it. Its own
repair then restored the slack, so the tree's margin of 0.5 ns was met with
0.45 to 0.57 ns to spare.

Once the duplicate registers were gone from the RTL (build l10 and the
first try of the final run), the tree started below zero: -0.175 and
-0.250 ns on the enable of a correlator lane's clock gate. The tree builder
had moved each lane's gate from beside its enable logic, in the middle of
the die, to the middle of its lane, 700 um away, and the enable's driver
(an ``o21ai_1``) then drove 0.149 pF with a slew of 2.2 ns. The repair after
the tree mended it (+0.691 ns), but the placement margin had not held, so
that run was stopped after its layout and not signed off. The tree stage now
holds the clock gates at their placed spots while it builds (commit
eb33bcc). On the same placement the tree then started at +1.022 ns and
closed at +1.071 ns, with the skew at 0.320 ns (was 0.400) and the insertion
at 2.470 ns (was 2.289). In the final run every margin was met and held, and
the tree took 0.176 ns from the placed slack.

The derivative holds every margin with the same scripts and no setting of
its own. Its tree cost less than ``jerez_chn``'s (0.113 ns from the placed
slack against 0.176 ns), and global routing cost a little more before its
repair (0.153 ns against 0.113 ns). With ``jerez_chn``'s layer table its
first route closed each stage some 0.1 ns lower, still with every margin
held.
