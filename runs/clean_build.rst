Clean build of both levels to placement
=======================================

Both levels were built from a fresh clone of the repository (commit ``a230083``)
with ``make tile equivalence cluster check-floorplan``, in 2 minutes 17 seconds on four
threads, and then held to the sign-off command's early checks.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - cluster
   * - cells at synthesis
     - 45,251 (9,430 flops)
     - 17,234 (5,530 flops), tiles as black boxes
   * - outline
     - 143.4 x 143.4 um
     - 317.1 x 376.9 um on the abstract of that tile
   * - utilization after placement
     - 55%
     - 74% (tiles counted as macros)
   * - setup WNS at SS, ideal clocks, layout constraints
     - +25.2 ps
     - +77.5 ps
   * - SLVT share
     - 3.8%
     - 4.5%
   * - chains
     - 4 of 2,357 to 2,358 flops
     - 16 of 2,699 to 2,701 flops, through the tiles

The tile's worst path is in the lane adder, from the S4 alignment registers through
six full adders of the carry-save tree and the final adder into ``s5_sum``:

.. code-block:: text

   Startpoint: g_lane[1].u_lane.u_align.g_group[9].g_narrow.term_q[13]$_DFF_P_
   Endpoint: g_lane[1].u_lane.u_adder.s5_sum[21]$_DFF_P_
                                  1038.560   data required time
                                 -1013.345   data arrival time
                                    25.216   slack (MET)

The cluster's worst path ends in the sequencer (``u_seq.spacing[9]``, +77.5 ps).

Floorplan and scan check
------------------------

The first run of ``scripts/check_floorplan.py`` on the tile failed on the chains:

.. code-block:: text

   check_floorplan: FAIL  every scan flop on one chain (1046 left off: ['act_data_q[15]$_DFF_P_', ...])
   check_floorplan: FAIL  chain 1: 1312 flops, ends at scan_out[1]

The chain was whole. Repair had put a ``CKINVDCx20`` on a chain net, and the check
followed only cells named ``BUF``, ``INV`` and ``HB``. It now follows ``CKBUF`` and
``CKINV`` too, and both levels pass every rule (0 failed).

To see the check fail on a bad input, a copy of the tile's DEF was given the lane 1
weight bank in MY and ``scan_in[0]`` on the west edge:

.. code-block:: text

   check_floorplan: FAIL  SRAM row west to east: ..., g_lane[1].u_weight_bank.u_mem MY, ...
   check_floorplan: FAIL  467 signal pins on the north edge (1 elsewhere: ['scan_in[0]'])
   check_floorplan: mxu_tile: 2 failed

Equivalence
-----------

The placed tile, with scan flops, stitched chains and the repair's buffers and
resized cells, proved equal to its RTL in 30 seconds (``EQUIVALENT (exit 0)``, with
``scan_en`` held at 0 and the scan outputs off both sides). A copy of that netlist
with one ``AND2x2`` turned into an ``OR2x2`` gave ``NOT-EQUIVALENT (exit 1)``
after 2 minutes 44 seconds.

Early sign-off
--------------

``signoff run --early`` on the placed DEFs, with ``-j 4`` for the tile and ``-j 7``
for the cluster:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
   * - tile
     - PARTIAL: placement, exceptions, constrained and sdc pass
     - 7 min 24 s
   * - cluster, first
     - FAIL: scan ports without delays at speed, two false paths that matched no
       path, functional ports in shift mode without a budget in the configuration
     - 4 min (-j 4)
   * - cluster, second
     - FAIL: scan ports timed at speed with 0 ps outside, which the sign-off
       command refuses as a budget
     - 3 min 24 s
   * - cluster, third
     - PARTIAL: placement, exceptions, constrained and sdc pass (26 exceptions,
       53,936 timed endpoints)
     - 3 min 35 s

For the third run the cluster's scan ports keep the shift mode's 40% of the period
at speed too, stated in ``signoff/mxu_cluster.toml`` for those modes, and the load,
result and pass-through ports keep their functional budgets in shift mode. The false
paths into the tiles' scan inputs were dropped: the tile's timing view, not its
budget, sets what the cluster must meet there, and the path through the lockup
latch meets it. The cluster was placed again for this run (+70.3 ps at SS).

Not run
-------

Clock tree, routing, hold, parasitic extraction, IR drop and DRC are not part of
this flow yet. Figures rest on ideal clocks, placement wire estimates and the
SRAM's typical-only view, so they are estimates. The lock check was not applicable
in the clone, which has no shared lock folder beside it.
