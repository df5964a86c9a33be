Cluster, detailed route without rows in the vertical channel
=============================================================

The second floorplan of the cluster's first global route (no rows and no taps in the
whole vertical channel) was taken on through detailed routing in a separate checkout,
to see whether the horizontal channel, where the global route had left its overflow,
can be routed in detail. The tile was the routed tile of ``runs/tile_route.rst`` and
the stage scripts were those of this commit, except that the routing stage was let on
to detailed routing at -23 ps (it stops at -20 ps). The floorplan trial is not in the
design.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - note
   * - placement, ideal clocks
     - -103.9 ps
     -
     - 328 cells left in the channel's area, from 4,470
   * - clock tree, repaired
     - -18.0 ps
     - +15.0 ps
     - 2,853 hold buffers
   * - global route, before repair
     - -42.6 ps
     - -52.0 ps
     - 0.7% of the die over 100%, 137% at (166.4, 181.3) um
   * - global route, repaired
     - -23.0 ps (one endpoint)
     - +15.0 ps
     - 2,761 hold buffers

Detailed routing then stalled in the east half of the horizontal channel, between the
crossing and stage B of the pass-through bus:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5864.
   [INFO DRT-0199]   Number of violations = 1418.
   [INFO DRT-0199]   Number of violations = 261.
   [INFO DRT-0199]   Number of violations = 288.
   [INFO DRT-0199]   Number of violations = 341.

All of the last 259 markers lay in the horizontal channel (226 east of x = 165 um,
33 at the crossing), mostly shorts and spacing on M4, M2 and M6, the channel's
horizontal layers. The run was stopped after 25 minutes. Taking the rows out of the
vertical channel is therefore not enough by itself: the horizontal channel must also
lose traffic, for example the south tiles' link repeaters, which the plan puts there
beside the pass-through bus's 257 wires.

The trial also showed that design repair on global routes is harmful on this die: it
added 8,028 buffers in 7,246 nets against crosstalk on the wires over the tiles
(``RSZ-9976``), for no limit that sign-off holds, and turned -9.5 ps into -332.9 ps
before timing repair. The routing stage no longer runs it.

Not run: finish, GDS and sign-off of the cluster.
