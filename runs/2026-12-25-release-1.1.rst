Release 1.1: final sign-off of both levels
==========================================

``make signoff`` ran in a fresh clone of commit d917666 with an empty
build folder, first for ``jerez_chn`` and then for ``jerez_chn_l6``: each
level from the kit set-up to the GDS after the ECO stage, the whole
sign-off command (``-j 8``, with ``--record``) and the project's own
checks. The clone stood beside the locked limits, so the lock check
compared them. The release run of the sign-off command
(``signoff run ... --release``) then ran on each level's layout of that
run, into its own folder.

jerez_chn
---------

The level took 3,457 s of steps (layout 300 s with ``THREADS=4``, the
sign-off command 1,656 s). Its netlist and layout are release 1.0's
(``make release-compare`` in the same clone):

.. code-block:: text

   SAME synth.v a0a5117a8a0511832c774634a8c76be96f58e735295c2327b9badd8ea1995229
   SAME 6_eco.def 1d72a67dc47f5cf0b12dc4e67dd88bd176ea31000b45ee68a8cf6b3a015cb148
   SAME 6_eco.v 5c48a1d19ef09c9c33a9d5502556fbefa4ed98b3e6f57a8d9ad625614b5dda9c
   SAME 6_eco.gds d40ada8dc14ba59b50aaaeac08e102f095dc2ff6aef57faf14604a0e4abaadb6
   PASS release compare: build/jerez_chn equals runs/jerez_chn-1.0.sha256

The sign-off command gave ``SIGNOFF PASS jerez_chn: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``, with every figure
equal to the 1.0 final run's (``runs/signoff.csv`` came out unchanged).
The release run gave ``SIGNOFF PASS jerez_chn: 30 passed; not applicable:
frozen, rebuilt, levels, faults`` in 36 min 36 s, the record check
included (19 of 19 items within 2%).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  slack        39 of 39 items passed, 346 s
   PASS  ir           2 of 2 items passed, 1918 s
   PASS  rtl          7 of 7 items passed, 2184 s
   PASS  record       19 of 19 items passed, 0 s
   figures: synth_cells=1.0916e+05 die_area_um2=5.1468e+06 power_mw=156.13 setup_slack_ns=1.2159 hold_slack_ns=0.091227

The project's checks passed but one, the layer RC 95th percentile, which
stands in ``signoff/pending``. The skew and insertion, idle-power and
TopMetal2 checks now read the database after the ECO stage, and their
figures are renewed from it:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, routed database before the ECO stage
     - 1.1, after the ECO stage
   * - clock skew, slow corner
     - 0.386 ns
     - 0.376 ns
   * - insertion delay, slow corner
     - 2.368 ns
     - 2.369 ns
   * - idle power against the workload, standard cells
     - 4.3% (4.99 of 115.57 mW)
     - 4.3% (4.985 of 115.618 mW)
   * - flops behind clock gates
     - 95.5%
     - 95.5%
   * - TopMetal2 spacing
     - pass
     - pass

Worst paths (``make worst-paths``, from the sign-off run's reports):

.. code-block:: text

   setup func slow_1p08V_125C: slack 1.2159 ns (MET), setup check, path group clk
     from u_sweep.work_lane_map[0]$_DFFE_PP1P_ (clk rise) to u_align1.write_pointer[9]$_DFFE_PP0P_/D (clk rise)
     launch clock latency 2.4730; data path 5.9832 in 24 stages = cells 5.8968 + wires 0.0864
     capture clock latency 2.2124; setup time -0.3532, uncertainty -0.2500, CRPR +0.0630
   setup shift slow_1p08V_125C: slack 26.5679 ns (MET), setup check, path group clk
     from ring_frame_in (clk rise) to u_ring.cmd_wdata[31]$_DFFE_PP0P_/D (clk rise)
     launch clock latency 2.4780, input delay 20.0000; data path 2.5829 in 12 stages = cells 2.5000 + wires 0.0829
     capture clock latency 2.2233; setup time -0.3446, uncertainty -0.2500, CRPR +0.0000
   hold func fast_1p32V_m40C: slack 0.0912 ns (MET), hold check, path group clk
     from u_corr.g_lane[5].u_lane.read_address[1]$_DFF_PN0_ (clk rise) to u_corr.g_lane[5].u_lane.u_replica.u_macro/A_ADDR[1] (clk rise)
     launch clock latency 0.9374; data path 0.3844 in 3 stages = cells 0.3711 + wires 0.0133
     capture clock latency 0.9652; hold time +0.2969, uncertainty +0.0500, CRPR -0.0816

The functional setup path is the lane-map decode of the sweep control
into the alignment buffers' write pointers: 24 cells with almost no wire
(86 ps), so it is logic depth, with 1.2 ns to spare. In shift the worst
setup path is a ring input with its 20 ns budget. The worst hold path,
the same in both modes, is a replica macro's address from the lane's
address register, whose 0.297 ns hold time the repair met with 91 ps to
spare. The wire share is estimated, as ``worst_paths.txt`` explains.

jerez_chn_l6
------------

The level took 2,994 s of steps (layout 262 s, the sign-off command
1,287 s). Its layout equals the one of the derivative's earlier route on
d1f9421 (the same hashes of ``synth.v`` and ``6_eco.def``), and
``runs/jerez_chn_l6-1.1.sha256`` now holds its release hashes. The
sign-off command gave ``SIGNOFF PASS jerez_chn_l6: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``, with the lock and
size checks against its own limits (89,856 cells against the ceiling of
190,000 at a size ratio of 1.0). Its figures went into
``runs/signoff.csv``. Excerpts:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  slack        39 of 39 items passed, 199 s
   PASS  rtl          7 of 7 items passed, 996 s
           note: not a full proof: 1213 of 43430 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 1114 s
   PASS  mutants      2 of 2 items passed, 1262 s
   PASS  ir           2 of 2 items passed, 1263 s
   figures: synth_cells=94152 die_area_um2=4.51e+06 power_mw=128.36 setup_slack_ns=1.0656 hold_slack_ns=0.099295

The seven surviving mutants are the same changes as ``jerez_chn``'s, under
other numbers (15, 17, 95, 99, 102, 107, 109). The project's checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, with its four bad cases
     - pass
   * - route check
     - pass, layer RC 95th percentile open (``layer_rc_l6``)
   * - equivalence of the netlist after the ECO stage with the RTL
     - pass
   * - stage margins 0.8, 0.5, 0.25 ns
     - +1.124, +1.011, +0.990 ns, each held (routed +1.001 ns)
   * - scan shift, 16 chains
     - pass, 858 to 859 flops a chain
   * - four-state reset
     - pass
   * - mutant proofs
     - pass (the proofs are of the units, at eight lanes)
   * - clock skew and insertion, slow corner, after the ECO stage
     - 0.408 ns and 2.415 ns (fast corner 0.194 and 1.098 ns)
   * - idle power, typical corner
     - 5.1% (4.855 of 96.047 mW), 95.3% of flops behind clock gates
   * - layer RC, own table
     - median -0.4%, 95th percentile 25.0%, slack 0.011 ns apart: open
   * - layer RC, ``jerez_chn``'s table on this route
     - median -0.9%, 95th percentile 24.7%, slack 0.016 ns apart (recorded)
   * - TopMetal2 spacing
     - pass
   * - hand-off views and their check
     - pass

Worst paths:

.. code-block:: text

   setup func slow_1p08V_125C: slack 1.0656 ns (MET), setup check, path group clk
     from u_table.u_table.u_macro (clk rise) to u_table.read_data[34]$_DFF_PP0_/D (clk rise)
     launch clock latency 2.3692; data path 6.1270 in 2 stages = cells 6.0515 + wires 0.0755
     capture clock latency 2.2480; setup time -0.4879, uncertainty -0.2500, CRPR +0.0516
   setup shift slow_1p08V_125C: slack 26.6724 ns (MET), setup check, path group clk
     from ring_frame_in (clk rise) to u_ring.cmd_wdata[13]$_DFFE_PP0P_/D (clk rise)
     launch clock latency 2.4919, input delay 20.0000; data path 2.5471 in 13 stages = cells 2.2045 + wires 0.3426
     capture clock latency 2.2842; setup time -0.3228, uncertainty -0.2500, CRPR +0.0000
   hold func fast_1p32V_m40C: slack 0.0993 ns (MET), hold check, path group clk
     from u_align0.write_data_q[28]$_DFFE_PP0P_ (clk rise) to u_align0.u_memory.u_macro/A_DIN[28] (clk rise)
     launch clock latency 0.9960; data path 0.3840 in 3 stages = cells 0.3719 + wires 0.0121
     capture clock latency 0.9347; hold time +0.3730, uncertainty +0.0500, CRPR -0.0769

In the derivative the worst functional path is the table macro's read:
5.58 ns of the macro's own clock-to-output and one buffer into the
register, which leaves nothing for the layout to win. The lane-map decode
that binds ``jerez_chn`` has less logic with six lanes. The shift path
is the same ring input as in ``jerez_chn``, here with 0.32 ns of wire on
one net of the ring node. The hold path, the same in both modes, is an
alignment macro's write data, which the repair met with a delay cell and
99 ps to spare against the macro's 0.373 ns hold time.

The release run gave ``SIGNOFF PASS jerez_chn_l6: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` in 29 min 28 s, with the
record check against the final run's figures (19 of 19 items within 2%).

Landing checks
--------------

``.ci/run`` on a clean clone of 907b52d, with an empty ``HOME``, passed
every check of both levels in 1,315 s (21 min 58 s with the package
set-up) on 15 cores, against about 23 minutes for one level before. The
level-free checks ran first (70 s with the unit tests), then the mutant
proofs (567 s) beside the two level chains (``jerez_chn`` 1,244 s of
steps, ``jerez_chn_l6`` 1,112 s), each on four layout threads and four
sign-off jobs. The bench, coverage and mutants step grew from 340 s at six
jobs to 522 and 570 s at four with both levels running.
A second clean clone, of e61a423 with the documents of this release,
passed the same checks in 1,126 s (18 min 48 s with the package set-up).
