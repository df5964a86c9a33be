Cluster setup margin and clock insertion
========================================

Release 1.0 signs off the cluster with +0.3 ps of setup slack at SS, at
``scan_chain15_lockup_tile/D``. That pin belongs to a lockup latch, and a timer
reports the slack at a latch input only up to the point where the latch starts
to borrow, so the figure does not give the margin. ``make timing-margin`` times
the routed cluster in every mode with the tile's Liberty views and the sign-off
run's extracted SPEF (setup at SS, hold at FF). It reports the worst slack by kind
of endpoint, the borrow of every latch and the paths that leave it, and the clock
insertion from ``clk`` with the tree taken apart level by level. It writes
``timing_margin.txt`` and ``timing_margin.json`` to ``MARGIN_OUT``.

The run ``release_1.0`` read the release build and its sign-off run, where
``RELEASE`` stands for the cache folder that holds both:

.. code-block:: text

   make timing-margin THREADS=4 MARGIN_DB=RELEASE/build/flow/mxu_cluster/9_eco.odb \
       MARGIN_TILE_VIEWS=RELEASE/build/flow/mxu_tile/final_views \
       MARGIN_PARASITICS=RELEASE/release_cluster/parasitics \
       MARGIN_OUT=build/margin/release_1.0 MARGIN_RUN=release_1.0

Its eight sessions (four modes at two corners) took 24 s together, each about
3 s in 0.9 GB. The same run on ``9_eco.def`` and on ``9_eco.v`` (mode ``func`` only)
gave the same slacks and arrivals. The netlist has no placement, so its report
leaves out distances.

Setup and hold margin
---------------------

In the table, a flip-flop end is a D, SI or SE pin, and a macro end is a pin of an
SRAM or of a tile. The margin is the worst of the flip-flop, macro and output ends
and of the paths that start at the D pin of a borrowing latch.

.. list-table:: Worst setup slack at SS, run release_1.0 (ps)
   :header-rows: 1

   * - mode
     - flip-flop
     - SRAM
     - tile
     - output
     - latch
     - margin
     - limited by
   * - func
     - 92.0
     - 122.4
     - 96.3
     - 174.4
     - 0.0
     - 92.0
     - ``u_load.in_data[63]`` from ``ld_data[63]``
   * - shift
     - 541.3
     - 9,011.4
     - 4,540.8
     - 1,821.1
     - 4,438.8
     - 541.3
     - ``u_port_sync.stage1`` from ``rst_n``
   * - capture
     - 92.0
     - 122.4
     - 96.3
     - 174.4
     - 0.0
     - 92.0
     - ``u_load.in_data[63]`` from ``ld_data[63]``
   * - mbist
     - 92.0
     - 122.4
     - 96.3
     - 174.4
     - 0.0
     - 92.0
     - ``u_load.in_data[63]`` from ``ld_data[63]``

The true setup margin at SS is therefore +92.0 ps in the modes at 900 MHz. It is
set by the load stream's 600 ps input budget. The sign-off run reads +90.4 ps on
the same path. The tile's worst input is ``u_tile2/scan_in[1]`` at +96.3 ps, after
``scan_chain9_lockup_tile``. Hold at FF is the same in all four modes: +10.4 ps at
flip-flops (``u_seq.link_data[50]/SI``), +32.8 ps at the SRAMs, +47.1 ps at the
tiles, +37.5 ps at outputs and +30.2 ps at latches.

Only ``scan_chain15_lockup_tile`` borrows, and only in the modes at 900 MHz. None
borrows in shift.

.. list-table:: The borrowing latch at SS in func, capture and mbist, run release_1.0 (ps)
   :header-rows: 1

   * - figure
     - value
   * - slack at D (from ``u_drain.cross_data[49]``)
     - 0.0
   * - time borrowed
     - 5.7
   * - largest borrow allowed
     - 511.6
   * - time given to the path from D
     - -8.5
   * - slack of the path from D (to ``u_tile3/scan_in[3]``)
     - 255.0
   * - slack of the path from the enable
     - 196.8

The data reaches D 5.7 ps after the opening edge, taken with its 30 ps
uncertainty and 15.8 ps of common path credit, so the latch borrows 5.7 ps. The
path that pays for it still has 255.0 ps. It is given the borrow less that
uncertainty and credit, -8.5 ps, so it starts earlier than the path from the
enable. The router's timer credits 15.8 ps of common clock path on this check
where sign-off credits 21.7 ps. Sign-off therefore reads +0.3 ps with no borrow.
The other 16 latches have 96.3 ps or more at D and on the paths out.

Clock insertion
---------------

Arrivals are taken in mode func at the clock pins, midway between the early and
late arrival, as the port budgets take them. The reference pin is the one that the
constraints pick for the port budgets, the register nearest the mean.

.. list-table:: Clock arrival from ``clk``, run release_1.0 (ps)
   :header-rows: 1

   * - sinks
     - count
     - SS min
     - SS mean
     - SS max
     - FF min
     - FF mean
     - FF max
   * - top flip-flops on ``clk``
     - 5,398
     - 482.1
     - 495.2
     - 522.2
     - 302.3
     - 315.3
     - 343.4
   * - behind ``pt_in_data``
     - 256
     - 503.2
     - 506.6
     - 512.1
     - 326.1
     - 329.2
     - 332.8
   * - behind ``ld_data``
     - 256
     - 489.6
     - 493.4
     - 497.8
     - 309.7
     - 311.5
     - 316.6
   * - behind ``pt_out_data``
     - 256
     - 518.3
     - 520.4
     - 522.2
     - 338.5
     - 341.5
     - 343.4
   * - behind ``res_data``
     - 128
     - 491.2
     - 495.4
     - 504.0
     - 314.0
     - 318.1
     - 324.8
   * - behind the other inputs
     - 86
     - 487.2
     - 494.5
     - 520.1
     - 306.4
     - 312.0
     - 341.7
   * - reference pin
     - 1
     - 
     - 495.3
     - 
     - 
     - 315.3
     - 
   * - tile clock pins
     - 4
     - 341.1
     - 356.5
     - 369.9
     - 218.2
     - 231.7
     - 243.9
   * - tile registers
     - 4
     - 495.9
     - 511.4
     - 525.0
     - 312.6
     - 326.1
     - 338.5

The reference pin is ``u_drain.cross_data[170]/CLK`` at SS (early 460.3, late
530.2 ps) and ``u_drain.g_tile[1].u_bf16.round_base[7]/CLK`` at FF (early 294.1,
late 336.4 ps). The tile's own insertion comes from the clock tree path tables of
its Liberty view at the slew on its clock pin (15 ps at SS): 136.4 to 173.2 ps at
SS and 81.0 to 107.8 ps at FF. A tile register is its clock pin's arrival plus
that insertion.

Cause of the long insertion
---------------------------

The tree has 226 BUFx12f buffers and 128 clock gates. A top flip-flop lies 16 to 18
stages from ``clk``, and each stage costs 21 to 32 ps of cell and 2 to 13 ps of
wire at SS. On the longest path (to ``u_passthru.pt_out_data[121]``, 559.1 ps late)
the 16 buffers give 425.1 ps of cell delay and 134.0 ps of wire delay. Cell delay
is the larger part at every level.

The number of stages comes from the route that the tree takes. Its root stands
at the clock pin in the middle of the north edge. The trunk runs west along the
north edge and down the west edge to the first branch at mid height (stage 4,
172 ps at SS). Each half then runs to the south or north band and along it to
x = 124 um (stage 8, about 310 ps). Every stage between the branches has fanout 1
and stands 60 to 100 um from the one before. The tiles cover most of the die, so the
top's registers and the tree's buffers stand in the bands north and south of them,
along the edges and in the channels. A path from the clock pin
to a flip-flop is 801 um long on average, summed over its hops, against 165 um in a
straight line. The longest path is 1,006 um against 361 um.

The tiles' clock pins are reached after 11 stages. Their paths part from the
flip-flops' at 351 ps (late, at SS) and go on for 29 ps. The flip-flops' paths part
at 342 ps and go on for 189 ps. The flip-flops are clocked on average 138.7 ps after
the tile pins, which is 90% of the tile's own 154.9 ps. So about 140 ps of the top's
495 ps exists to put the top's registers level with the registers inside the tiles.
Part of it is in buffers of fanout 1 that stand less than 40 um from their driver,
which carry no distance: 3.8 of them on an average flip-flop path, 96 ps at SS. Part of
the 189 ps after the branch serves the distribution to the leaves, and part serves
the distance to the far sinks, so 140 ps is an upper bound on what the tiles' balance
costs. The other 355 ps go to the trunk, which is long because of its detour, and
to the leaves.

Hold at the input ports
-----------------------

The routed layout holds the hold buffers, so the slack without them cannot be read
from it. The table gives what sets it at FF in mode func. The input delay counts from
the early arrival at the reference pin (294.1 ps), while the capturing register is
clocked up to 61 ps later.

.. list-table:: Input hold at FF, run release_1.0 (ps)
   :header-rows: 1

   * - port
     - capturing register
     - clock early
     - clock late
     - data path
     - hold buffers
     - their delay
     - slack
   * - ``pt_in_data[0]``
     - ``u_passthru.stage_a_data[0]``
     - 310.5
     - 355.1
     - 143.3
     - 11
     - 130.9
     - 69.1
   * - ``pt_in_data[127]``
     - ``u_passthru.stage_a_data[127]``
     - 304.4
     - 348.2
     - 132.9
     - 10
     - 120.5
     - 65.0
   * - ``pt_in_data[255]``
     - ``u_passthru.stage_a_data[255]``
     - 308.4
     - 353.2
     - 137.9
     - 9
     - 125.4
     - 64.6
   * - ``ld_data[0]``
     - ``u_load.in_data[0]``
     - 289.5
     - 331.9
     - 90.2
     - 2
     - 27.6
     - 36.7
   * - ``ld_data[127]``
     - ``u_load.in_data[127]``
     - 289.4
     - 332.7
     - 82.4
     - 2
     - 48.0
     - 28.0
   * - ``ld_data[255]``
     - ``u_load.in_data[255]``
     - 288.8
     - 332.3
     - 78.9
     - 3
     - 49.6
     - 24.9

Without its hold buffers a ``pt_in_data`` bit keeps about 12 ps of data path. The
registers behind it are clocked 61 ps after the reference, late at FF, and so the buffers
stand there. The report also holds bit 128 of both buses.

What was not checked
--------------------

The report times with the router's timer. Its common path credit on the latch check
differs from that of sign-off, as shown above, and it was not compared path by path
with sign-off beyond the two figures quoted. The tile is timed by its Liberty view
only, so the paths inside the tile and the tile's own skew are not in the figures.
The tile's insertion is the view's table at the pin's slew with no derate.
The 40 um limit for a buffer that carries no distance is a judgement, and the 140 ps
share of balance is an upper bound and not a rebuild of the tree without the tiles'
insertion. The tree was not rebuilt or changed. Hold at the ports was read for eight
bits only, at FF only.

The checks were seen to fail. ``make timing-margin`` on this checkout's empty build
stopped with ``timing_margin: FAIL .../build/flow/mxu_cluster/9_eco.odb is missing``.
A copy of the SS view with its ``max_clock_tree_path`` tables renamed stopped with
``clk has 2 of 4 clock tree path tables``, and an unknown mode stopped at its
failed session. Each exited with status 1.
