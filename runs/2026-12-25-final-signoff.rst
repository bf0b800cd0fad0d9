Final sign-off run
==================

``make signoff`` ran from an empty build folder on commit 06d9dde: the
layout to the GDS after the ECO stage in 454 s, then the whole sign-off
command in 71 minutes on eight cores, then the project's own checks. The
sign-off command gave SIGNOFF PASS.

Sign-off report, excerpt
------------------------

::

   PASS  bench        14 of 14 items passed, 17 s
   PASS  coverage     3 of 3 items passed, 31 s
   PASS  crossings    6 of 6 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  electrical   19 of 19 items passed, 290 s
   PASS  slack        39 of 39 items passed, 326 s
   PASS  drc          3 of 3 items passed, 1275 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          12 of 12 items passed, 1344 s
   PASS  gatesim      20 of 20 items passed, 1524 s
   PASS  routing      6 of 6 items passed, 1631 s
   PASS  mutants      2 of 2 items passed, 1800 s
   PASS  ir           2 of 2 items passed, 1851 s
   PASS  rtl          7 of 7 items passed, 4243 s
           note: not a full proof: 4964 of 20463 compare points rest on 20000 random cycles
   SIGNOFF PASS jerez_chn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +1.169 / +2.498 / +3.216 ns
   * - setup slack, shift, slow
     - +27.18 ns
   * - hold slack, func and shift, fast / slow
     - +0.086 / +0.243 ns
   * - clock latency, skew at the port registers, clock-pin slew (typical)
     - 2.161 ns, 0.079 ns, 64.9 ps
   * - power on the bench workload (whole run, typical)
     - 20.28 mW, of which 6.20 mW clock
   * - static IR drop, both rails, supplies at the TopMetal2 pins
     - 0.047% (0.57 mV)
   * - cells placed, cell area, utilization
     - 129,573, 2,341,643 um2, 66.9%
   * - wire length
     - 6.44 m (Metal2 1.64 m, Metal3 2.36 m, Metal4 1.42 m, Metal5 0.91 m)

The figures are in ``runs/signoff.csv``, written by this run.

Checks of the project's own
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
   * - clock skew and insertion over every flop and macro clock pin
     - 0.6 ns, 3.0 ns
     - 0.396 ns, 2.174 ns over both modes and corners
   * - idle standard-cell power against the streaming workload
     - 15%
     - 5.284 of 115.279 mW, 4.6%
   * - flops behind a clock gate
     - 92%
     - 95.5% (15,125 of 15,835)
   * - TopMetal2 spacing (TM2.bR)
     - 5 um
     - 42 lines, no pair too close
   * - layer RC, capacitance on nets over 50 um
     - median 5%, 95th percentile 15%
     - 0.8% and 37.2% (route stage's own record: 4.5% and 17.5%), open
   * - layer RC, worst setup slack estimated against extracted
     - 0.2 ns
     - 0.037 ns (route stage: 0.091 ns)
   * - stage margins
     - 0.8, 0.5, 0.25 ns, each held through the next stage
     - +1.099, +1.063, +1.065 ns, all held; routed +0.974 ns
   * - scan shift through 16 chains, final netlist
     - every chain
     - 16 chains of 989 to 990 flops pass
   * - four-state reset, RTL and routed netlist
     - no control output unknown
     - pass

The design is not signed off while the layer RC item stays open. A
per-layer fit of resistance and capacitance leaves the nets whose
capacitance depends mostly on their neighbours far off, so the 95th
percentile misses by a wide margin whatever set of layer values is used.
What was not run: the kit's extra DRC rules and its density rules, and
any metal fill.
