Placement with eight lanes
==========================

With ``LANES`` at 8 the floorplan script stopped at the pin step
(ODB-0261). The two replica rows, four macros of 416.6 um each with 60 um
mouths, now span the whole width west of the 705 um east column, so the
north edge west of the table had no free stretch and the ring pins'
interval came out negative. The old script also took the west region's
edge from the replica rows, which left it 17 um wide.

Two changes followed. The west region now reaches from the west edge as
far as the front end needs at the core's mean density, so the mixers and
decimators sit at the west end of the centre band, as the plan allows
("reaching into the middle along the centre line as their area needs").
The ring pins go into the widest free stretch of the north edge, which is
the gap between the last replica macro and the table.

.. list-table::
   :header-rows: 1

   * - figure
     - 6 lanes (298d146)
     - 8 lanes (ad2f7e4)
   * - core
     - 2442.7 x 1742.6 um
     - 2609.3 x 1867.3 um
   * - instances after placement
     -
     - 123,831
   * - utilization after placement
     - 63.97%
     - 64.80%
   * - region density west, middle, east
     - 64.4, 63.4, 63.8%
     - 64.1, 64.9, 64.2%
   * - WNS, TNS at the slow corner
     - +1.110, 0 ns
     - +1.219, 0 ns

The worst path runs inside lane 7, from a delay-line sample through the
first multiply stage (``sample[2]`` to ``product_qi[25]``, 6.15 ns of
arrival against 7.75 ns required), so the margin of 0.8 ns held at
placement. Placement took 46 s on four threads. Hold, the shift mode
and the wire RC against extraction were not checked in this run.
