Final sign-off run on eb33bcc
=============================

``make signoff`` ran in a fresh clone of commit eb33bcc with an empty build
folder, from the kit set-up to the GDS after the ECO stage, then the whole
sign-off command (``-j 8``, with ``--record``, which wrote
``runs/signoff.csv``) and the project's own checks. It took 63 min 31 s on
15 cores (layout 425 s with ``THREADS=4``, the sign-off command 1942 s).

What changed since the run on 06d9dde
-------------------------------------

* The RTL lost two duplicate registers that synthesis had joined
  (specification, section *RTL freeze*), so the sign-off configuration
  lists no retimed registers.
* The layer table is fitted to the global-route estimate's own lengths and
  judged there, wire capacitance alone (layer RC study record).
* The tree stage holds the clock gates in place while it builds (stage-margin
  record).
* The outline is frozen in the floorplan script, and the floorplan check
  holds the die and core to it.
* Sign-off's power and IR drop are taken over the workload's streaming
  window (``stream_from_ns`` to ``stream_to_ns``, 2,039,604 to 2,231,444 ns).
* The four-state reset simulation and the project's equivalence check run on
  the netlist after the ECO stage, and the mutant proofs run in
  ``make signoff`` and in CI.

The sign-off command
--------------------

The verdict was ``SIGNOFF PASS jerez_chn: 28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record``. The lock check had no locked copy
to compare with in that clone; CI and the release run compare the locked
limits. Excerpts:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 258 s
   PASS  rtl          7 of 7 items passed, 1118 s
           note: not a full proof: 1441 of 50052 compare points rest on 20000 random cycles
           (u_align0.defer_valid, u_align0.out_late, u_align0.read_enable_q and 1438 more)
   PASS  drc          3 of 3 items passed, 1312 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          12 of 12 items passed, 1374 s
   PASS  power        4 of 4 items passed, 1583 s
           note: activity is counted from 2.0396e+06 to 2.23144e+06 ns of the run's 2.23705e+06
   PASS  mutants      2 of 2 items passed, 1731 s
   PASS  ir           2 of 2 items passed, 1930 s
   figures: synth_cells=1.0916e+05 die_area_um2=5.1468e+06 power_mw=156.13 setup_slack_ns=1.2159 hold_slack_ns=0.091227

.. list-table::
   :header-rows: 1

   * - figure
     - 06d9dde
     - eb33bcc
   * - setup slack, func, slow corner
     - +1.169 ns
     - +1.216 ns
   * - hold slack, fast corner
     - +0.086 ns
     - +0.091 ns
   * - rtl check, points left to random cycles
     - 4,964 of 20,463
     - 1,441 of 50,052
   * - rtl check run time
     - 4,243 s
     - 1,118 s
   * - power (sign-off window)
     - 20.28 mW, whole run
     - 156.13 mW, streaming window
   * - static IR drop, worst rail
     - 0.047%, whole run
     - 0.102% (1.22 mV), streaming window
   * - synthesized cells (logic cells)
     - 109,127 (104,133)
     - 109,161 (104,281)
   * - cell area and utilization after the ECO stage
     - 2,341,643 um2, 66.9%
     - 2,340,483 um2, 66.9%
   * - mutants caught, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20, the same seven survivors

The 1,441 points that the rtl check leaves to random cycles are undecided
under its own proof budget, not unmatched: 1,432 are arithmetic outputs that
synthesis restructured (the products of the correlator lanes, mixers,
equalizers, decimators and the blender, and the correlator's sums), and 9
are ``defer_valid``, ``out_late`` and ``read_enable_q`` of each alignment
buffer, which all load one test that adds three words and compares the
result. The project's equivalence check proves the whole netlist after the
ECO stage equal to the RTL. No point differed in the random cycles.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check, with its four bad cases
     - pass, die and core equal to the frozen outline
   * - route check
     - pass, no router violation; the layer RC percentile open (below)
   * - equivalence of the netlist after the ECO stage with the RTL
     - EQUIVALENT, and the bad case failed at ``det_valid``
   * - stage margins
     - +1.198, +1.071, +1.043 ns, each held (routed +1.020 ns)
   * - scan shift, netlist after the ECO stage
     - 16 chains of 989 to 990 flops traced
   * - four-state reset, RTL and netlist after the ECO stage
     - no unknown control output after reset
   * - mutant proofs and their bad cases
     - five proofs pass, four bad cases fail as they must
   * - clock skew and insertion, routed layout before the ECO stage
     - 0.386 ns and 2.368 ns at the slow corner (limits 0.6 and 3.0)
   * - idle power and gating share
     - 4.985 of 115.568 mW, 4.3% (limit 15%); 95.5% of flops gated
   * - layer RC, estimate at global route against extraction
     - median -0.7%, 95th percentile 25.2% (limit 15%, open), slack off
       by 0.023 ns; placement estimate 36.8% for comparison
   * - TopMetal2 spacing (TM2.bR)
     - 42 lines, no wide pair closer than 5 um over 50 um
   * - bad inputs of the measured targets
     - each check failed on its bad input
   * - hand-off views, their check and its bad cases
     - pass, each corner with its own sign-off parasitics

``make signoff`` closed with ``17 passed, 0 failed`` and ``open, listed in
signoff/pending: layer-rc``.

What was not run or not met
---------------------------

* The layer RC 95th percentile misses its limit (25.2% against 15%); it
  stands in ``signoff/pending`` after the three attempts of the layer RC
  study record.
* The kit's extra DRC rules and its density rules were not run, and the
  block has no metal fill.
* The skew, idle-power and TopMetal2 checks read the routed layout before
  the ECO stage (``final.odb``, ``final.v``), which differs from the
  signed-off one by the ECO's 215 changed cells.
* Mutant 107 is argued unreachable and not proved, and five of the six
  proofs rest on assumptions about their unit's inputs (testbench notes).
* The power figures of the two power checks differ: sign-off's 156.13 mW
  holds the macros (26.28 mW) and its own window, the idle-power check's
  115.57 mW the standard cells over the middle 4,000 cycles of the same
  stretch.

The release run
---------------

A second fresh clone, of commit ee0c017 (the first commit with this
record), rebuilt the layout with ``make eco-gds`` and ran
``signoff run signoff/jerez_chn.toml --release -j 8`` on it, without
``--record``. The rebuilt ``6_eco.def`` and ``6_eco.v`` were byte for byte
those of the final run (the same sha256), and the two took 37 min 29 s
together. The release run's record check compared its figures with the
committed ``runs/signoff.csv`` of the final run.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1294 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 1681 s
           note: not a full proof: 1441 of 50052 compare points rest on 20000 random cycles
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jerez_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars passed, and every recorded figure came back within the
record check's tolerance. The one open item, the layer RC 95th percentile,
is the project's own and stands in ``signoff/pending``; the release run of
the sign-off command does not judge it. The project's own checks were not
repeated in the release run; they passed in the final run above on the
same layout.
