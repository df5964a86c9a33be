Tile, clock tree to GDS
=======================

The tile was taken from its placement (``5_place``, 49,300 cells) through the clock
tree, routing and finish stages (``flow/cts.tcl``, ``flow/route.tcl``,
``flow/finish.tcl``) to a filled GDS, and its Liberty and LEF views were written from
the routed database. Each stage ran on four threads pinned to four cores, and the
whole tile took under three minutes, of which detailed routing took 18 s.

Clock tree
----------

The tree is built from one cell, ``BUFx12f``. Two threshold voltages were tried on the
same placement:

.. list-table::
   :header-rows: 1

   * - tree cell
     - insertion at SS
     - skew
     - tree buffers
   * - ``BUFx12f_ASAP7_75t_R``
     - 283 to 292 ps
     - 9 ps
     - 407
   * - ``BUFx12f_ASAP7_75t_L``
     - 180 to 195 ps
     - 15 ps
     - 217

The LVT tree is kept. The five SRAM clock pins are taken off the clock net before the
tree is built and hung on the nearest leaf of the register tree afterwards. The first
version read the leaves' coordinates wrongly and hung all five on one leaf, up to
126 um away:

.. code-block:: text

   626.7 source latency g_lane[3].u_weight_bank.u_mem/clk ^
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 9954 hold buffers.

With each SRAM on its own nearest leaf (7 to 13 um away) the SRAMs are clocked 20 to
40 ps after their flops, and hold repair at FF with a 15 ps margin needed 1,454
buffers.

Ports
-----

The first whole sign-off run failed one electrical item:

.. code-block:: text

   FAIL  electrical   24 of 25 items passed
           fail port_buffers: 9 ports meet logic with no buffer or pad between: act_data[32],
           act_valid, job_go, mbist_clear, mbist_read and 4 more

The placement leaves some ports wired straight to logic. The clock tree stage now puts
a ``BUFx2`` on every port that meets anything but a buffer or an inverter (363 ports
at the placement), and the routing stage buffers again any port whose buffer a repair
took out. Routing stops before detailed routing if a port is still unbuffered. That
check, run on the first routed database, named the same nine ports as sign-off, and on
a first cluster route it stopped the stage on four ports (``ld_valid``, ``presetn``,
``scan_in[8]``, ``trst_n``), which led to the second buffering step.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - ports buffered
   * - setup WNS at SS, global routes
     - +49.4 ps
     - +32.6 ps
   * - global-route overflow
     - none (27% of tracks used)
     - none (27% of tracks used)
   * - router violations
     - 0
     - 0
   * - setup WNS at SS, extracted
     - +49.0 ps
     - +41.6 ps
   * - hold WNS at FF, extracted
     - +7.6 ps
     - +10.9 ps
   * - sign-off setup slack
     - +63.8 ps
     - +51.4 ps
   * - sign-off hold slack
     - +6.2 ps
     - +10.7 ps
   * - cell area
     - 11,265 um2
     - 11,252 um2
   * - sign-off electrical
     - 9 ports unbuffered
     - pass

Sign-off of the routed tile passed placement, equiv, lvs, grid, crossings, macros,
parasitics, slack, corners, routing, power, gatesim, drc, ir, exceptions, constrained,
clocks and sdc. Its power was 26.5 mW and its static drop 0.29% (limit 0.6%). In the
first run the remaining failures were not in the layout: branch coverage (79.9%, at
least 90) and mutants (56.7%, at least 85), because the tile's bench description ran
only the workload, and an unread input (``job_entries[6]``). With every bench run in
the tile's description, the second run passed coverage and mutants too, and failed
only the unread input, which is now listed under ``[[allow]]`` with its reason (the
scale pointers count entries modulo 64). No whole run has been made since that entry;
``runs/signoff.csv`` holds the second run's recorded figures.

The tile's clock arrives at its registers 168 ps after the clock pin at SS (98 ps at
FF), which is the insertion delay that the routed views give the cluster.

Not run
-------

The tile's hold inside the cluster (flat timing) was not checked, and no ECO was
needed.
