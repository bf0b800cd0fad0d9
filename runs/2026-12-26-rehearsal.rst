Rehearsal of a metal-only change on both levels
===============================================

The rehearsal (``eco/rehearsal/``) ran on the release 1.2 base of both
levels: the flow with the spare clusters and the metal revision's tie
pairs, built from the kit set-up to the GDS after the ECO stage
(``make LEVEL=... eco-gds THREADS=4``, the derivative first) on commit
99e9218. Sign-off judged the change as the scripts of commit cbd2b2e
wrote it. The change stage was run again with the scripts of commit
bd61866 and wrote the same DEF and netlist, byte for byte. The change stage takes about half a
minute a level (``runtime_s`` 28 on the derivative and 33 on
``jerez_chn``). The rehearsal is judged, not released.

The figures below come from those first runs, on a base without the lane
beside the alignment stack and the padded mixers. The final run of
release 1.2 (commit a59d392) ran the rehearsal again on the signed-off
base of each level, with the same scripts. Its picks, timing and sign-off
are in the release 1.2 record: all ten sign-off checks passed on both
levels there too.

What changed
------------

The change list is ``eco/rehearsal/changes.rst``. The stage's queries
picked these objects on the two bases:

.. list-table::
   :header-rows: 1

   * - change
     - ``jerez_chn_l6``
     - ``jerez_chn``
   * - revision bits rewired
     - bit 0 tie-high to tie-low, bit 1 tie-low to tie-high
     - the same
   * - control net
     - ``u_sweep._0184_``, one load
     - ``u_regs._0490_``, one load
   * - spare inverters
     - ``spare_14_4_inv0``, ``spare_14_4_inv1``
     - ``spare_14_6_inv0``, ``spare_14_6_inv1``
   * - loads to the pair's cluster, x plus y
     - 125.0 um (driver 107.9 um)
     - 125.0 um (driver 113.0 um)
   * - cloned register
     - ``u_regs.zone1[0]``, behind ``u_regs.clockgate$_1``
     - ``u_regs.zone2[4]``, behind ``u_regs.clockgate$_6``
   * - spare flop, distance from the register
     - ``spare_14_2_flop0``, 19.1 um
     - ``spare_15_5_flop1``, 19.6 um
   * - clock leaf, sinks before the change
     - ``clknet_0_u_regs__0002_``, 4
     - ``clknet_0_u_regs__0007_``, 4
   * - loads taken by the clone
     - 1 of the register's 4
     - 1 of the register's 4
   * - scan chain and place
     - chain 3, between ``refuse_count[12]`` and ``zone1[6]``, no added
       length along x plus y
     - chain 6, between ``zone1[7]`` and ``shift[4]``, no added length
   * - chain lengths, before and after
     - 858 to 859 flops (13 chains of 858), then 858 to 859 (12 of 858)
     - 989 to 990 flops (5 chains of 989), then 989 to 990 (4 of 989)

Both clones sit on their gate's own output net, which drives four
registers and no buffer, so the leaf had room for a fifth sink. Each clone
took the one functional load that lies nearer to it than to its register,
and the register kept the others and its place in the scan chain.

Wire to the spares
------------------

Routed lengths of the nets that the change touched, from
``rehearsal.nets.tsv`` (``jerez_chn_l6`` first, then ``jerez_chn``):

.. list-table::
   :header-rows: 1

   * - net
     - ``jerez_chn_l6``
     - ``jerez_chn``
   * - driver to the first inverter
     - 111.2 um
     - 113.2 um
   * - first to second inverter
     - 29.3 um
     - 30.0 um
   * - second inverter to the load
     - 138.9 um
     - 141.3 um
   * - data net, with the clone on it
     - 199.5 um (8 pins)
     - 61.4 um (6 pins)
   * - clock leaf
     - 52.9 um
     - 76.8 um
   * - reset net
     - 156.4 um
     - 115.6 um
   * - clone output
     - 74.2 um
     - 23.4 um
   * - revision read nets
     - 7.9 and 8.5 um
     - 4.9 and 6.1 um

Timing of the touched paths
---------------------------

The stage times the base on its own extraction with the kit's rules, names
the touched paths before it edits, and times them again on a second
extraction of the routed change (``rehearsal.timing.txt``). The values are
worst slack in ns, before and after, in functional mode. The revision ties
are constants and start no timed path.

``jerez_chn_l6``:

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - through the control net's driver
     - 4.114 to 3.772
     - 6.222 to 6.079
     - 0.907 to 1.144
     - 0.346 to 0.443
   * - from the register and the clone
     - 5.754 to 5.793
     - 6.936 to 6.953
     - 0.530 to 0.495
     - 0.178 to 0.165
   * - into the register and the clone
     - 6.462 to 6.440
     - 7.217 to 7.208
     - 0.785 to 0.797
     - 0.287 to 0.291
   * - into the leaf's other sinks
     - 6.450 to 6.440
     - 7.212 to 7.208
     - 0.545 to 0.539
     - 0.191 to 0.188
   * - into the stitched scan inputs
     - 6.808 to 6.842
     - 7.361 to 7.373
     - 0.498 to 0.463
     - 0.170 to 0.157

``jerez_chn``:

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - through the control net's driver
     - 4.931 to 4.677
     - 6.734 to 6.628
     - 1.016 to 1.297
     - 0.393 to 0.507
   * - from the register and the clone
     - 5.506 to 5.602
     - 6.840 to 6.879
     - 0.532 to 0.455
     - 0.184 to 0.152
   * - into the register and the clone
     - 6.513 to 6.503
     - 7.220 to 7.215
     - 0.652 to 0.657
     - 0.247 to 0.248
   * - into the leaf's other sinks
     - 6.465 to 6.469
     - 7.218 to 7.215
     - 0.652 to 0.659
     - 0.247 to 0.250
   * - into the stitched scan inputs
     - 6.896 to 6.908
     - 7.404 to 7.409
     - 0.511 to 0.455
     - 0.172 to 0.152

The inverter pair and about 280 um of wire cost the control net 0.34 ns
of setup at the slow corner on the derivative and 0.25 ns on
``jerez_chn``, and added 0.24 and 0.28 ns to its hold slack there. The scan
stitch's hold in shift mode at the fast corner went from 0.170 to 0.157 ns
on the derivative and from 0.172 to 0.152 ns on ``jerez_chn``. The whole
block's worst slack did not move on either level (setup 1.028 and 0.761 ns
at the slow corner, hold 0.101 and 0.106 ns at the fast corner, our own
extraction, before and after).

Sign-off
--------

Each level's rehearsal configuration (``signoff/LEVEL_rehearsal.toml``)
was run in two parts, one after the other and each into its own folder:
the frozen, equivalence, RTL, routing, antenna, clock, electrical and
slack checks into ``build/signoff/LEVEL-rehearsal-nodecks``, then DRC and
LVS into ``build/signoff/LEVEL-rehearsal-decks``. No single run of all ten
checks was made. Every check passed on both levels.

.. list-table::
   :header-rows: 1

   * - check
     - ``jerez_chn_l6``
     - ``jerez_chn``
   * - frozen
     - pass, 179 s
     - pass, 266 s
   * - equiv (against synthesis of the patched RTL)
     - pass, 313 s
     - pass, 383 s
   * - rtl (against the patched RTL)
     - pass, 935 s, 1,211 of 43,433 points on random cycles
     - pass, 1,004 s, 1,440 of 50,055 points on random cycles
   * - routing
     - pass, 671 s
     - pass, 902 s
   * - antenna
     - pass, 82 s
     - pass, 100 s
   * - clocks
     - pass, 357 s, skew 0.207 ns
     - pass, 553 s, skew 0.238 ns
   * - electrical
     - pass, 219 s
     - pass, 315 s
   * - slack
     - pass, 219 s, setup 1.114 ns, hold 0.080 ns
     - pass, 319 s, setup 0.980 ns, hold 0.101 ns
   * - drc
     - pass, 764 s
     - pass, 885 s
   * - lvs
     - pass, 1,135 s
     - pass, 1,364 s

The frozen check gave the same figures on both levels apart from the
rerouted nets:

.. code-block:: text

   jerez_chn_l6  cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 14
   jerez_chn     cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 15

The change stage counts 15 touched nets on each level. On the derivative
one of them is the revision tie net that lost its only load, which has no
wire before or after. The router reported no violation and no antenna
fault on either level, so the metal bridges were never needed.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - ``jerez_chn_l6``
     - ``jerez_chn``
   * - equivalence with the patched RTL, clone folded back
     - equivalent
     - equivalent
   * - revision ties against the patched RTL
     - pass, bits 0 and 1 driven as 0x02 picks them
     - pass
   * - scan shift on the change's netlist
     - pass, 16 chains of 858 to 859 flops, 255 idle spare flops outside
     - pass, 16 chains of 989 to 990 flops, 307 idle spare flops outside
   * - testbench on the patched copy (sign-off ``--only bench``)
     - pass, all 10 runs, 20 cycles a sample
     - pass, all 10 runs, 20 cycles a sample

Each check but the equivalence was seen to fail on its bad case, on both
levels. The equivalence gave no answer on its bad case, and the target
counts that as the failure it wants, which is weaker than a found
difference:

- The base netlist, whose revision is not stepped, against the patched
  RTL. The revision check failed on bits 0 and 1 (``FAIL bit 0:
  u_regs.u_metal_revision.g_bit[0].u_tie_high should be unloaded``). The
  equivalence check gave no answer after its 540 s budget (exit 2), which
  fails the target but is not a found difference: reaching an ID read from
  reset takes a whole ring frame, deeper than the checker's search.
- The change's netlist with the base chain list failed the scan shift with
  ``chain 3 has 859 flops in the netlist and 858 in the chain list``
  (``chain 6`` and 990 against 989 on ``jerez_chn``), and a copy with an
  idle spare flop's output given a net failed with ``1 scan flops on no
  chain, such as spare_0_0_flop0``.

The clone and the equivalence check
-----------------------------------

Our equivalence check on the change's netlist as it stands gave no answer
on the derivative: after its 540 s budget it named the clone as a register
without a partner and left 8,000 points undecided. A run with looser
register matching ended the same way, and a run with a 3,000 s budget had
no verdict after 1,560 s, when we stopped it. A layout of the same change
without the clone (revision and inverter pair only) was proved equivalent
within two minutes. The target therefore folds each clone back into its
register in a copy of the netlist (``eco/fold_clones.py``, which also
requires the clone's data net to be the register's) and proves that copy.
The clone itself is proved only by sign-off's equivalence and RTL checks,
which passed on both levels.

What failed or was not run
--------------------------

- Our own equivalence check cannot prove a cloned register, and cannot
  show the unstepped revision as a difference. Both limits are above.
- The timing before the change comes from our own extraction of the base,
  not from a sign-off run of it, since the base was not signed off here.
- The whole sign-off command was not run on the rehearsal, only the ten
  checks above. The bench ran alone, as above.
- The scan shift check as the base has it failed the derivative's change
  with ``255 scan flops on no chain, such as spare_0_0_flop0``, though all
  16 chains shifted clean. The idle spare flops of every 1.2 netlist are on
  no chain by design, so it now leaves spare flops with an open output
  outside the chains (commit 28e950c). It was not run on the base's own
  netlists.
- The spare check of the base fails on the rehearsal's layout, as a check
  of an unused base must: 6 spare inputs are off their tie-low and the
  used spares drive loads. It is run on the base only. The version of the
  check that these runs used also failed its clock-leaf item on this base
  (``clknet_leaf_7__1362_`` with 8 loads) and counted the ties' own
  outputs as loads. The merged check counts both as the specification
  says, and passed on both bases of the final run of release 1.2.
