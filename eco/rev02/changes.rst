Revision 0x02 change list
=========================

These files run at commit f829a84 (release 1.5); the build and CI no longer use them.

Revision 0x02 fixes two faults of the status counters on the release 1.2
layout of each level, in metal alone (see the specification, section
Revision 0x02). The patch ``change.patch`` holds the RTL and tests of the
new revision; this list gives what the change stage does on each level's
base after the ECO stage. Every figure below comes from the change stage on
commit e46a3dd (``jerez_chn`` again on 330fd3b, with the fanout rule),
whose base equals the release 1.2 hashes on both levels. The final run of
release 1.3 on 9fdec06 built the same change on both levels to the same
netlist, layout and GDS (the release 1.3 hashes).

The search
----------

``find_terms.py`` reads the base netlist (``build/LEVEL/6_eco.v``) and
finds each net by its function: the cone of every counter's 16 data inputs,
and of bit 16 of the read data register, is simulated on 8,192 vectors that
hold the counts at and near 65535 and write the counter's own address in a
quarter of them. It runs again on 16,384 other vectors and must give the
same gate list. The list is written to ``build/LEVEL/eco_rev02/rev02.plan.tsv``.
The search only finds; the equivalence of the changed layout with the
patched RTL is the proof.

What it found is the same in kind on both levels:

- None of the four counters has a fine clock gate. Synthesis kept their
  enables as data-input selects, and every counter flop sits on a leaf of
  the free-running ``clk`` tree. The gap rule therefore has no gate enable
  to change, and each flag joins a leaf that clocks its own counter.
- No counter keeps its carry as one net. On each one the carry is the AND of
  two nets of its cone (the increment or a carry into bit 15 with the top
  bits' all-ones term), so the AND folds into the flag's AOI21 and the carry
  takes no gate of its own.
- Each counter's clear (a write to its own address) is one net, and so are
  the read strobe of the read data register and the decodes of addresses
  0x04 to 0x07. On ``jerez_chn`` the nets of ``REFUSE_COUNT``'s clear
  already drive 8 loads, so the change rebuilds the clear with one AND2.
- Bit 16 of the read data register holds exactly when no read executes, so
  the new term is ANDed with the read strobe and ORed into the register's
  data input. A held response word cannot change.

.. list-table::
   :header-rows: 1

   * - found
     - ``jerez_chn``
     - ``jerez_chn_l6``
   * - gap increment (the output of ``adc_valid_q``, stored inverted)
     - ``_0590_``, read by ``u_regs._1457_/A`` and ``u_regs._2456_/A1``
     - ``_0590_``, read by ``u_regs._1313_/A``
   * - root-gate enables of bands 0, 1 and 2
     - ``_1847_ _1755_ _1849_``
     - ``_1695_ _1622_ _1668_``
   * - ``GAP_COUNT`` carry, clear
     - ``net2923 & u_regs._0688_``, ``u_regs._0692_``
     - ``u_regs._0053_ & u_regs._0522_``, ``net7648``
   * - ``LATE_COUNT`` carry, clear
     - ``u_regs._0774_ & u_regs._0797_``, ``u_regs._0802_``
     - ``net6102 & u_regs._1173_``, ``u_regs._0678_``
   * - ``DROP_COUNT`` carry, clear
     - ``u_regs._0732_ & u_regs._0735_``, ``net8787``
     - ``net6103 & u_regs._0552_``, ``net7465``
   * - ``REFUSE_COUNT`` carry, clear
     - ``net8786 & u_regs._0642_``, ``net14315 & u_regs._0207_`` rebuilt
       by an AND2, since both nets of the clear (``u_regs._0645_`` and
       ``u_regs._0647_``) already drive 8 loads
     - ``u_regs._0489_ & u_regs._0492_``, ``net7464``
   * - read data bit 16: data input, read strobe
     - ``u_regs._0563_``, ``u_regs._0161_``
     - ``u_regs._1134_``, ``u_regs._0181_``
   * - decodes of 0x04, 0x05, 0x06, 0x07
     - ``net8607 u_regs._0181_ net8344 net8341``
     - ``net7290 u_regs._0290_ u_regs._0302_ u_regs._0312_``

The gates
---------

.. list-table::
   :header-rows: 1

   * - function
     - gates
     - rewired
   * - gap rule (a)
     - OR2 and OR2 of the three root-gate enables, AND2 with the gap
       increment
     - every pin of the counter's cone that read the increment now reads
       the AND
   * - each lost-count flag (b), four times
     - AOI21 (carry AND, then NOR with the flag) and NOR2 with the clear,
       so the next state is NOR(clear, NOR(flag, carry)) and the clear wins
     - a spare flop takes the NOR2 on ``D``, a leaf of its counter's clock,
       the core reset and a scan link
   * - bit 16 of the read value (b)
     - four NAND2 of decode and flag, two NAND2 for the pairs, OR2 of the
       pairs, AND2 with the read strobe, OR2 with the old data input
     - the data input of ``u_regs.rsp_rdata[16]`` moves to the last OR2
   * - revision step (c)
     - none
     - bit 0 of ``u_regs.u_metal_revision`` moves from its tie-high to its
       tie-low, bit 1 from its tie-low to its tie-high
   * - scan delay (``jerez_chn_l6`` only)
     - BUF2 ahead of two flags, where the base's fast shift hold left the
       link less than 0.15 ns by estimate
     - the flag's scan input takes the buffer

Every base net that takes a new load keeps under the fanout limit of 8,
and a clear whose nets are full is rebuilt from its inputs. That is 21
gates and 4 flops on ``jerez_chn`` and 22 gates and 4 flops on
``jerez_chn_l6``.

Spares taken
------------

Each new cell first takes the free spare of its kind nearest its pins, and
the stage then moves cells between spares of their kind, or swaps them,
while that shortens the estimated wire (7,408 to 7,223 um on ``jerez_chn``,
7,225 to 6,526 um on ``jerez_chn_l6``). The distance is from the spare to
the centre of its pins, and the routed length is that of its output net,
which for a flag includes its scan link.

.. list-table::
   :header-rows: 1

   * - output net
     - ``jerez_chn`` spare
     - um
     - routed um
     - ``jerez_chn_l6`` spare
     - um
     - routed um
   * - ``rev02_gap_root_any01``
     - ``spare_14_4_or0``
     - 57.7
     - 267.4
     - ``spare_11_3_or0``
     - 162.4
     - 276.8
   * - ``rev02_gap_root_any``
     - ``spare_15_3_or0``
     - 182.3
     - 8.8
     - ``spare_12_4_or0``
     - 174.4
     - 8.5
   * - ``rev02_gap_increment``
     - ``spare_15_3_and0``
     - 53.2
     - 35.8
     - ``spare_12_4_and0``
     - 70.3
     - 105.2
   * - ``rev02_gap_lost_keep_n``
     - ``spare_15_3_aoi0``
     - 18.3
     - 6.4
     - ``spare_13_3_aoi0``
     - 15.6
     - 7.4
   * - ``rev02_gap_lost_next``
     - ``spare_15_3_nor1``
     - 27.5
     - 20.2
     - ``spare_13_3_nor1``
     - 6.0
     - 14.1
   * - ``rev02_late_lost_keep_n``
     - ``spare_14_4_aoi0``
     - 227.3
     - 260.2
     - ``spare_14_4_aoi0``
     - 241.5
     - 289.8
   * - ``rev02_late_lost_next``
     - ``spare_15_3_nor0``
     - 118.0
     - 5.8
     - ``spare_13_3_nor0``
     - 84.3
     - 7.4
   * - ``rev02_drop_lost_keep_n``
     - ``spare_16_2_aoi0``
     - 53.3
     - 10.8
     - ``spare_14_2_aoi0``
     - 70.2
     - 9.8
   * - ``rev02_drop_lost_next``
     - ``spare_16_2_nor0``
     - 66.0
     - 5.3
     - ``spare_14_2_nor0``
     - 45.1
     - 6.0
   * - ``rev02_refuse_clear_and2``
     - ``spare_14_2_and0``
     - 108.0
     - 9.8
     - none
     - -
     - -
   * - ``rev02_refuse_lost_keep_n``
     - ``spare_14_2_aoi0``
     - 86.1
     - 6.4
     - ``spare_13_1_aoi0``
     - 87.9
     - 9.8
   * - ``rev02_refuse_lost_next``
     - ``spare_14_2_nor1``
     - 8.5
     - 14.4
     - ``spare_13_1_nor0``
     - 74.4
     - 5.0
   * - ``rev02_lost_read_gap_n``
     - ``spare_15_3_nand1``
     - 66.9
     - 255.8
     - ``spare_13_3_nand1``
     - 69.2
     - 281.4
   * - ``rev02_lost_read_late_n``
     - ``spare_15_3_nand0``
     - 140.8
     - 266.1
     - ``spare_13_3_nand0``
     - 9.2
     - 262.6
   * - ``rev02_lost_read_gap_late``
     - ``spare_15_5_nand1``
     - 169.4
     - 7.6
     - ``spare_12_2_nand1``
     - 181.0
     - 267.0
   * - ``rev02_lost_read_drop_n``
     - ``spare_15_1_nand1``
     - 178.7
     - 16.5
     - ``spare_14_2_nand0``
     - 78.6
     - 256.6
   * - ``rev02_lost_read_refuse_n``
     - ``spare_14_2_nand1``
     - 50.9
     - 248.5
     - ``spare_13_1_nand0``
     - 60.8
     - 17.0
   * - ``rev02_lost_read_drop_refuse``
     - ``spare_15_1_nand0``
     - 238.5
     - 515.4
     - ``spare_13_1_nand1``
     - 80.6
     - 6.4
   * - ``rev02_lost_read``
     - ``spare_15_5_or0``
     - 259.4
     - 271.7
     - ``spare_13_1_or0``
     - 180.1
     - 282.2
   * - ``rev02_lost_read_load``
     - ``spare_14_4_and0``
     - 31.6
     - 265.5
     - ``spare_12_2_and0``
     - 90.4
     - 6.4
   * - ``rev02_rsp_rdata16_next``
     - ``spare_13_3_or0``
     - 213.2
     - 184.1
     - ``spare_12_2_or0``
     - 160.0
     - 243.2
   * - ``rev02_gap_lost``
     - ``spare_15_3_flop0``
     - 50.4
     - 2256.6
     - ``spare_13_3_flop1``
     - 41.4
     - 1996.8
   * - ``rev02_late_lost``
     - ``spare_15_3_flop1``
     - 74.3
     - 580.6
     - ``spare_13_3_flop0``
     - 105.7
     - 2168.2
   * - ``rev02_drop_lost``
     - ``spare_16_2_flop1``
     - 223.7
     - 324.6
     - ``spare_14_2_flop1``
     - 167.6
     - 32.4
   * - ``rev02_refuse_lost``
     - ``spare_14_2_flop1``
     - 179.0
     - 804.5
     - ``spare_13_1_flop1``
     - 223.1
     - 104.3
   * - ``rev02_drop_lost_scan_delay``
     - none
     - -
     - -
     - ``spare_14_2_buf0``
     - -
     - 10.4
   * - ``rev02_refuse_lost_scan_delay``
     - none
     - -
     - -
     - ``spare_13_1_buf0``
     - -
     - 7.0

Clock, reset and scan
---------------------

Each flag takes the leaf of its counter's clock nearest it that has fewer
than 8 sinks, and the net of its counter's reset tree nearest it with a free
slot. It goes between two flops of a chain that is shortest at its turn, so
the chains end balanced within one (990 and 989 flops on ``jerez_chn``, 859
and 858 on ``jerez_chn_l6``, one more in each of four chains). In each
chain the stage takes the link with the most estimated hold on both sides
at the fast corner in shift mode, or one that adds less wire with at least
0.3 ns or within 0.15 ns of the best, and then the four chains that add the
least wire in all.

.. list-table::
   :header-rows: 1

   * - flag
     - ``jerez_chn``: leaf, chain, wire added
     - ``jerez_chn_l6``: leaf, chain, wire added
   * - ``gap_lost``
     - ``clknet_leaf_118_clk`` (7 sinks), chain 3, 195 um
     - ``clknet_leaf_116_clk`` (7 sinks), chain 6, 421 um
   * - ``late_lost``
     - ``clknet_leaf_119_clk`` (6 sinks), chain 6, 1,094 um
     - ``clknet_leaf_110_clk`` (7 sinks), chain 4, 233 um
   * - ``drop_lost``
     - ``clknet_leaf_121_clk`` (5 sinks), chain 0, 390 um
     - ``clknet_leaf_109_clk`` (7 sinks), chain 2, 35 um, delayed
   * - ``refuse_lost``
     - ``clknet_leaf_138_clk`` (5 sinks), chain 9, 1,558 um
     - ``clknet_leaf_120_clk`` (6 sinks), chain 0, 145 um, delayed

The shortest chains do not all pass near ``u_regs``, so two links on
``jerez_chn`` add over a millimetre of wire. In shift mode at 20 MHz that
costs nothing in setup and adds hold.

Tests of the patched copy
-------------------------

Besides the bench runs of the specification, the patch adds two unit
tests, which ``make CHANGE=rev02 rev02-unit`` runs in the copy.
``tests/unit/status_counters`` drives ``cfg_regs`` at its ports through the
saturation edges of every counter, and ``tests/unit/core_reset`` shows the
core's first active edge after each reset.

The first active edge
~~~~~~~~~~~~~~~~~~~~~

At revision 0x01 the ``resets`` run saw the core's first active edge in
``GAP_COUNT``. An ADC gap in that edge and in the one before it counted 1,
so a core released one edge early read 2 and one released late read 0. At
revision 0x02 a gap counts only under an open root gate, and every band is
disabled after a reset, so the read gives 0 whichever edge comes first. No
other port shows the edge. A trigger in it only opens the burst, which the
first load opens anyway, and the first ring access that the node accepts
after a core reset executes 13 to 19 edges after it. We made two mutants of
the core's reset synchronizer, one that releases the core after one flop
and one after three. Both passed all eleven bench runs of the patched copy
on both levels, and the base bench's ``resets`` run failed on both against
the base RTL, reading 2 and 0.

``tests/unit/core_reset`` therefore reads the sweep control's burst flag
(``u_sweep.burst_open``) by its hierarchical name. It drives the level's
top at its ports and, after a core reset and after both resets together,
gives one trigger of subpulse 0 either at the first active edge (the third
rising edge of ``clk`` after ``rst_n`` rises) or one edge before it. The
flag must be set after the first and clear after the second, and a ring
reset alone must leave it set. Both mutants of the synchronizer fail it.

Mutants of the new logic
~~~~~~~~~~~~~~~~~~~~~~~~

Each mutant is a small patch in ``eco/rev02/mutants/``, and ``kills.tsv``
names the test that must kill it and a pattern of the failure line it must
print. ``make CHANGE=rev02 rev02-mutants`` applies each patch without fuzz
to a fresh copy of the patched copy in ``build/LEVEL/eco_rev02/mutants/``
and runs that one test there, either a unit test of the copy or one bench
run built from the copy's RTL and testbench. The whole bench takes about
15 s, but each mutant needs a build of its own, so it gets only the run
that reaches it. The target fails if a patch does not apply, or a mutant
survives, fails on another message, fails to build or runs past 900 s.
``rev02-mutants-bad`` must see it fail on a table with each of these
cases: the gap rule's mutant under the status counter unit test (which
drives ``gap_inc`` itself, so the mutant lives), the old revision with a
message that its test does not print, and a patch with one context line
changed.

.. list-table::
   :header-rows: 1

   * - mutants
     - change
     - killed by
   * - ``gap_without_root_gate``
     - a gap counts every cycle with ``adc_valid`` low, as in revision 0x01
     - bench ``counters``, first ``GAP_COUNT`` read after gaps in standby
   * - ``gap_without_band2``
     - the gap rule leaves out band 2's root gate
     - bench ``counters``, the flag read after 65,536 gaps with band 2 alone
   * - ``gap_working_enable``
     - the gap rule takes the working enables instead of the root gates
     - bench ``counters``, the count that must stop after a ``BAND_EN``
       write in frame cycle 3
   * - ``gap_set_early``, ``late_set_early``, ``drop_set_early``,
       ``refuse_set_early``
     - the flag sets on a sum of 65535, one count early
     - bench ``counters`` for ``GAP_COUNT``, the unit test's read at 65535
       for the others
   * - ``gap_set_late``, ``late_set_late``, ``drop_set_late``,
       ``refuse_set_late``
     - the flag sets only on a sum above 65536, which a step of 1 never
       reaches
     - bench ``counters`` for ``GAP_COUNT``, the unit test's read after
       65535 + 1 for the others
   * - ``late_set_all_ones``
     - ``LATE_COUNT``'s flag sets on any increment at exactly 65535
     - unit test, 65534 + 2
   * - ``gap_no_hold``, ``late_no_hold``, ``drop_no_hold``,
       ``refuse_no_hold``
     - the flag clears itself at the next edge
     - bench ``counters`` for ``GAP_COUNT``, the unit test for the others
   * - ``gap_set_over_clear``, ``late_set_over_clear``,
       ``drop_set_over_clear``
     - a set wins over the counter's clear in the same edge
     - bench ``counters`` for ``GAP_COUNT``, the unit test for the others
   * - ``late_clear_keeps_flag``
     - a write to 0x05 clears ``LATE_COUNT`` but not its flag
     - unit test
   * - ``drop_cleared_by_gap_write``
     - a write to 0x04 clears ``DROP_COUNT``'s flag as well
     - unit test
   * - ``refuse_flag_without_reset``
     - the core reset leaves ``REFUSE_COUNT``'s flag alone
     - unit test
   * - ``gap_flag_at_0x05``
     - 0x05 reads ``GAP_COUNT``'s flag in bit 16
     - bench ``counters``, the ``LATE_COUNT`` read with only the gap flag
       set
   * - ``refuse_flag_at_0x06``
     - 0x06 reads ``REFUSE_COUNT``'s flag in bit 16
     - unit test
   * - ``flag_into_held_word``
     - bit 16 of a held response word sets when the addressed flag sets
     - bench ``counters``, the read whose answer is on its way when the
       flag sets (F4)
   * - ``old_revision``
     - ``METAL_REVISION`` stays 8'h01
     - unit test, the ``ID`` read
   * - ``core_reset_early``, ``core_reset_late``
     - the core's reset is released after one or three flops
     - ``tests/unit/core_reset``

All 28 mutants were killed on both levels. With its bad case the target
took 263 s on ``jerez_chn`` and 322 s on ``jerez_chn_l6``, each level run
alone on a machine shared with other jobs. The landing checks run it after
each level's unit tests.

Weaknesses
~~~~~~~~~~

- The first run of the mutants left one alive: ``drop_set_early`` passed
  the unit test, which read neither ``DROP_COUNT`` nor ``GAP_COUNT`` at
  65535. The unit test now reads each counter there before its first lost
  count.
- A set of ``REFUSE_COUNT``'s flag that wins over its clear has no mutant.
  A refused access ends its own command, and the node keeps one command in
  flight, so the clear of 0x07 never meets the refusal's carry at the
  ports. The rule is read from the RTL only.
- Only the ``counters`` run reaches ``GAP_COUNT``'s flag, the gap rule and
  the held response word. The unit test drives ``gap_inc`` itself and
  takes each response at its acknowledge.
- The core reset test reads an internal name, so it runs on the RTL alone.
  On the changed netlists, where sign-off runs the bench, nothing shows the
  first active edge at revision 0x02. The change leaves the cells of the
  reset synchronizers as they are.
- The patterns of the bench mutants name responses of the ``counters``
  run by number, so a new generation of that case needs a new table.
- The mutants take each rule once or once per counter. Only
  ``REFUSE_COUNT``'s flag loses its reset, only ``DROP_COUNT``'s flag is
  cleared by another counter's write, and no mutant puts a flag at an
  address outside 0x04 to 0x07. They run on the patched RTL, never on a
  netlist.
