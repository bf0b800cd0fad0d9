Jerez-CHN design review
=======================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second reading of the plan followed.
Each row gives the failing case that was shown, its severity, the fix
now in the specification, and the bench run or flow step that covers it.
Bench runs are named by their ``+test=`` value.

Release 2.0 is a new layout of both levels from the RTL at revision 0x03,
which holds revision 0x02's change. The rehearsal and the ``rev02``
change that rows E1 to E4 and F1 to F6 name, and ``make fill-refill`` and
the order of a later change in G5 and H5, run at commit f829a84 only.
Revision 0x03 also moved two fixes. The root gate of a band (R6) now
stays open until the frame close at which a disable clears its working
enable, and ``GAP_COUNT`` (F2) keeps revision 0x02's term of programmed
and working enable, which is no longer the root-gate enable.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Frames ran free from reset, so cell boundaries moved against the
       trigger by up to 19 cycles from one sweep to the next, and the
       bands disagreed on the cell of one target.
     - high
     - Each band restarts its frames at its own trigger. A cycle with
       ``adc_valid`` low enters a zero sample.
     - bench ``phases`` (triggers at all 20 frame phases, spacings not a
       multiple of 20, an ``adc_valid`` gap)
   * - R2
     - The read waited for every band and for ``det_ready``, so one
       disabled band stopped all output and a stall delayed every later
       cell.
     - high
     - The read runs on a fixed schedule from the burst start. A cell not
       yet written reads as zero and is counted, a full FIFO drops and
       counts.
     - bench ``stalls`` (stalls of 3, 30 and 600 frames, long band
       disabled, lane maps 1/2/3 and 2/2/2); RTL assertion on same-cell
       read and write
   * - R3
     - Addresses at range mod 512 let the next sweep overwrite the last
       cells of the previous one.
     - medium
     - The write pointer runs on across sweeps and each sweep keeps its
       base.
     - bench ``interval`` (pulse interval 62,500 cycles, targets in the
       last 100 cells)
   * - R4
     - A reset of one domain alone made the core run the reset command
       word, or let the ring report a write that never happened.
     - high
     - Each reset is synchronized into the other domain and holds both
       halves of the handshake. The node refuses while the core is in
       reset. Minimum reset length 150 ns.
     - bench ``resets`` and ``handshake``
   * - R5
     - A trigger between two ring writes ran a sweep with half a change.
     - medium
     - A working copy loads at a burst start only after a commit.
     - bench ``torn``
   * - R6
     - Band enables reached the datapath only at a trigger, which standby
       never sends, so the clocks never stopped.
     - medium
     - A disable takes effect at the band's next frame close, and the
       root gate follows programmed AND working enable.
     - bench ``idle``; idle power script (coming with the first full
       pass)
   * - R7
     - A replica write to a running lane waited forever and held the ring.
     - medium
     - Refused at once while the lane's band runs.
     - bench ``workload``
   * - R8
     - Replica macros faced the die edge, and the alignment macros did
       not fit the east region.
     - high
     - North row R0, south row MX, east column at least 705 um wide.
     - floorplan check of the placed design (pin edge from each LEF)
   * - R9
     - The two-port read leaves 0.5 ns in one cycle, below the placement
       margin.
     - high
     - Port B read at most once in two cycles, setup multicycle 2 and
       hold 1 with RTL assertions.
     - RTL assertions in every bench run; slow-corner path report at
       each stage
   * - R10
     - The unit table summed to 124,000 cells, not 107,000.
     - medium
     - ``LANES`` is set from the per-module counts of the first
       synthesis.
     - synthesis record in runs/
   * - R11
     - The west region was too small once scan and tree growth were
       counted.
     - high
     - Regions are sized from synthesized area, and the 62% counts scan
       flops.
     - region density report after global placement

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The capture flop was enabled one cycle after ``B_REN`` while the
       SDC allowed two, so a slow read could sign off and capture wrong
       data.
     - high
     - The capture flop is enabled two cycles after ``B_REN``, matching
       the multicycle of 2; the assertion checks exactly two.
     - RTL assertion in every bench run
   * - S2
     - A frame stretched at a trigger broke the CIC's cancellation, so
       the first cells after the trigger held garbage.
     - high
     - At a band's trigger its mixer phase, CIC and filter state clear,
       and the partial frame is discarded.
     - bench ``phases`` (triggers in mid-frame)
   * - S3
     - After a missed trigger every later burst started at the wrong
       subpulse.
     - high
     - ``FIRST_SUB`` names the subpulse that starts a burst, read
       directly. Other triggers are ignored until it arrives.
     - bench ``torn`` (triggers after a core reset, long-medium-short
       order)
   * - S4
     - A new trigger moved the base while the previous sweep's tail was
       still being read.
     - medium
     - The read side switches all bases and its settings together when
       the new read sweep starts.
     - bench ``interval``
   * - S5
     - After a stall the detection block could not tell which cell a
       sample belonged to.
     - medium
     - Each FIFO entry carries its cell number and a first-cell flag, on
       ``det_cell`` and ``det_first``.
     - bench ``stalls``
   * - S6
     - Writes made after a commit were loaded with it, so a burst ran on
       half of the next group.
     - medium
     - A write to any datapath setting cancels a pending commit.
     - bench ``torn``

Derivative ``jerez_chn_l6``
---------------------------

The plan for the six-lane derivative was reviewed in the same way before
its work started.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Release 1.0 misses the layer RC 95th percentile (25.2% against
       15%), yet the plan made the derivative's layer RC figures a mere
       measurement, one pending key would have carried the eight-lane
       figure for both levels, and refitting in place would have moved
       1.0's placement input.
     - high
     - The three layer RC limits are targets of the derivative. Each level
       has its own fitted table in its own file (``flow/layer_rc.tcl``,
       ``flow/layer_rc_l6.tcl``) and its own pending key and figure, and
       ``jerez_chn``'s table is also measured on the derivative.
     - the derivative's route check and ``make layer-rc``,
       ``make layer-rc-cross`` in its sign-off, and
       ``make release-compare`` on ``jerez_chn``
   * - D2
     - ``make ci`` took about 27 minutes for one level, step after step,
       and a second level would have taken it to about 50.
     - medium
     - Both levels' chains run side by side on a stated split of the cores
       (four layout threads and four sign-off jobs each), with the kit
       set-up and the level-free checks run once.
     - the time that CI prints on its last lines, and the runs table
   * - D3
     - The vector generator used the eight-lane map and wrote replica
       memory 7, which a six-lane block answers with an error. The bench
       fixed ``LANES = 8`` and the DUT, and the floorplan check the
       eight-lane outline and twelve macros.
     - high
     - The generator takes the lane count and writes each level's folder.
       The bench takes the DUT and lane count from the level's define, and
       the floorplan check its outline and macro count from the level.
     - ``make vectors-check`` on each level against a fresh generation,
       and ``check-floorplan-bad`` (a widened die) on each level
   * - D4
     - A wrapper around ``jerez_chn #(.LANES(6))`` moved every instance
       under a new prefix, so synthesis, the floorplan groups and the
       idle-power check stopped finding their cells. A define alone left
       the module named ``jerez_chn`` with eight lanes.
     - high
     - One define in the top file's header names the module
       ``jerez_chn_l6`` and sets six lanes, keeping every instance path.
       One make variable selects the level, and every script takes the top
       and the build folder from it.
     - ``make release-compare`` (``jerez_chn`` rebuilt without the define
       gives release 1.0's netlist and layout), and the derivative's
       synthesis and floorplan finding every group
   * - D5
     - The size check allows 1.5 times the locked cell count, so a ceiling
       meant at twice the estimate allowed three times it.
     - medium
     - Both levels' limits set the size ratio to 1.0.
     - the ``size`` check of both levels' whole sign-off runs

Metal-only change readiness
---------------------------

The plan for spare cells, the metal revision and the ECO structure of
release 1.2 was reviewed in the same way before its work started.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Placement's tie repair runs on every tie master and skips only
       dont_touch cells, so it would put a new tie beside each load of
       the revision, delete the original and leave the unloaded partner
       wherever placement put it. Synthesis may drop the unloaded half or
       fold the constant into the read multiplexer. A later bit change
       would then no longer be a change of wiring.
     - high
     - The 16 revision cells are dont_touch in synthesis and in layout,
       the tie repair skips them, and the spare stage places each pair
       side by side at the read logic and holds both FIRM.
     - ``make revision-check`` on the synthesized netlist (bad cases: an
       unloaded tie removed, a constant folded, a pair swapped),
       ``make check-spares`` on each level's final database, and the
       rehearsal's revision step through the sign-off ``frozen`` check
   * - E2
     - Hold repair and the route stage's repairs run detailed placement
       with no cell locked, so a spare beside a new buffer shifts by a
       few sites and the planned positions no longer hold. dont_touch
       would hold it but stops the tree builder at a spare flop.
     - high
     - Every spare is set FIRM right after it is placed and stays so.
       Only the spare gates and their tie cells are dont_touch.
     - ``make check-spares`` compares the kind, site and orientation of
       every spare on the final database with the plan (bad cases: a spare
       moved, a spare removed, a whole cluster gone), and the tree stage
       stops if a spare changed
   * - E3
     - About 94% of the flops sit behind band, lane and unit clock gates,
       so the nearest leaf usually belongs to another gate, and the rtl
       check, which compares each register's clock and enable, fails.
       Leaves hold up to 8 sinks, the fanout limit of 8 binds clocks too,
       and the base layers allow no new buffer.
     - high
     - The tree is built with leaves of at most 7 sinks, so every leaf of
       every gated clock has a free slot. A used spare flop joins a leaf
       behind the same gate as the flops it works with.
     - the tree stage's own stop on a leaf over 7 sinks, the free-slot
       item of ``make check-spares``, and the rehearsal's flop clone
       through the sign-off ``clocks``, ``electrical``, ``rtl`` and
       ``slack`` checks
   * - E4
     - A plain spare flop taken into use is a functional flop on no
       chain, and no check sees it. A scan flop with its scan enable tied
       fails the floorplan check's rule that every scan flop is on a chain
       and on ``scan_en``.
     - medium
     - Spare flops are scan flops with their scan enable on the
       ``scan_en`` tree and every other input tied, outside the chain
       count. A change that uses one stitches it into the shortest chain
       by wiring.
     - ``make check-floorplan`` on each level (spare flops on
       ``scan_en``, off the chains; a broken functional chain still
       fails), and the scan shift simulation of the rehearsal's netlist

Revision 0x02
-------------

The plan for revision 0x02, the first metal-only change on the release
1.2 base, was reviewed in the same way before its work started.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The ``[frozen]`` table's ``layers`` held the power-grid layers.
       The grid has Metal1 rails and Metal5 stripes, and ``layers`` holds
       every wire, via and fill on a named layer, so joining a spare's
       Metal1 pin and rerouting each touched net would fail the frozen
       check on both levels. The plan also let every layer up to Metal5
       change, so it contradicted itself.
     - high
     - ``layers`` holds TopVia1, TopMetal1, TopVia2 and TopMetal2 only,
       which carry no signal. The change stage touches no special wire
       of a supply net and stops if one changed, and the whole sign-off
       run's power-grid and IR checks judge the grid again.
     - the frozen check of each level's change in its whole sign-off
       run, and the change stage's stop on a changed supply net wire
   * - F2
     - With band 0 alone enabled and ``adc_valid`` low, a write clears
       band 0 in frame cycle 3. The root-gate enable falls in cycle 4 and
       the logic stopped ``GAP_COUNT`` there, while the bench expected
       counting up to the frame close 16 cycles later. Either the bench
       failed, or RTL that followed the working enables failed
       equivalence with the layout.
     - high
     - One definition in the specification, the model, the RTL and the
       bench: ``GAP_COUNT`` counts while at least one root-gate enable is
       set.
     - bench ``counters`` on the patched copy (the last band disabled
       mid-frame with ``adc_valid`` low, the count checked in the cycles
       after the write)
   * - F3
     - ``LATE_COUNT`` at 65534 with an increment of 2 saturates and loses
       a count, but an increment while all 16 bits are one is false, so
       the flag stayed 0. An all-ones detect also cost about 15 gates a
       counter, 60 for four, three times the design point.
     - high
     - The lost-count term is the carry of each counter's 17-bit sum,
       the net that selects saturation, searched for in the 1.2 netlist
       first. Where it is not one net, the change list counts the gates
       that rebuild it and shows them within reach.
     - unit test ``status_counters`` on the patched RTL (65535 + 1 for
       each counter, 65534 + 2 for ``LATE_COUNT``), and on each level's
       changed netlist the sign-off equivalence and
       ``make CHANGE=rev02 rev02-equiv``, both against the patched RTL
   * - F4
     - A bit-16 term ORed in after the read data register would let a
       flag that sets during the open handshake change a held response
       word.
     - medium
     - The term enters where the read value enters the read data
       register, ahead of its load select or hold.
     - bench ``counters`` (a held response word, with the flag setting
       while it is held)
   * - F5
     - 65,536 refused ring accesses take tens of millions of core cycles,
       so the bench cannot reach every counter's saturation in its run
       time.
     - medium
     - Where the bench cannot reach an edge, a preset or a unit test
       covers it, and the specification says which.
     - the specification, section *Revision 0x02*, subsection
       *Saturation edges in the tests*
   * - F6
     - A flag linked into a chain beside flops under another clock gate
       can fail shift hold at the fast corner, and the spares hold no
       delay cells.
     - medium
     - Each chain link is chosen from the base's fast-corner shift hold
       slack, with a spare buffer as delay where needed.
     - the change stage's choice of each link from that slack, the whole
       sign-off run's shift-mode hold check at the fast corner, and the
       scan shift through every chain (``make CHANGE=rev02 rev02-scan``)

Tape-out database, release 1.4
------------------------------

The findings on the plan for the filled layouts of release 1.4, with the fix
taken and the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The kit's filler macros fill only inside a seal ring, which a
       block lacks, so they leave its GDS unchanged. A seal-ring frame
       drawn to make them run stays in the block, fills inside the
       memories, and a GatPoly no-fill marker over a memory breaks
       GFil.i. The layout tool's own fill can't draw Activ.
     - high
     - ``flow/fill.py`` draws the kit's fill pattern in KLayout into the
       top cell, in a region taken from the database, and draws no marker
       or no-fill layer.
     - the density rules in the whole sign-off run of each filled layout
       and in the extra-rules run, and ``make fill-masks`` (fill alone
       added, on datatype 22)
   * - G2
     - The LEF obstructs the whole outline, so the chip's router keeps
       only its minimum space from it, and block fill at the outline
       breaks the chip's fill-to-metal rules (TM1Fil.c, MFil.c) beside
       the block.
     - high
     - Fill stays inside the outline by 0.42 um on Metal1 to Metal5 and
       3 um on the top metals, given in the integration notes.
     - the distance of each fill layer from the outline, measured by
       ``make fill-masks`` on each filled GDS
   * - G3
     - Fill that the timing does not see gates nothing, and grounded fill
       overstates a data wire's capacitance, which is optimistic for
       hold.
     - high
     - ``make fill-timing`` is a check of the project's own under its own
       key in ``make signoff``: setup at the slow corner with grounded
       fill, and hold at the fast corner per endpoint as the worse of the
       extraction without and with grounded fill, in both modes. Both
       parasitic files are handed off.
     - ``make fill-timing`` on each filled layout, and
       ``make fill-timing-bad``
   * - G4
     - Fill beside and over a long wire adds 5 to 10% of capacitance,
       and with the netlist and wires frozen a path that then fails
       cannot be mended.
     - high
     - The fill keeps 1.0 um from the clock tree's nets and from the nets
       of paths within 1.0 ns of setup or 0.13 ns of hold slack, and
       0.5 um from their footprint on the layers above and below. A fill
       that fails its timing is changed, never the netlist or wires.
     - ``make fill-critical-nets`` and ``make fill-timing``, with the
       threshold and the nets listed in the flow document, section *Fill*
   * - G5
     - A later change that starts from the unfilled layout and keeps the
       top metals in its frozen ``layers`` fails when its fill adds
       TopMetal fill that its start lacks, and fill drawn again need not
       repeat the released shapes.
     - medium
     - A later change starts from the filled database of the release
       before it, its frozen table too. Metal1 to Metal5 fill is removed
       around its wires and drawn again, and the top metals' and Activ
       fill are carried over.
     - the order in ``eco/README.rst``, section *The next change, on the
       filled database*. It is shown on the next metal-only change, not
       yet

Density closure, release 1.5
----------------------------

The findings on the plan for filling Metal2 to Metal4 by shape, with the fix
taken and the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The room figure of 1.4 counted strips too narrow to take fill, so
       it overstated what a denser fill could reach in the windows over
       the logic.
     - high
     - The room open to fill, less every part under the 1.0 um fill width,
       is measured per layer over the outline and per window before the
       fill by shape, and each layer's target is set from it.
     - ``make fill-room`` on each level (``scripts/fill_room.py``), with
       the tables in the release 1.5 record
   * - H2
     - The kit's rule table holds a fill width of 2.0 um and a fill space
       of 0.6 um that the extra rules do not judge, and a fill built on
       them would come out lower than 1.4's.
     - high
     - The fill by shape takes the values that the extra rules judge,
       each named by its rule in ``flow/fill.py``: 1.0 um wide, 0.42 um
       apart and from metal, 1.0 um from TRANS, 5 um at most.
     - ``make fill-rules`` (the kit's extra rules) on each filled layout
   * - H3
     - Filling every layer as densely as the rules allow breaks Metal5's
       global maximum and adds capacitance that the frozen netlist must
       absorb.
     - medium
     - Only Metal2 to Metal4 are filled by shape, each to a target of 38%
       over the outline and 28% per window, and every metal stays at 57%
       and 72% or less. Metal4 takes wider lanes (5.8 um pitch) so that it
       does not go far past its target.
     - ``make fill-density`` and ``make fill-density-bad`` on each level
   * - H4
     - The sign-off command's extraction reads no fill, so nothing judged
       slew and capacitance under the fill.
     - high
     - Timing with fill also judges maximum slew and capacitance on the
       grounded extraction in both modes at both corners, and a net above
       44% of a slew or capacitance limit without fill is kept clear.
     - ``make fill-timing``, ``make fill-timing-cap-bad`` and
       ``make fill-critical-nets-bad``
   * - H5
     - A 0.42 um lane holds no wire, so a later change cannot route a new
       wire from a spare through the fill.
     - high
     - A later change clears Metal1 to Metal5 fill in the boxes of its
       nets and taken spares, grown by the net space, and draws it again
       there alone on the same lane grid, with the density of each touched
       window in its record.
     - the order in ``eco/README.rst``, and ``make fill-refill`` on the
       1.5 database of ``jerez_chn_l6``
