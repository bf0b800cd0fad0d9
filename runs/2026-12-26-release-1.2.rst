Release 1.2: spare cells, metal revision and final sign-off of both levels
===========================================================================

Release 1.2 puts the base for metal-only changes into both levels: spare
clusters on a grid over the core, the metal revision in bits 15:8 of
``ID`` from kept tie pairs, clock leaves of at most 7 sinks, and the
structure of a change in ``eco/``. It also keeps a lane free beside the
alignment stack and pads the mixers' cells against global-route overflow
(congestion record).

``make signoff`` ran in a fresh clone of commit a59d392 with an empty
build folder, beside the locked limits, so the lock check compared them.
The two levels ran side by side, each with four layout threads and the
sign-off command at six jobs, and within each level the command ran beside
the project's own checks. After the command each level built its views
and ran the rehearsal of a metal-only change with its own sign-off
configuration. The whole run took 78 min 57 s. The release runs of the
sign-off command (``--release``) then ran on each level's layout, each into
its own folder.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS jerez_chn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=1.095e+05 die_area_um2=5.1468e+06 power_mw=157.15 setup_slack_ns=1.2105 hold_slack_ns=0.091818
   SIGNOFF PASS jerez_chn_l6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=94902 die_area_um2=4.51e+06 power_mw=128.88 setup_slack_ns=1.105 hold_slack_ns=0.1044

The command took 2,266 s on ``jerez_chn`` and 1,883 s on the derivative.
Its figures went into ``runs/signoff.csv``. The derivative's limits now
hold its die-area goal (4,509,958 um2 against at most 4,510,000), and the
goals check passed it. Excerpts:

.. code-block:: text

   jerez_chn
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  slack        39 of 39 items passed, 428 s
   PASS  drc          3 of 3 items passed, 1271 s
   PASS  lvs          12 of 12 items passed, 1974 s
   PASS  ir           2 of 2 items passed, 2164 s
   PASS  rtl          7 of 7 items passed, 2252 s
           note: not a full proof: 1440 of 50052 compare points rest on 20000 random cycles
   jerez_chn_l6
   PASS  slack        39 of 39 items passed, 363 s
   PASS  rtl          7 of 7 items passed, 1166 s
           note: not a full proof: 1214 of 43430 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1621 s
   PASS  lvs          12 of 12 items passed, 1662 s

Against release 1.1 the wire length grew by 5.7% on ``jerez_chn`` and
3.6% on the derivative (spares, their ties and scan enables, and the
padded mixers), so the sign-off runs of the new layouts before this one
failed only the record check against 1.1's figures. ``jerez_chn``'s worst
IR drop rose from 0.102% to 0.237% of the supply, at a port buffer on the
west edge, against the limit of 2.5%.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - ``jerez_chn``
     - ``jerez_chn_l6``
   * - layout from the checkout, ``THREADS=4``
     - 240 s
     - 222 s
   * - floorplan, with its four bad cases
     - pass, start utilization 62.01% (62.91% with the spares)
     - pass, 62.15% (63.00%)
   * - spares, with three bad cases (a spare removed, a spare moved, a
       cluster gone)
     - pass, 154 clusters, farthest row position 145.1 um
     - pass, 128 clusters, 144.4 um
   * - equivalence of the netlist after the ECO stage with the RTL
     - pass
     - pass
   * - stage margins 0.8, 0.5, 0.25 ns
     - +1.223, +1.136, +1.041 ns, each held (routed +1.107 ns)
     - +1.103, +0.980, +0.933 ns, each held (routed +0.965 ns)
   * - scan shift, 16 chains
     - pass, 989 to 990 flops a chain
     - pass, 858 to 859
   * - four-state reset
     - pass
     - pass
   * - mutant proofs at the level's lane count
     - pass (441 s)
     - pass (465 s)
   * - clock skew and insertion, slow corner, after the ECO stage
     - 0.412 ns and 2.552 ns
     - 0.383 ns and 2.552 ns
   * - idle power, typical corner, and gating share with the spares
     - 4.4% (5.161 of 116.555 mW), 93.7%
     - 5.1% (4.899 of 96.534 mW), 93.6%
   * - layer RC, own table
     - median -1.1%, 95th percentile 25.1%, slack 0.066 ns apart: open
     - median -0.3%, 95th percentile 25.2%, slack 0.032 ns apart: open
   * - layer RC, ``jerez_chn``'s table on the derivative's route
     -
     - median -0.8%, 95th percentile 24.9%, slack 0.063 ns apart
       (recorded)
   * - TopMetal2 spacing
     - pass
     - pass
   * - hand-off views and their check
     - pass
     - pass

The 7-sink leaves cost little. Skew and insertion at the slow corner moved
from 0.376 and 2.369 ns (release 1.1) to 0.412 and 2.552 ns on
``jerez_chn``, and from 0.408 and 2.415 ns to 0.383 and 2.552 ns on the
derivative. Global routing left 48 and 69 gcell edges over their adjusted
capacity, all with free tracks (congestion record), and detailed routing
ended with no violation on both levels.

The layouts are the same as those of the merged run on b02d5a8: that run
gave the same ``synth.v`` and ``6_eco.def`` on both levels.
``runs/jerez_chn-1.2.sha256`` and ``runs/jerez_chn_l6-1.2.sha256`` hold
the hashes of this run, and ``make release-compare`` now compares with
them. Release 1.0's and 1.1's hashes stay in ``runs/`` (README, section
*Releases*).

Worst paths
-----------

From ``make worst-paths``, which reads the sign-off run's own reports:

.. code-block:: text

   jerez_chn
   setup func slow_1p08V_125C: slack 1.2105 ns (MET), setup check, path group clk
     from u_table.u_table.u_macro (clk rise) to u_table.read_data[35]$_DFF_PP0_/D (clk rise)
     launch clock latency 2.6200; data path 6.0683 in 2 stages = cells 6.0066 + wires 0.0617
   hold func fast_1p32V_m40C: slack 0.0918 ns (MET), hold check, path group clk
     from u_corr.g_lane[4].u_lane.read_address[0]$_DFF_PN0_ (clk rise) to u_corr.g_lane[4].u_lane.u_replica.u_macro/A_ADDR[0] (clk rise)
   jerez_chn_l6
   setup func slow_1p08V_125C: slack 1.1050 ns (MET), recovery check, path group asynchronous
     from u_core_reset.stage2$_DFF_PN0_ (clk rise) to u_corr.g_lane[5].u_lane.product_iq[21]$_DFF_PN0_/RESET_B (clk rise)
     launch clock latency 2.6732; data path 6.2585 in 39 stages = cells 6.1794 + wires 0.0791
   hold func fast_1p32V_m40C: slack 0.1044 ns (MET), hold check, path group clk
     from u_corr.g_lane[3].u_lane.read_address[4]$_DFF_PN0_ (clk rise) to u_corr.g_lane[3].u_lane.u_replica.u_macro/A_ADDR[4] (clk rise)

On ``jerez_chn`` the worst functional path is now the table macro's read,
5.58 ns of the macro's own clock-to-output and one buffer, as on the
derivative in release 1.1. On the derivative it is the core reset's
release into a lane register: 39 buffers of the reset's tree with almost
no wire, 1.1 ns inside the recovery check. Both worst hold paths are a
replica macro's address from its lane's register, against the macro's
hold time of about 0.3 ns.

Rehearsal
---------

The rehearsal of a metal-only change ran on each level's signed-off
layout in the same run (``make rehearsal rehearsal-checks
rehearsal-checks-bad rehearsal-signoff``). It is recorded in the
rehearsal record and not released.

.. list-table::
   :header-rows: 1

   * - item
     - ``jerez_chn``
     - ``jerez_chn_l6``
   * - revision step
     - 0x01 to 0x02, bit 0 tie-high to tie-low, bit 1 tie-low to tie-high
     - the same
   * - inverter pair
     - ``spare_15_5_inv0``, ``inv1`` into ``u_regs._0853_``, loads
       125.0 um from the cluster, driver 174.5 um
     - ``spare_12_4_inv0``, ``inv1`` into ``u_regs._1115_``, 125.1 um,
       driver 241.0 um
   * - flop clone
     - ``spare_14_0_flop1`` for ``u_sweep.band_freq[67]``, 12.3 um away,
       behind its gate on a leaf of 5 sinks, 1 of 3 loads taken, stitched
       into chain 0
     - ``spare_12_4_flop1`` for ``u_regs.nco_freq[30]``, 25.1 um, leaf of
       4 sinks, 1 of 4 loads, chain 6
   * - nets rerouted, router violations, antenna violations
     - 15, 0, 0
     - 14, 0, 0
   * - change stage, own checks and their bad cases
     - pass (676 s)
     - pass (632 s)
   * - sign-off, ten checks
     - 10 passed, frozen 0 changes of base layers, ports, pins, outline
       and the power grid's layers; setup +1.211 ns, hold +0.092 ns
     - 10 passed, the same; setup +1.105 ns, hold +0.104 ns

The worst slack of both levels did not move: the touched paths are not
the worst ones. On ``jerez_chn`` the control net lost 0.29 ns of setup at
the slow corner (3.962 to 3.671 ns), and the flop clone's own paths kept
at least 0.079 ns of hold at the fast corner.

The sign-off of ``jerez_chn``'s rehearsal was stopped in the run by the
kernel, for lack of memory, after three of its checks had passed: a
release run of the derivative and one of ``jerez_chn`` had been started
beside ``make signoff``, and four sign-off runs were then in memory at
once. The release run of ``jerez_chn`` was stopped the same way. Both ran
again alone on the same files after ``make signoff`` had ended, and
passed (``make LEVEL=jerez_chn rehearsal-signoff``, 30 min 27 s). The
``make signoff`` run itself therefore ended with ``20 passed, 1 failed``
on ``jerez_chn`` and ``22 passed, 0 failed`` on the derivative.

Release runs
------------

Each release run read the final run's layout and ran every check with
the release bars, and gave:

.. code-block:: text

   SIGNOFF PASS jerez_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jerez_chn_l6: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared each level's figures with the final run's rows
of ``runs/signoff.csv`` and passed 19 of 19 items within 2% on both. The
derivative's release run took 33 min 5 s beside the end of ``make
signoff``. The first release run of ``jerez_chn`` was stopped by the
kernel for memory (above); the second, beside the rehearsal's
sign-off and the start of a landing-check run, took 37 min 27 s.

Landing checks
--------------

``.ci/run`` on a clean clone of c40b130, with an empty ``HOME``, passed
every check of both levels in 1,297 s (21 min 39 s with the package
set-up) on 15 cores: the level-free checks, then the mutant proofs of both
levels (369 and 518 s) beside the two level chains, which now also run
the bench against a wrong revision, the revision check of the synthesized
netlist, the timing ECO stage and the spare check with its bad cases. The
clone stood in ``/var/cache``, with no lock beside it.

What was not run
----------------

* The kit's extra DRC rules and its density rules, as before.
* Worst-path wire shares are estimates (``worst_paths.txt`` says how).
* The sign-off command's rtl check rests about 3% of its compare points
  on random cycles on both levels, as in release 1.1.
