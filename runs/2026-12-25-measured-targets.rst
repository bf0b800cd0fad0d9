Measured targets on the routed eight-lane block
===============================================

Sign-off does not measure the clock tree's skew and insertion delay, the idle
power and gating share, the layer RC correlation or the TopMetal2 spacing, so
``scripts/measure.mk`` measures them (``make measure``, and ``make
measure-bad`` for the bad inputs). This record is the first run of those
targets, on the flow's routed database with eight lanes (127,227 routed nets,
no router violation, routed WNS +0.578 ns in its own summary). The figures
below are from the targets' reports in ``build/measure/``.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - met
   * - clock skew, every flop and macro clock pin
     - 0.6 ns
     - 0.470 ns (``clk``, slow corner)
     - yes
   * - clock insertion delay
     - 3.0 ns
     - 2.276 ns (``clk``, slow corner)
     - yes
   * - idle standard-cell power against the workload
     - 15%
     - 5.098 of 112.800 mW, 4.5%
     - yes
   * - flops behind a clock gate
     - 92%
     - 15,125 of 15,835, 95.5%
     - yes
   * - estimated wire capacitance, median error on nets over 50 um
     - 5%
     - -2.0%
     - yes
   * - the same, 95th percentile of the error's size
     - 15%
     - 37.1%
     - no
   * - estimated worst setup slack against extracted
     - 0.2 ns
     - 0.131 against 0.578 ns, off by 0.447 ns
     - no
   * - TopMetal2 lines over 5 um wide, 5 um apart over 50 um (TM2.bR)
     - no pair closer
     - 42 straps, no pair closer
     - yes

Clock tree
----------

The arrival at each sink is taken midway between its early and late arrival,
so the 5% derates drop out, with extracted parasitics and propagated clocks.
In shift mode ``clk`` also reaches the 66 ring-domain flops through the clock
mux.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - sinks
     - skew (ns)
     - insertion (ns)
   * - func
     - slow
     - ``clk``
     - 15,784
     - 0.470
     - 2.276
   * - func
     - fast
     - ``clk``
     - 15,784
     - 0.228
     - 1.036
   * - func
     - slow
     - ``ring_clk``
     - 66
     - 0.007
     - 0.840
   * - func
     - fast
     - ``ring_clk``
     - 66
     - 0.004
     - 0.365
   * - shift
     - slow
     - ``clk``
     - 15,850
     - 0.470
     - 2.276
   * - shift
     - fast
     - ``clk``
     - 15,850
     - 0.228
     - 1.036

Idle power
----------

The simulator ran the testbench's ``workload`` and ``idle`` cases on the routed
netlist without delays and dumped one window of each. The workload window is
4,000 cycles (200 output samples) from the middle of the streaming part, and
the idle window is the 9,477 cycles from 400 cycles after the last transfer to
the end of the stretch with ``adc_valid`` low. The testbench printed no
mismatch in either run up to the end of its window. Before it gives a figure,
the power script checks that every pin got its activity from the dump, that
``adc_valid`` and the three ``BAND_EN`` bits are high all through the workload
window and low all through the idle one, and that ``det_valid`` pulses once in
20 cycles while streaming and never at idle. Power is at the typical corner
with extracted parasitics, and the macros' group is left out.

.. list-table::
   :header-rows: 1

   * - window
     - total (mW)
     - sequential
     - combinational
     - clock
   * - workload
     - 112.800
     - 38.3
     - 45.6
     - 28.9
   * - idle
     - 5.098
     - 1.78
     - 0.025
     - 3.30

Of the 710 flops without a clock gate, 644 are clocked straight from the
``clk`` tree and 66 through the clock mux (the ring domain). By unit they are
308 in the correlator, 211 in the registers, 62 in the ring, 51 in the table,
38 in the sweep control, 32 port registers at the top level and 8 in the reset
synchronizers. At idle 3.30 of the 5.10 mW is in the clock tree.

Layer RC
--------

``make layer-rc-fit`` extracts the routed database with OpenRCX and the kit's
rules and fits each layer's capacitance and resistance per um to the routed
length of every net over 50 um (33,317 nets) by least squares on the relative
error. ``flow/layer_rc.tcl`` holds the result. Even with the routed length of
each net by layer, this per-layer model is off by 30.2% at the 95th
percentile, because the wire capacitance per um of one net spreads widely with
its neighbours.

``make layer-rc`` then estimates every net from placement with that table and
the flow's ``set_wire_rc`` lines (``Metal3`` for signals, ``Metal4`` for
clocks) and compares it with extraction. The 2,698 nets that the timer holds
constant (ties, ``scan_en``, ``scan_mode``) get no estimate and are left out.
Of the rest, the 3,008 clock nets come out 7.6% high at the median and the
27,611 signal nets 3.2% low.

.. list-table::
   :header-rows: 1

   * - scene
     - estimated WNS (ns)
     - extracted WNS (ns)
   * - func, slow
     - 0.131
     - 0.578
   * - func, fast
     - 3.037
     - 3.033
   * - shift, slow
     - 27.057
     - 27.060
   * - shift, fast
     - 28.566
     - 28.566

The estimated worst path is a register read path, from
``u_regs.mem_addr[9]`` to ``u_regs.mem_data_lo[14]``, where one
``sg13g2_nand4_1`` drives a long net that is estimated at 128 fF and extracts
at 96 fF, with a 2.3 ns slew. Extraction puts the worst path in a correlator
lane instead. Measured on the same database, other ``set_wire_rc`` choices
with the same table move the two figures against each other.

.. list-table::
   :header-rows: 1

   * - signal wire values
     - estimated WNS (ns)
     - median error
     - 95th percentile
   * - ``Metal3`` (the flow's)
     - 0.131
     - -2.0%
     - 37.1%
   * - ``Metal2`` and ``Metal3``
     - 0.258
     - -4.2%
     - 35.7%
   * - ``Metal4``
     - 0.834
     - -17.7%
     - 39.9%
   * - the mean over all layers, 0.142 fF/um
     - 0.471
     - -9.5%
     - 36.0%

No choice meets the 95th percentile, and the slack error follows the few
long nets driven by weak cells more than the layer values.

Bad inputs
----------

Every target was run once on a bad input made by a script in ``tests/cases/``
and failed as it must.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - verdict line
   * - clock-skew
     - ``slow_clock_leaf.tcl``: four ``sg13g2_dlygate4sd3_1`` ahead of one flop's
       clock pin, in the clock tree database
     - ``FAIL clock-skew: worst skew 2.578 ns (limit 0.6), worst insertion
       4.249 ns (limit 3.0), 4 of 6 cases of mode, clock and corner missed``
   * - idle-power
     - ``bypass_clock_gates.tcl``: every clock gate's loads moved to its input
       clock, wires removed, so its parasitics are estimated
     - ``FAIL idle-power: idle 96.542 mW is 60.8% of the workload's 158.761 mW
       (limit 15%), 0.0% of flops behind a clock gate (at least 92%); missed:
       idle power, gated flops``
   * - idle-power
     - ``slow_workload_dump.py``: the workload dump with its time unit 1 ns in
       place of 1 ps
     - ``FAIL idle-power: workload window: det_valid switches 0.0125 times per
       us, not 12.5``
   * - layer-rc
     - ``scale_layer_rc.py``: every capacitance of the table 20% high
     - ``FAIL layer-rc: wire capacitance median 17.6% (limit 5%), 95th
       percentile 62.9% (limit 15%), worst setup slack off by 1.291 ns``
   * - tm2-spacing
     - ``crowd_top_metal.py``: one strap moved to 3 um from its neighbour
     - ``FAIL tm2-spacing: 42 lines, 1 wide pairs closer than 5 um over a 50
       um run``

What was not checked
--------------------

The workload figure rests on one window of 4,000 cycles, not the whole
streaming part, whose dump would be some 8 GB. Two more windows of the same
length, taken by hand from the start and the end of the streaming part, gave
115.8 and 103.5 mW, so the idle share lies between 4.4% and 4.9% whichever of
the three is taken. Power was taken at the typical
corner only, with the SRAMs' typical views. The database measured here was made
before the flow's stages sourced ``flow/layer_rc.tcl``, so its placement and
clock tree records rest on the technology's layer values.
