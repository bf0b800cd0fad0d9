Release 1.3: revision 0x02 on both levels
=========================================

Release 1.3 is revision 0x02 of both levels, made in metal alone on each
level's release 1.2 layout (the specification, section *Revision 0x02*,
and the *Revision 0x02 change list*).

``make signoff`` ran in a fresh clone of commit 9fdec06 with an empty
build folder, beside the locked limits, so the lock check compared them.
The two levels ran side by side, each with four layout threads and the
sign-off command at six jobs. Each rebuilt its base to the GDS after the
ECO stage, showed it equal to the release 1.2 hashes, built the change,
and then ran the whole sign-off command on the changed layout beside the
project's own checks of it. The run took 47 min 45 s. Three of its steps
did not finish as they should, none for a fault of the layout:

- The kernel stopped ``jerez_chn``'s sign-off run 1,208 s in for lack of
  memory. Both levels' runs were then in their frozen and LVS checks,
  each holding about 12 GB, beside the other level's own checks. It ran
  again on the same build once the derivative's run had ended.
- Our equivalence of ``jerez_chn``'s changed netlist ran out of its 540 s
  wall budget beside the two sign-off runs (15,867 compare points
  undecided). With the budget raised to 1,200 s and the check moved ahead
  of the sign-off command in ``make signoff`` (commits 74201ac and
  1dca92e), it ran again on the same build.
- The derivative's sign-off run ended with SIGNOFF PASS, but the make
  step that started it had been stopped by our own command to stop
  ``jerez_chn``'s first rerun, whose pattern also matched it, so the step
  reads as failed. Its report and record are complete.

The release runs (``--release``) then ran on each level's changed layout
from the same build, each into its own folder, the second started once the
first had passed its LVS check:

.. code-block:: text

   SIGNOFF PASS jerez_chn_l6_rev02: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jerez_chn_rev02: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s

The derivative's took 32 min 49 s and ``jerez_chn``'s 37 min 20 s. Their
record checks found every figure within 2% of the final run's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS jerez_chn_l6_rev02: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: synth_cells=94777 die_area_um2=4.51e+06 power_mw=128.91 setup_slack_ns=1.105 hold_slack_ns=0.1044
   SIGNOFF PASS jerez_chn_rev02: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: synth_cells=1.0956e+05 die_area_um2=5.1468e+06 power_mw=157.18 setup_slack_ns=1.2105 hold_slack_ns=0.091794

The derivative's command took 2,248 s, and ``jerez_chn``'s rerun 2,473 s.
Both wrote their figures to ``runs/signoff.csv``. Excerpts:

.. code-block:: text

   jerez_chn_l6
   PASS  frozen       9 of 9 items passed, 508 s
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1859 s
   PASS  ir           2 of 2 items passed, 2119 s
   PASS  rtl          7 of 7 items passed, 2248 s
           note: not a full proof: 1213 of 43442 compare points rest on 20000 random cycles
   jerez_chn
   PASS  frozen       9 of 9 items passed, 511 s
   PASS  lvs          12 of 12 items passed, 1240 s
   PASS  drc          3 of 3 items passed, 1440 s
   PASS  rtl          7 of 7 items passed, 1894 s
           note: not a full proof: 1439 of 50064 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 2454 s

The frozen check held ``base_layers``, ``ports``, ``pins``, ``pin_order``
and ``outline`` and the TopVia1, TopMetal1, TopVia2 and TopMetal2 layers,
with no cell added, removed, resized or moved, and 73 nets rerouted on the
derivative (79 on ``jerez_chn``). ``synth_cells`` is the patched copy's
synthesis, which the equivalence check takes; the layout keeps the base's
cells.

Own checks of the changed layouts
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - ``jerez_chn``
     - ``jerez_chn_l6``
   * - base equal to release 1.2 (four hashes)
     - SAME on all
     - SAME on all
   * - our equivalence with the patched RTL
     - EQUIVALENT (in the rerun)
     - EQUIVALENT
   * - revision ties, bench on the patched copy, counters unit test
     - pass, pass, pass
     - pass, pass, pass
   * - scan shift through every chain
     - 16 of 16 chains, 989 to 990 flops
     - 16 of 16 chains, 858 to 859 flops
   * - skew and insertion, base then change
     - 0.412 and 2.552 ns, then 0.413 and 2.552 ns
     - 0.383 and 2.552 ns, both
   * - worst clock slew, change (bound 105% of the base's)
     - 0.2998 ns
     - 0.2369 ns
   * - idle power and gating share, base then change
     - 5.161 mW (4.4%), then 5.153 mW (4.4%), 93.7% both
     - 4.899 mW (5.1%), then 4.894 mW (5.1%), 93.6% both
   * - TopMetal2 spacing, DEF and GDS
     - 42 lines, no close pair
     - 39 lines, no close pair
   * - four-state reset, patched RTL and changed netlist
     - pass, 2,022 samples
     - pass, 2,022 samples
   * - spares taken, all named by the change
     - 25
     - 26
   * - masks that differ from release 1.2
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal5, Via1 to Via4

Every bad case of those checks failed as it must. The idle figure falls by
8 uW and 5 uW, because ``GAP_COUNT`` no longer counts in standby. The
counters have no fine clock gate, so only the counter's own 16 flops stop
toggling and the gating share stays the same.

The spares left keep every row position within 145.1 um of a free
inverter, buffer (``jerez_chn``), MUX2, OAI21 and XOR2. For the kinds that
the change took, the farthest row position near ``u_regs`` is now 251 to
268 um from a free one on ``jerez_chn`` and 267 to 280 um on the
derivative, since the nearest clusters gave their AND2, OR2 and AOI21. A
next change in ``u_regs`` would take its gates from the next ring of
clusters.
