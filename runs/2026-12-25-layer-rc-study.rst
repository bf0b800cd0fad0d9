Layer RC: the tail of the capacitance error, and three attempts on it
=====================================================================

The layer RC target was the one open item after the final sign-off run on
06d9dde. Its record gave two figures that were not the same measure (17.5%
with pin capacitance in the denominator at global route, 37.2% on wire alone
from placement), so we first fixed one definition (specification, section
"Layer RC correlation"): the global-route estimate after its repair against
the routed extraction, wire capacitance alone, nets over 50 um. On the final
run's own databases that figure is -6.9% at the median and 26.7% at the 95th
percentile.

The tail
--------

``scripts/layer_rc_tail.py`` compares the worst 5% of nets with the rest.
The table below is its output on the final run of 06d9dde, with that run's
estimate at global route (``5_1_grt.odb``), extraction
(``5_route.spef``) and routed lengths. The length the estimate counts is
each net's estimate with 1 fF/um on one layer at a time (see "Attempt 1").

.. code-block:: text

   nets over 50 um: 33841; worst 5%: 1693 nets with an error's size of 26.7% or more, 86% of them under-estimated
   
   feature                             worst 5%  the rest
   routed length, um                     93.220    94.660
   length the estimate counts, um        89.550    94.100
   routed over counted length             1.060     1.023
   fanout                                 3.000     5.000
   vias per um                            0.107     0.145
   coupling share of extracted C          0.602     0.442
   extracted fF per um                    0.177     0.147
   clock nets                             0.021     0.095
   within 30 um of a macro                0.077     0.034
   within 60 um of the die edge           0.033     0.024
   share on Metal1                        0.012     0.012
   share on Metal2                        0.197     0.293
   share on Metal3                        0.547     0.411
   share on Metal4                        0.151     0.189
   share on Metal5                        0.091     0.095
   (medians, but means for the shares and the yes-or-no rows)

   coupling share           nets   median  95th pct  of worst
       0.00 to 0.30        4687    +5.8%     24.5%      9.7%
       0.30 to 0.40        7585    -1.4%     19.4%      3.2%
       0.40 to 0.50        9782    -7.0%     22.2%      8.9%
       0.50 to 0.60        7601   -12.6%     27.7%     27.6%
       0.60 to 0.70        3392   -18.7%     32.9%     34.3%
       0.70 to 1.01         794   -23.7%     37.0%     16.4%

   fanout                   nets   median  95th pct  of worst
       1.00 to 2.00        3549    -5.8%     32.2%     24.9%
       2.00 to 3.00        2351    -7.9%     31.2%     13.6%
       3.00 to 5.00        9339    -8.5%     27.6%     32.4%
       5.00 to 9.00       18601    -6.2%     24.1%     29.1%

   clock net (1)            nets   median  95th pct  of worst
       0.00 to 0.50       30737    -8.0%     27.1%     97.9%
       0.50 to 1.50        3104    +3.8%     19.9%      2.1%
   
   near a macro (1)         nets   median  95th pct  of worst
       0.00 to 0.50       32633    -7.1%     26.5%     92.3%
       0.50 to 1.50        1208    +1.4%     33.6%      7.7%

The tail is not made of detours or pin channels. Routed length follows the
length that the estimate counts within a few percent in both groups, and 97%
of the worst nets lie away from the die edge. Nets within 30 um of a macro
are twice as common in the tail as in the rest (7.7% against 3.6%), but they
are too few to make it, and a map of the median error in 200 um tiles (an earlier
draft of the same script) ran from -13% to +13% with no hot spot. Clock nets
are 2% of the tail. What sets the worst nets apart is coupling: 60% of their
extracted capacitance couples to neighbours against 44% for the rest, and
they carry 0.177 fF/um against 0.147. They are signal nets packed on Metal3
(55% of their length, against 41%). The error falls steadily from +6% on
nets with little coupling to -24% on those with the most, and even inside
one band of coupling share the 95th percentile stays at 19% to 37%. A value
per layer cannot follow a neighbour that only the detailed router decides.

Attempt 1: fit to what the estimate sees
----------------------------------------

The table had been fitted on routed lengths by layer, but the estimate at
global route counts its own lengths: gcell steps, pin stubs and its own layer
choice (Metal5 1.31 mm against 0.91 mm routed, Metal2 0.68 against 0.99).
The estimate is linear in the layer values, so one estimate per layer with
1 fF/um on that layer alone gives each net's lengths as the estimate counts
them (``scripts/layer_rc_lengths.tcl``). ``scripts/layer_rc.py fit`` fits
those lengths to extraction on half of the nets, chosen by a hash of the
name, first by least squares on the relative error and then on the judged
figures themselves (95th percentile, with the median held near zero), and
reports the other half. Flow change: ``make layer-rc-fit`` and the new
table in ``flow/layer_rc.tcl`` (0eb61ee). The route stage also sources the
table itself now, which gave the same estimate as before.

.. list-table::
   :header-rows: 1

   * - estimate at global route against extraction
     - median
     - median size
     - 95th percentile
     - slack off by
   * - final run 06d9dde, old table
     - -6.9%
     - 9.9%
     - 26.7%
     - 0.091 ns
   * - new table, on the nets it was not fitted on (same databases)
     - -1.4%
     - 8.5%
     - 25.0%
     -
   * - new table, new route of the same netlist (build l9, 0eb61ee)
     - -0.8%
     - 8.7%
     - 24.9%
     - 0.013 ns

The median and the slack moved well inside their limits. The 95th percentile
moved by 1.8 points. The tail of the new route (``make layer-rc-tail``) is
two-sided now, 41% under-estimated: crowded nets are low by 14 to 18% and
lone ones high by 12% (coupling share under 0.3), clock nets high by 10% and
nets beside macros high by 9%.

Attempt 2: separate values where one set can't serve
----------------------------------------------------

The place-and-route tool offers two ways to let the estimate depend on more
than the layer: its forecast from the kit's extraction rules
(``set_extraction_rules_file`` without ``set_wire_rc``), and two crowding
factors per layer for a lone and a crowded wire (``set_layer_rc -crowding``).
Both were tried on the final run's global-route database, one estimate per
session, against the same extraction:

.. list-table::
   :header-rows: 1

   * - estimate
     - median
     - 95th percentile
   * - the kit's rules, the tool's forecast
     - -1.7%
     - 24.9%
   * - old table with crowding factors 0.8 and 1.3 on every layer
     - -6.3%
     - 28.1%
   * - the best pair of factors, fitted to the same nets from that run's factors
     - -1.7%
     - 25.3%

The factor that the tool applied correlates with the extracted-to-estimated
ratio by -0.08, so its measure of crowding does not see the neighbours that
extraction sees, and the best fitted pair is nearly flat. Separate clock
values cannot act at global route either: an estimate with ``set_wire_rc
-clock`` at three times the capacitance gave the same SPEF as without, since
the estimate gives every net its layers' values. Clock nets are 9% of the
nets and 10% of the tail, so their own values would not move the percentile
much even where they acted.

Attempt 3: a layout cause
-------------------------

The tail's crowded nets lie on Metal3. Two runs from the final run's tree
database tested whether the layout could make coupling follow the estimate:

.. list-table::
   :header-rows: 1

   * - change, against the final run's route
     - median
     - 95th percentile
     - routed WNS
   * - Metal3 kept to 30% of its capacity at global route (adjustment 0.7,
       was 0.5), so that fewer wires share its gcells; refitted table
     - -2.2%
     - 25.1%
     - +0.903 ns
   * - detailed routing without timing, so that no wire is spaced by its
       slack (old table)
     - -10.5%
     - 30.1%
     - +0.844 ns

Holding Metal3 back moved its wires to Metal4 and Metal5 but left their
neighbours as they were, and the percentile did not move. Routing without
timing packed the wires closer (coupling share 0.48 against 0.45) and made the
tail worse, which confirms the cause but leaves no lever: the router spaces
critical wires on its own, and the estimate at global route cannot know which
ones it will space. Neither change was kept.

Outcome
-------

Three attempts of different kind missed the 95th percentile. The best figure
is 24.9% (new table, new route), with the median at -0.8% and the slack off by
0.013 ns. The final run (commit eb33bcc, the RTL without its duplicate
registers and the table refitted on its route) gave 25.2%, -0.7% and
0.023 ns, with the placement estimate beside it at 36.8% (median -0.4%).

On the final run the tail has turned over (``make layer-rc-tail``): 68% of
the worst nets are over-estimated. They are lone wires, with 38% of their
capacitance coupled against 45% for the rest and 0.121 fF/um against
0.149, a quarter of their length on Metal5 against a tenth, and 15.5% of
them within 30 um of a macro against 3.1% of the rest. Metal5 over and
beside the SRAMs has few neighbours, and one value for Metal5 cannot serve
both there and in the logic. Keeping signal wires off the macros (a routing
blockage on Metal5 over them) is the next layout attempt. It was not tried
in this release, and by the shares above it would take out less than a
fifth of the tail. What limits it is the spread of coupling between nets of one layer,
which only detailed routing sets. The item stays in ``signoff/pending`` with
the final run's figure. The experiment settings of attempts 2 and 3 were run
as one-off sessions and are not in the flow; their lines are given above.

The derivative
--------------

The derivative ``jerez_chn_l6`` has its own table, ``flow/layer_rc_l6.tcl``,
fitted by ``make layer-rc-fit`` on its first route, which was made with
``jerez_chn``'s table (derivative run record). Its capacitances lie within
3% of ``jerez_chn``'s on every layer.

.. list-table::
   :header-rows: 1

   * - table, layout
     - median
     - 95th percentile
     - slack error
   * - ``jerez_chn``'s, on the derivative's first route (made with it)
     - -1.5%
     - 25.0%
     - 0.008 ns
   * - the derivative's own, on its route (d1f9421)
     - -0.4%
     - 25.0%
     - -0.011 ns
   * - ``jerez_chn``'s, on the same route (``make layer-rc-cross``)
     - -0.9%
     - 24.7%
     - -0.016 ns

A table fitted on one level serves the other as well as that level's own,
and the 95th percentile stays at 25% with either. The derivative's item
stands in ``signoff/pending`` under ``layer_rc_l6``.

A fourth attempt, the routing blockage on Metal5 over the SRAMs named above,
was run once on the derivative. An obstruction on Metal5 over each macro,
added in the route stage before global routing, took every signal wire off
the macros (30 Metal5 segments, 3.5 mm, before it; none after it), and the
route stayed clean. The figures were -0.7%, 25.1% and -0.029 ns against
-0.4%, 25.0% and -0.011 ns without it, so the wires over the macros are not
what sets the 95th percentile. The change was not kept. Its lines were:

.. code-block:: tcl

   set metal5 [[ord::get_db_tech] findLayer Metal5]
   foreach inst [[ord::get_db_block] getInsts] {
       if {![[$inst getMaster] isBlock]} continue
       set box [$inst getBBox]
       odb::dbObstruction_create [ord::get_db_block] $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
   }
