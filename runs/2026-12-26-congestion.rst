Congestion at global route
==========================

Release 1.1 routed clean on both levels, but its global route left gcell
edges over their adjusted capacity: 242 edges by 364 tracks on
``jerez_chn_l6`` and 28 by 28 on ``jerez_chn``, all with free tracks. We
read the derivative's congestion report (``5_route.congestion.rpt``), the
gcell usage of each layer, the cell and pin density per gcell and the
route guides, and found two causes. Both levels now take the same fix in
the floorplan and the placement.

The alignment stack
-------------------

216 of the derivative's 223 report entries, 356 of its 364 tracks, lie
beside and just below the lowest alignment macro. They are vertical, and
sit in two places: along the die margin east of ``u_align2`` (x 2470 to
2500 um, y 740 to 960 um) and at the macro's south-west corner (x 1500 to
1780 um, y 730 to 820 um). A global route of ``4_cts.odb`` with the flow's
layer adjustments, without timing, put 324 of its 361 overflow tracks on
Metal2 and 23 on Metal4.

.. code-block:: text

   [INFO GRT-9010] 242 gcell edges exceed the adjusted capacity by 364 tracks; all have free tracks.
   violation type: Vertical congestion
       comment: capacity:7 usage:12 congestion:5
       bbox = (1756.8000, 756.0000) - (1764.0000, 763.2000) on Layer -
   violation type: Vertical congestion
       comment: capacity:24 usage:28 congestion:4
       bbox = (2491.2000, 748.8000) - (2498.4000, 756.0000) on Layer -

The nets named there are the macros' read data on their way south (most
through the repair's buffer chains from ``max_cap`` buffers at the
pins), the table's 48 read-data bits to the equalizers and registers, the
registers' write data to the table, and the local nets of ``u_eq0``,
which placement put at that corner. The stack blocks Metal1 to Metal4 over
its macros and Metal5 runs east-west, so a wire from a pin channel to the
logic south of the stack can only pass the 20 um halo on its west side,
the cells beyond it or the 30 um die margin. The east column has no rows
beside its macros, and on the derivative the alignment, equalizer and
table logic all sit south of the stack (the capture flops of
``u_align0`` at y 470 to 640 um, for pins at y 1350 um). About 360 nets
cross the level of ``u_align2`` there, and 300 on ``jerez_chn``.

The global router gives Metal2 and Metal4 together 2.5 tracks per um
after the layer adjustments (35% and 85% of a 0.48 um pitch), so the halo
and the margin hold about 125 of these nets. The rest went through cells
whose own pins already took most of Metal2. Cell density at the corner was
0.56 and pin density 0.145 per um2, no more than elsewhere in the middle
region, so the load there was through traffic. ``jerez_chn`` has the same
structure, but its equalizers landed next to the table, which kept the
table's traffic off the stack.

The fix is a lane 100 um wide on the west side of the stack, a soft
placement blockage from the bottom of the table's channel down to the end
of the lowest alignment channel. The 240 nets left over at 2.5 tracks per
um need 96 um. Soft, the lane keeps global placement out and still takes
repair buffers.

The mixers
----------

The rest of the derivative's entries, and a few of ``jerez_chn``'s, lie in
the mixers, one or two tracks over where cells of ``u_mix0`` to ``u_mix2``
meet. With the lane alone, placement moved, and the last route left 50
edges on ``jerez_chn`` and 15 on the derivative. Of their 48 and 14 report
entries, 33 and 8 lie in the mixers.
The mixers' sine tables and complex multipliers are built of small gates,
with 0.27 pins per um2 of cell area against 0.19 for the rest of the
block, so at the common target density their pins fill Metal2. In the
lane-alone run of ``jerez_chn`` the worst spot (x 324 to 497 um, y 1303 to
1353 um, where ``u_mix0`` meets ``u_mix1``) held 0.27 pins per um2 at a
cell density of 0.73, where the lanes hold 0.10 to 0.17 at about the same
density. Each mixer cell now keeps one free site on either side in
placement, which adds 3.6 um2 to a mean of 14.1 um2 and brings the mixers
to 0.21 pins per um2.

Results
-------

The runs before are the flow on efcfc7b, which gave release 1.1's
figures again on both levels. The runs after are the flow on ac94873.
Overflow is given for the first global route and for the last one, after
repair. The slack columns are ``make stage-margins`` (closed at
placement, after the tree and at global route) and the routed slack.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - overflow, first route
     - overflow, last route
     - placement, tree, global (ns)
     - routed setup, hold (ns)
     - router violations
   * - ``jerez_chn_l6``
     - before
     - 278 edges, 557 tracks
     - 242 edges, 364 tracks
     - 1.124, 1.011, 0.990
     - 1.001, 0.068
     - 0
   * - ``jerez_chn_l6``
     - lane alone
     - 49 edges, 52 tracks
     - 15 edges, 15 tracks
     - 1.154, 1.016, 0.976
     - 0.993, 0.051
     - 0
   * - ``jerez_chn_l6``
     - after
     - 12 edges, 13 tracks
     - 6 edges, 6 tracks
     - 1.052, 0.960, 0.835
     - 0.854, 0.075
     - 0
   * - ``jerez_chn``
     - before
     - 28 edges, 28 tracks
     - 28 edges, 28 tracks
     - 1.198, 1.071, 1.043
     - 1.020, 0.079
     - 0
   * - ``jerez_chn``
     - lane alone
     - 50 edges, 53 tracks
     - 50 edges, 53 tracks
     - 1.188, 1.027, 0.976
     - 0.961, 0.052
     - 0
   * - ``jerez_chn``
     - after
     - 8 edges, 9 tracks
     - 5 edges, 5 tracks
     - 1.150, 0.999, 0.923
     - 0.959, 0.068
     - 0

Every margin held through the next stage on both levels. The lowest
start of a next stage was the derivative's global route at 0.646 ns,
against 0.858 ns before. The padding costs the derivative about 0.15 ns,
and its worst routed path is now inside ``u_mix0`` (``cosine[14]`` to
``product_i_cosine[27]``). Of the six edges left on the derivative, five
lie at the foot of the lane by the south-west corner of ``u_align2`` and
one in ``u_mix1``. Each is one track over.

The lane-alone runs came from the same scripts with the padding left out,
in build folders of their own. The tree, routing and ECO stages ran again
after the shift constraints' comment on ``ring_rst_n`` changed (5264a98),
and gave the same overflow and slack on both levels. The ECO stage closed
at 0.854 ns (hold 0.088 ns) on the derivative and 0.959 ns (hold
0.103 ns) on ``jerez_chn``, and its router found no violation.

With the spare cells
--------------------

The flow with the spare clusters, the revision pairs and the 7-sink clock
leaves, merged with the lane and the padding (b02d5a8), left more edges
over their adjusted capacity than the lane and padding alone:

.. code-block:: text

   jerez_chn     [INFO GRT-9010] 48 gcell edges exceed the adjusted capacity by 141 tracks; all have free tracks.
   jerez_chn_l6  [INFO GRT-9010] 69 gcell edges exceed the adjusted capacity by 75 tracks; all have free tracks.

Detailed routing stayed clean on both levels. Nearly all of the new edges
are vertical and lie along the core's east edge beside the middle and
lowest alignment macros (on ``jerez_chn`` 31 of 48 report entries east of
x = 2590 um, between y = 800 and 1100 um; on the derivative 61 of 69 east
of x = 2390 um). That is where the wires of the shared pin channel of
``u_align1`` and ``u_align2`` turn south past the stack, and where the
grid points that fall on those macros put their clusters: two on
``jerez_chn`` at the channel's east end (``spare_18_8`` and
``spare_18_10``) and one just south of the stack at the core's edge
(``spare_18_6``).

One attempt kept every cluster out of every soft blockage, the pin
channels and the lane included, with an uncommitted change to
``flow/spares.tcl`` on 09cb165. It took the overflow to 29 and 11 edges,
but no row of the alignment column lies outside a soft blockage, so its
row positions were left up to 885 um from a spare and the spare check
failed its reach. It was not kept. The clusters stay in the pin channels,
and the overflow above stands as the figure of both levels. Closing it
needs a cluster place in the east column that leaves the channel's east
end free, which was not tried.

What was not checked
--------------------

* The sign-off command ran only ``slack``, ``electrical``, ``clocks``,
  ``constrained``, ``exceptions`` and ``sdc`` on the ECO layouts of
  18a2aa4, and all six passed on both levels. It read setup slack
  1.029 ns and hold 0.063 ns on the derivative, and 1.197 ns and 0.099 ns
  on ``jerez_chn``. Routing, DRC, LVS, power and the rest were not run.
* The layer RC figures of the routed runs (95th percentile 25.0% on the
  derivative and 24.6% on ``jerez_chn``) are recorded but were not
  compared with the release.
* The spare cells planned for release 1.2 were not in these runs. They
  add cells on a grid over the core, some inside the lane, and the whole
  flow must be judged again with them.
* The layout pictures in ``doc/`` still show release 1.1's placement.
* The 100 um lane was not narrowed to find the least that works, and no
  other density or layer setting was tried.
* The gcell usage by layer, the pin densities, the crossing counts and the
  pictures of congestion and placement came from short scripts run beside
  the flow on its databases. The project does not keep them.
