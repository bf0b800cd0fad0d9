First route and the first whole sign-off run
============================================

The eight-lane design went from synthesis to GDS in 4 min 45 s on four
threads (commit 0484eee's flow on the netlist of ad2f7e4), and the whole
sign-off command ran on it in 40 minutes.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - other
   * - placement
     - +1.198
     - -0.628 (214 endpoints, before the tree)
     - 64.8% utilization
   * - clock tree
     - +1.132
     - +0.100
     - skew 0.808 ns at slow, insertion 2.254 ns
   * - global route
     - +1.137
     - +0.100
     - 12 gcell edges over the adjusted capacity, none over the real one
   * - detailed route
     - +0.468
     - +0.064
     - 0 router violations, 0 antenna violations

The stage margins (0.8, 0.5 and 0.25 ns) held through each next stage.
The skew was the one miss: the tree builder spent skew on timing. With its
skew bound at 0.45 ns the next tree came out at 0.372 ns (insertion
2.033 ns) at the slow corner and 0.164 ns at the fast corner.

Sign-off
--------

The run passed 24 checks, among them slack (39 items, setup +0.586 ns
and hold +0.102 ns over all modes and corners), clocks, DRC, LVS, IR
drop, power (19.9 mW on the workload), gatesim and equiv. It failed six.

.. list-table::
   :header-rows: 1

   * - check
     - what it reported
     - cause and fix
   * - electrical
     - 32 ports meeting logic with no buffer; ``B_DOUT`` of an alignment
       macro at 82.95 fF against 64 fF; 13 pins of the register read
       mux over the 2.507 ns slew limit
     - the synthesized netlist had no port buffers and repair ran with no
       headroom for routed wires. Placement now buffers every port and
       repairs with 20% slew and capacitance headroom, and the ECO stage
       repairs on extracted parasitics. The next run passed all 19 items.
   * - constrained, sdc
     - ``scan_in`` and ``scan_out`` without a port delay in func
     - they now get 1 ns each way in func, with a budget entry in the
       sign-off configuration, since the specification gives them none
   * - crossings
     - the shift-mode reset entry named ``ring_rst_n``, which is unused
       there
     - the entry names ``rst_n`` only
   * - rtl
     - 30 registers in the band sums, alignment read state and sweep
       control without a partner
     - synthesis joins equal registers; the equivalence check of the
       routed netlist proves them, so they are listed under retimed
   * - mutants
     - 24 of 30 caught against 26
     - better tests for the survivors (register read-back, commit
       cancelled by every setting, FIFO backlogs with large values, a
       scan-mode ring run)
   * - record
     - no row in ``runs/signoff.csv``
     - recorded from the final run

The four-state reset simulation of the routed netlist then found
``scan_out[15]`` unknown after reset, because chain 15 ended on a capture
flop of the table macro. The stitching now ends no chain on a memory
capture. That moved the ends of four chains onto ring-domain flops, which
the next sign-off run reported as crossings to ``scan_out``, so ring
flops now start their chains instead of ending them.
