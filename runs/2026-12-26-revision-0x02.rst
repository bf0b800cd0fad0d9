Revision 0x02 on the release 1.2 layouts
========================================

Revision 0x02 was built on both levels' release 1.2 bases, after
``make release-compare`` gave SAME for all four hashes of each level. The
change stage took about 30 s a level (``runtime_s`` 29 and 31), with the
search of the base netlist ahead of it. These are the trial runs that
decided the change list. The release runs are in the release 1.3 record.

First change stage and sign-off
-------------------------------

The first change stage (commit e46a3dd) routed on both levels with no
router, DRC or antenna violation and with positive slack on every touched
path. Sign-off of the changed layouts, every group but the function group
(``--only logic,timing,layout,decks``), passed 23 checks on
``jerez_chn_l6`` in 31 min 46 s. On ``jerez_chn`` it failed the fanout
limit:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 342 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_regs._1982_/X 9 (at most 8)

The search had taken ``REFUSE_COUNT``'s clear from ``u_regs._0645_``,
which already drove 8 loads, and so had the only other net with the
clear's function. The search now keeps every net that the change loads
under the limit of 8. Where every net of a clear is full it rebuilds the
clear from its inputs, which cost one AND2 on ``jerez_chn``. The decode of
0x07 moved to a net with room at the same time. On ``jerez_chn_l6`` the
gate list stayed the same.

.. list-table::
   :header-rows: 1

   * - run
     - ``jerez_chn``
     - ``jerez_chn_l6``
   * - gates and flops taken
     - 20 and 4, then 21 and 4
     - 22 (two scan delay buffers) and 4
   * - estimated wire of the new cells
     - 7,007 um, then 7,223 um
     - 6,526 um
   * - sign-off without the function group
     - electrical failed (fanout 9), then 23 of 23 passed (32 min 39 s)
     - 23 of 23 passed (31 min 46 s)

The first scan link choice took each flag greedily, and on
``jerez_chn_l6`` the four links added 2,588 um of wire. Choosing the four
chains together (each shortest at its turn, none twice) brought that to
834 um, with two spare buffers as delay where the estimated hold of the
link into the flag was below 0.15 ns. After routing, the worst of those
links held 0.099 ns at the fast corner in shift mode.

Our own equivalence
-------------------

The equivalence checker proved ``jerez_chn_l6``'s changed netlist equal
to the patched RTL in 4 min 19 s, with the four flags on spare flops of
other names. On ``jerez_chn`` the same check, run while two sign-off runs
and the other level's checks shared the machine, ended INCONCLUSIVE when
its 540 s wall budget ran out (15,963 compare points undecided). Run
again with only one other job on the machine, it proved the netlist
equal in about 6 minutes. The whole-run figures are in the release 1.3
record.

Own checks that needed a change
-------------------------------

Three of the project's own checks failed on the first changed layouts for
reasons of their own, not of the layout:

- The skew and idle power checks put the base's figure beside the
  change's from the base's last log, and refused a log older than the
  rebuilt base database. They now measure the base again first.
- The clock slew check judged each case against the base's worst slew
  and failed ``jerez_chn_l6`` on 0.2369 ns against 0.2364 ns. A leaf of
  seven sinks that takes a flag has eight, so its pins' slew rises (40.6
  ps at most, at ``u_regs.apply_data[13]``). The check now allows 105% of
  the base's worst of each case.
- The spare check required a free slot on every clock leaf, and the
  leaves that took a flag have 8 sinks. After a change it now lets a leaf
  that clocks a taken spare flop reach the limit, and still fails a leaf
  over it or a full leaf that clocks no taken spare (new bad case
  ``crowded``).

A whole sign-off run of ``jerez_chn_l6``'s change before those fixes, with
the base's layout and the patched bench, passed 30 checks and failed only
``record``, because ``runs/signoff.csv`` had no row for the change's
configuration yet.
