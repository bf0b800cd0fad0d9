The derivative jerez_chn_l6, first synthesis to first route
============================================================

The derivative is the top RTL file read with ``JEREZ_CHN_L6``: six lanes,
ten macros and the planned lane map. These runs took it from its first
synthesis to a routed layout with its own layer table, in the flow that
builds ``jerez_chn``, and rebuilt ``jerez_chn`` from that flow.

First synthesis
---------------

``make synth LEVEL=jerez_chn_l6`` on the RTL of b871be5 and the synthesis
script of 62f0b6b ended with
``synthesis: 89856 logic cells, 4282 buffers, 14 ties, 10 macros``, 94,152
cells in all. The plan expected about 95,000, with about 54,700 outside
the lanes and 6,700 a lane, from the first synthesis of six lanes in the
project's first runs. Per module (``synth_cells.tsv``, logic cells, then
buffers and ties):

.. list-table::
   :header-rows: 1

   * - instances
     - logic
     - buffers and ties
     - all cells
   * - one lane (``u_corr/g_lane[i].u_lane``), each of six
     - 6,382
     - 313
     - 6,695
   * - the rest of ``u_corr`` (band sums, scaling, broadcast)
     - 5,135
     - 275
     - 5,410
   * - mixers ``u_mix0..2``
     - 15,454
     - 756
     - 16,210
   * - decimators ``u_dec0..2``
     - 16,438
     - 567
     - 17,005
   * - equalizers, table, alignment buffers, blender
     - 10,845
     - 515
     - 11,360
   * - ring, registers, sweep control, resets, clock gates and top
     - 3,692
     - 305
     - 3,997
   * - whole block
     - 89,856
     - 4,296
     - 94,152

Outside the lanes the block has 53,982 cells against the plan's 54,700,
and a lane 6,695 against 6,700. The locked ceiling is 190,000 with a size
ratio of 1.0. Synthesis's own layout estimate missed 8 ns by 1.17 ns on a
lane's product path; as for ``jerez_chn``, placement closed with margin
(below).

Outline and floorplan
---------------------

The floorplan stage with ``jerez_chn``'s outline counted 1,817,401 um2 of
cells after scan (13,731 flops) and 819,731 um2 of macros, 54.12% of that
core. The specification's rule then gave the derivative's own outline
(specification, section *Floorplan*): die 2501.28 x 1803.06 um, core
2440.80 x 1742.58 um, aspect 1.401, 62.00% at the start. With it:

.. code-block:: text

   outline: core 2440.80 x 1742.58 um (aspect 1.401), die 2501.28 x 1803.06 um
   outline: cells 1817401 um2 after scan (13731 flops), macros 819731 um2, utilization 62.00%
   region west   x    30.2 to   660.2 um  free   973400 um2  its units   596807 um2  at their own density  61.3%
   region middle x   660.2 to  1765.5 um  free  1478900 um2  its units   880516 um2  at their own density  59.5%
   region east   x  1765.5 to  2471.0 um  free   483000 um2  its units   244670 um2  at their own density  50.7%

The floorplan check passes on the placed derivative and fails on each of
its four bad cases, the widened die (2501.76 um against 2501.28) among
them.

First route, with jerez_chn's layer table
-----------------------------------------

A new level has no table of its own until it has been routed and
extracted, so the first route ran with ``LAYER_RC_TABLE=flow/layer_rc.tcl``
(commit 1316d66). It routed with no router violation in 3 min 15 s on four
threads. That route gives the measurement of ``jerez_chn``'s table on a
block it was not fitted to, in a layout made with it:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``jerez_chn``'s table on the derivative
   * - median of the capacitance error
     - within 5%
     - -1.5%
   * - 95th percentile of its size
     - 15%
     - 25.0%
   * - worst setup slack, global route against extracted
     - within 0.2 ns
     - 0.008 ns

``make layer-rc-fit`` on that route then wrote ``flow/layer_rc_l6.tcl``.
The fitted capacitances lie within 3% of ``jerez_chn``'s on every layer
(Metal3 +2.7%, Metal1 -1.7%, the others within 1.2%), as expected of the
same kit, stack and cell mix.

Route with the derivative's own table
-------------------------------------

From placement on, the stages ran again with the level's own table
(commit d1f9421):

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack, ``jerez_chn``'s table
     - setup slack, own table
   * - placement
     - +1.019 ns
     - +1.124 ns
   * - after the tree
     - +0.961 ns
     - +1.011 ns
   * - global route
     - +0.873 ns
     - +0.990 ns
   * - routed, extracted
     - +0.865 ns
     - +1.001 ns
   * - hold after routing
     - +0.063 ns
     - +0.068 ns
   * - layer RC median, 95th percentile, slack error
     - -1.5%, 25.0%, 0.008 ns
     - -0.4%, 25.0%, -0.011 ns

The two runs differ only by the table, and the placer and the repairs
respond to small changes of the wire load, so part of the difference in
slack is noise of the flow. Both close every margin.

The 95th percentile misses 15% with either table, at the same 25% that
``jerez_chn`` shows. The cause is the one found for ``jerez_chn`` (layer
RC study record): the spread of coupling between neighbours on a layer,
which only detailed routing sets. It stands in ``signoff/pending`` under
the derivative's own key, ``layer_rc_l6``. The cross measurement of
``make layer-rc-cross`` on the derivative's own-table route reads
``jerez_chn``'s table at -0.9%, 24.7% and -0.016 ns.

Global routing left 242 gcell edges over their adjusted capacity by 364
tracks, all with free tracks (``jerez_chn``: 28 edges by 28), scattered
over the mixers and the west edge of the alignment column. Detailed
routing ended with no violation, and no antenna violation.

Sign-off checks before the bench was ready
------------------------------------------

With the six-lane vectors still being written, the sign-off command ran on
this layout with every check that needs no bench run
(``--only size,equiv,rtl,structure,crossings,placement,macros,grid,routing,
antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,drc,lvs``). All 20 passed in 15 min 26 s:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 205 s
   PASS  routing      6 of 6 items passed, 737 s
   PASS  drc          3 of 3 items passed, 879 s
   PASS  lvs          12 of 12 items passed, 899 s
   PASS  rtl          7 of 7 items passed, 917 s
   SIGNOFF PARTIAL jerez_chn_l6 (not signed off): 20 passed; not run: lock, design, bench,
   coverage, mutants, gatesim, frozen, power, ir, rebuilt, levels, goals, faults, record

jerez_chn rebuilt from the level flow
-------------------------------------

``make eco-gds`` with the default level, in the working build with the
level flow of ca182f5, gave release 1.0's files unchanged
(``make release-compare``):

.. code-block:: text

   SAME synth.v a0a5117a8a0511832c774634a8c76be96f58e735295c2327b9badd8ea1995229
   SAME 6_eco.def 1d72a67dc47f5cf0b12dc4e67dd88bd176ea31000b45ee68a8cf6b3a015cb148
   SAME 6_eco.v 5c48a1d19ef09c9c33a9d5502556fbefa4ed98b3e6f57a8d9ad625614b5dda9c
   SAME 6_eco.gds d40ada8dc14ba59b50aaaeac08e102f095dc2ff6aef57faf14604a0e4abaadb6
   PASS release compare: build/jerez_chn equals runs/jerez_chn-1.0.sha256

The GDS is compared with the dates of its library and structure records
set to zero, since the merge writes the time of the run there. The final
run's and the release run's GDS of 1.0 differed in those bytes alone.
``make release-compare-bad`` fails on a netlist copy with one cell renamed
and on a GDS copy with one byte changed.
