Cluster, first global route
===========================

The cluster was taken from its placement (+27.2 ps at SS) through the clock tree to
global routing, with the routed tile's views. Global routing did not finish:

.. code-block:: text

   [WARNING GRT-1285] 1102 nets must cross the edge of the area from (153.3, 30.8) to
   (163.0, 172.7) um, but at these settings the router counts 666 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The area is the vertical channel between the two south tiles. The tiles' abstracts
block M1 to M6 up to their edges, so the cells that the placer put in the channel
(about 160 load, sequencer, drain and pass-through cells, and 1,062 taps) can be
reached only along the channel, on the 135 M7 tracks above it and through its two
ends.

A second run took the rows and their taps out of the whole vertical channel. The
links then passed over the tiles on M7 and the channel's edge warning was gone, but
the remaining overflow moved into the horizontal channel beside the crossing (M2, M4
and M6, 134% of what detailed routing can fill at (167.6, 172.1) um), and placement
timing fell, because the load logic behind the north pins lost the rows next to its
pins:

.. list-table::
   :header-rows: 1

   * - floorplan
     - setup WNS at placement
     - TNS
     - global route
   * - rows in the vertical channel
     - +27.2 ps
     - 0
     - fails, 1,102 nets across 666 tracks
   * - no rows in the whole vertical channel
     - -171.2 ps (``ld_valid`` to ``u_load.ld_ready``)
     - -1,086 ps
     - overflow 22,000 tracks in the horizontal channel (on adjusted capacity);
       setup -24.6 ps and hold -5.4 ps on the global routes after the tree's repair
   * - no rows in the south half only
     - -120.6 ps (``u_load.next_addr``, ``u_drain.res_count``)
     - -1,932 ps
     - not run

A third trial kept the south-half floorplan and registered the result handshake
before the 32-bit ``RES_COUNT`` adder in the drain, so that ``res_ready`` reaches
only a flop beside its pin (the bench's twelve runs passed with it). Placement then
read -84.5 ps (TNS -352 ps): the ``ld_ready`` output (565 ps against 481) and the
load unit's address registers behind ``ld_valid`` (-50 ps). That change was tried in
a separate checkout and is not in the design.

The floorplan was returned to the first version, which meets placement timing, and
the cluster is not routed yet. The next run must give the links to the south band a
path that does not end in the channels: south-band link registers placed under the
M7 routes at the south tiles' I/O edges, the link repeaters in the bands rather than
in the channels, and the load unit's input logic held beside its pins by a region.
