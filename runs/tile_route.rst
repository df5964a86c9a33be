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

The second column is the first run with ports buffered, the third the layout of the
present scripts, whose port buffers stand at their pins and whose routing stage makes
no design repair on global routes.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - ports buffered
     - buffers at the pins
   * - setup WNS at SS, global routes
     - +49.4 ps
     - +32.6 ps
     - +44.8 ps
   * - global-route overflow
     - none (27% of tracks used)
     - none
     - none
   * - router violations
     - 0
     - 0
     - 0
   * - setup WNS at SS, extracted
     - +49.0 ps
     - +41.6 ps
     - +42.5 ps
   * - hold WNS at FF, extracted
     - +7.6 ps
     - +10.9 ps
     - +10.6 ps
   * - sign-off setup slack
     - +63.8 ps
     - +51.4 ps
     - +61.6 ps
   * - sign-off hold slack
     - +6.2 ps
     - +10.7 ps
     - +9.8 ps
   * - cell area
     - 11,265 um2
     - 11,252 um2
     - 11,254 um2
   * - sign-off electrical
     - 9 ports unbuffered
     - pass
     - pass
   * - verdict
     - FAIL
     - FAIL (unread input)
     - PASS

The last run gave ``SIGNOFF PASS mxu_tile: 27 passed`` and its figures stand in
``runs/signoff.csv``. The tile drew 26.5 mW with a static drop of 0.29% (limit 0.6%),
its clock skew was 21 ps and its clock slew 47 ps. The worst setup path runs in the
lane adder, as at placement:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.u_align.g_group[1].g_narrow.term_q[3]$_DFF_P_
   Endpoint: g_lane[0].u_lane.u_adder.s5_sum[11]$_DFF_P_
                                           0.0616   slack (MET)

The worst hold path is an activation input into its landing flop (``act_data[4]`` to
``act_data_q[4]``, +9.8 ps at FF). In the first run, branch coverage, mutants and an
unread input (``job_entries[6]``) failed outside the layout. The bench description
and an ``[[allow]]`` entry (the scale pointers count entries modulo 64) cleared them
before the last run.

The tile's clock arrives at its registers 167 ps after the clock pin at SS (98 ps at
FF), which is the insertion delay that the routed views give the cluster.

ECO stage
---------

The ECO stage (``flow/eco.tcl``) was run once on the signed-off tile to prove it, on
sign-off's parasitics. It found no setup miss and padded hold to its 15 ps margin:

.. code-block:: text

   eco: timing on sign-off's parasitics
   [INFO RSZ-0032] Inserted 932 hold buffers.
   eco: 1869 nets changed
   eco: 0 violations after detailed routing

Setup fell from +61.1 to +44.6 ps and hold rose from +10.9 to +16.1 ps, on the
stage's own extraction, in 23 s. The tile meets its hold margin at sign-off without
it, so the hand-off stays at ``8_final`` and the ECO result was not signed off.

Not run
-------

The tile's hold inside the cluster (flat timing) was not checked, because the cluster
is not routed.

Repeated run
------------

The build cache was lost between sessions, and the tile was rebuilt from a clean
build at commit ``d2ee6f5``; its final DEF and netlist came out with the same content
on each rebuild that session. A whole sign-off run on it again gave
``SIGNOFF PASS mxu_tile: 28 passed`` with the same figures (setup +61.6 ps, hold
+9.8 ps, 26.45 mW), and its ``record`` check found them within 2% of
``runs/signoff.csv``. It took 66 minutes, beside the cluster's routing runs.
