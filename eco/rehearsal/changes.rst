Rehearsal change list
=====================

These files run at commit f829a84 (release 1.5); the build and CI no longer use them.

The rehearsal proves on both levels that the release 1.2 base can take a
metal-only change. It is judged in sign-off and by our own checks, and it is
not released. It makes three changes, and only the first one changes the
function.

.. list-table::
   :header-rows: 1

   * - change
     - rewired
     - spares taken
     - why
   * - revision step from 0x01 to 0x02
     - bit 0 of ``u_regs.u_metal_revision`` moves its read net from its
       tie-high to its tie-low, and bit 1 from its tie-low to its tie-high
     - none, since both cells of each bit are in the base
     - ``ID`` reads 0x4A430200 + ``LANES``, the first function change that a
       real metal fix would carry
   * - inverter pair in a control net
     - the net's driver feeds the first inverter, the first the second, and
       the second all of the net's loads
     - two inverters of the cluster nearest the loads
     - shows the wire and delay of a gate taken from a cluster 100 to 150 um
       away, near the far end of the reach that the specification gives
   * - clone of a control register
     - a spare flop takes the register's data net, a leaf of the same clock
       gate with a free slot, a net of the same reset tree with a free slot,
       and the register's loads that lie nearer to it. It is stitched into a
       shortest scan chain between two neighbouring flops
     - one spare flop
     - shows that a flop joins the right gated clock under the fanout limit
       of 8 and keeps the chains balanced within one (review finding E3 and
       E4)

The patch ``change.patch`` sets ``METAL_REVISION`` to 8'h02 in
``rtl/cfg_regs.sv`` and in ``tb/metal_revision.svh``, so the testbench
expects the new revision in every ``ID`` read.

The edits find their objects by query, so the base can be rebuilt:

- The revision cells are the 16 tie cells under ``u_metal_revision``, paired
  by the bit in their names. Each pair must drive its read net from the cell
  that 0x01 picks, or the stage stops.
- The control net is driven and read only by cells of ``u_regs`` or
  ``u_sweep``, on data pins, with one to four loads. The centre of its loads
  lies 100 to 150 um from the nearest cluster that has two free inverters.
  Of those nets, the one nearest 125 um whose driver has 1.5 ns of setup
  slack at the slow corner is taken.
- The register is a scan flop of ``u_regs`` or ``u_sweep`` behind a clock
  gate, with at least two functional loads and room on its data net. Its
  clone is the nearest free spare flop, and the clone takes the loads that
  lie nearer to it than to the register, at least one and never all. Of the
  registers that fit, the one that adds the least wire (clock, reset, data
  and the scan detour, along x plus y) is taken.

Each run writes what the queries picked to
``build/LEVEL/eco_rehearsal/rehearsal.summary.txt``. The picks of the
recorded run are in the run record.
