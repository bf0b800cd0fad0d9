First synthesis and the lane count
==================================

The first synthesis of the full RTL ran with six lanes, at the slow
corner with the technology LEF for wire estimates, clock-gate inference
on and every register kept. It gave 94,694 cells, buffers and ties
included, and 13,691 flops.

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - cells each
   * - ``corr_lane``
     - 6
     - 6,658 (plus 37 in the replica wrapper)
   * - ``corr_array`` own logic
     - 1
     - 5,425
   * - ``nco_mixer``
     - 3
     - 5,408 to 5,436
   * - ``decimator``
     - 3
     - 5,650 to 5,719
   * - ``equalizer``
     - 3
     - 1,595 to 1,686
   * - ``blender``
     - 1
     - 4,127
   * - ``align_buffer``
     - 3
     - 745 to 754
   * - ``cfg_regs``, ``cfg_ring``
     - 1 each
     - 1,986 and 307
   * - ``sweep_ctrl``
     - 1
     - 1,471
   * - top glue, ``eq_table``, wrappers
     -
     - about 700

Everything but the lanes comes to 54,746 cells, and a lane with its
replica wrapper to about 6,695. The lane count that comes nearest the
planned 110,000 cells is therefore eight.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - estimated cells
     - distance from 110,000
   * - 6
     - 94,700
     - 15,300
   * - 7
     - 101,400
     - 8,600
   * - 8
     - 108,300
     - 1,700

``LANES`` is set to 8 from this record on. The design then has eight
replica macros and twelve macros in all, and the planned lane map for
eight lanes gives the short band lane 0, the medium band lanes 1 to 3 and
the long band lanes 4 to 7, so 160 replica taps are applied per output
sample. The floorplan places four replica macros on each of the north and
south rows.
