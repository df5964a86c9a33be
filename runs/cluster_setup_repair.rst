Cluster, setup repair at placement and the gcell of global overflow
===================================================================

In release 1.1 the cluster's top carried 4,035 cells of setup repair, most of them
repeaters on the pass-through (1,050) and the load stream (729), and the route stage's
global route left one gcell edge at 85.5, 29.6 um with more wires than tracks. This
record finds where those repeaters come from, gives three attempts at their cause, and
fixes the gcell at its cause. Every layout here was built with four threads a stage, on
the tile of the spare-cell commit ``409a842``.

The commits of the attempts are on the branch ``trials/setup-repair``, which starts at
``409a842``. None of the attempts was taken into release 1.2; the clock-tree fix of the
gcell was, as commit ``3de920b`` on the main line. At ``409a842`` placement still let
repair merge four tie cells of the IDCODE (fixed in ``e4e0ef2``), so the base run here
differs from release 1.2 in those cells and in what followed from them.

Runs
----

Each attempt is a flow option that is off by default. You rebuild it from its commit by
giving the make variable on the command line, for example
``make build/flow/mxu_cluster/5_place.odb SETUP_ATTEMPT=1``. The placement script, the
floorplan generator and the clock-tree script read it from the environment. Attempt 3
changes the floorplan, so its cluster stages must be rebuilt from ``2_floorplan.odb``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it is
   * - ``base``
     - ``409a842``
     - the flow with spare cells, unchanged
   * - ``attempt 1``
     - ``e596b8d``
     - ``SETUP_ATTEMPT=1``: the timing-driven placement keeps none of its repair buffers
   * - ``attempt 2``
     - ``d69c5b2``
     - ``SETUP_ATTEMPT=2``: attempt 1, and one strong buffer for each load-stream register
   * - ``attempt 3``
     - ``4d68da8``
     - ``SETUP_ATTEMPT=3``: attempt 1, and the pass-through flops packed around the
       horizontal channel
   * - ``base, tree rule``
     - ``3c46b4a``
     - the base placement with the clock-tree fix of the gcell (below)
   * - ``attempt 1, tree rule``
     - ``3c46b4a``
     - ``SETUP_ATTEMPT=1`` with the same fix

Attempt 2 was placed and routed with the scripts of ``3c46b4a``, whose placement
scripts are those of ``d69c5b2``. Only its clock-tree stage differs from ``d69c5b2``, by
the fix of the gcell. ``attempt 1, tree rule`` placed the same netlist as
``attempt 1``, and ``base, tree rule`` the same as ``base``, cell for cell.

Cells are counted by ``scripts/cell_classes.py``, on ``5_place`` with the placed tile's
views and on ``9_eco`` with the routed tile's views. Slacks are the flow's own, on the
flow constraints at SS (hold at FF): placement under ideal clocks, the clock-tree stage
after its repair, the route stage on its global routes and after detailed routing, and
the ECO stage at its end. Design-rule violations are those of the stage's
``_drv.txt`` report (slew, capacitance and fanout).

Where the repeaters come from
-----------------------------

Placement's ``repair_design`` and ``repair_timing -setup`` add few of them. The base
run's placement log gives 702 buffers for ``repair_design`` and 115 for the setup
repair, which also takes 219 out:

.. code-block:: text

   [INFO RSZ-0038] Inserted 702 buffers in 549 nets.
   [INFO RSZ-0040] Inserted 115 buffers.
   [INFO RSZ-0059] Removed 219 buffers.

Yet ``5_place`` holds 3,727 cells named ``rebuffer``. They come from the timing-driven
global placement (``global_placement -incremental -timing_driven``), which buffers and
sizes the netlist twice while the cells are still spreading and keeps what it added:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 174.275 um^2 (+400.17%)
   [INFO GPL-1013] Total timing-driven delta area: 180.51 (+414.50%)

A copy of the placement script that stops after that step counts 3,743 ``rebuffer``
cells, and placement's own repairs then find the nets already buffered. The buffers are
placed for the cells' places of that moment and for straight wires over the tiles. One
pass-through bit of the base run, with about 360 ps of slack:

.. code-block:: text

   u_passthru.stage_a_data[20]    0.5, 128.0 um (fixed at the west edge)
   rebuffer1284                   0.1, 152.3
   u_passthru._0535_              5.1, 230.9
   rebuffer3028                  13.2, 180.1
   rebuffer3026                  90.3, 179.8
   rebuffer3029                 175.1, 177.7
   rebuffer3027                 264.2, 177.4
   u_passthru.pt_out_data[20]   315.2, 128.0 (fixed at the east edge)

Over all 256 bits the path between the two stages is 380 um long at the median, with
4.9 cells on it, and up to 191 um longer than the way along the horizontal channel, the
only way across the die below M7. The load stream is alike: each ``u_load.pair_data``
register drives the pins of the same bit on two tiles, 152 um apart along the north
band.

The wire model and the layer were checked first and were not made an attempt.
``estimate_parasitics -placement`` follows ``set_net_routing``, but a long net held to M6
read 1 to 5% less capacitance and slew at its loads than on the flow's M4 and M7 model,
too little to remove a repeater. The 9.72 um channel also has fewer than 160 M6 tracks
for the 256 pass-through bits.

Before and after
----------------

.. list-table:: The cluster's top at ``5_place``
   :header-rows: 1

   * - figure
     - base
     - attempt 1
     - attempt 2
     - attempt 3
   * - cells of the top, taps and fill left out
     - 22,798
     - 20,833
     - 21,932
     - 21,536
   * - setup repair (``rebuffer``, ``remap``)
     - 3,735
     - 129
     - 1,156
     - 855
   * - design repair (``load_slew``, ``max_length``)
     - 613
     - 2,367
     - 1,926
     - 2,310
   * - strong buffers of attempt 2 (``band_driver``)
     - 0
     - 0
     - 512
     - 0
   * - repair cells in all
     - 4,348
     - 2,496
     - 3,594
     - 3,165
   * - of them on the pass-through, setup and design
     - 1,006 and 2
     - 0 and 672
     - 353 and 651
     - 316 and 607
   * - of them on the load stream, setup and design
     - 633 and 312
     - 0 and 715
     - 53 and 136
     - 50 and 715
   * - worst setup slack (at a flop, where a lockup latch is worse), TNS
     - +127.3 ps, 0
     - +157.6 ps, 0
     - +120.2 ps, 0
     - +5.3 ps (+99.3 ps), 0
   * - design-rule violations
     - 0
     - 0
     - 81 (slew)
     - 3 (slew)

.. list-table:: After the clock tree and on the global routes
   :header-rows: 1

   * - figure
     - base
     - base, tree rule
     - attempt 1
     - attempt 1, tree rule
     - attempt 2
   * - hold buffers of the clock-tree stage
     - 2,065
     - 2,065
     - 2,730
     - 2,730
     - 1,899
   * - setup and hold after the clock-tree stage's repair
     - +52.7, +15.0 ps
     - +52.7, +15.0 ps
     - +52.1, +13.7 ps
     - +52.1, +13.7 ps
     - +72.2, +15.0 ps
   * - route stage's global route, edges with more wires than tracks
     - 2
     - 2
     - 1
     - 0
     - 0
   * - of the same, further edges over the adjusted capacity only
     - 1
     - 1
     - 0
     - 1
     - 3
   * - setup and hold on the global routes after their repair
     - +64.8, +15.0 ps
     - +69.4, +15.0 ps
     - +51.0, +15.0 ps
     - +47.2, +15.0 ps
     - +19.2, +15.0 ps
   * - detailed route: violations, setup and hold on extracted wires
     - 0, +81.0, +12.3 ps
     - 0, +93.7, +12.0 ps
     - 0, +63.5, -2.7 ps
     - 0, +54.7, -0.3 ps
     - 0, +92.0, +12.2 ps

.. list-table:: The cluster's top at ``9_eco``
   :header-rows: 1

   * - figure
     - base
     - base, tree rule
     - attempt 1, tree rule
   * - cells of the top, taps and fill left out
     - 29,014
     - 29,049
     - 28,581
   * - setup repair
     - 3,916
     - 3,974
     - 333
   * - design repair
     - 567
     - 579
     - 2,343
   * - hold repair (of it on input ports)
     - 4,702 (1,707)
     - 4,707 (1,735)
     - 5,928 (2,548)
   * - ECO stage's global route, edges over the adjusted capacity
     - 3
     - 4
     - 58
   * - setup and hold at the end
     - +80.6, +12.3 ps
     - +85.4, +12.0 ps
     - +42.6, +18.0 ps
   * - design-rule violations
     - 2 (spans at 345.5 and 335.6 ps against 320 ps)
     - 1 (a span at 361.1 ps against 320 ps)
     - 10 (clock path, 82.8 to 122.9 ps against 60 ps)

Attempt 1
---------

Cause. The timing-driven placement's repair passes buffer the nets while the cells are
still spreading, along straight lines over the tiles, and keep the buffers, about
3,700 of them. Placement's own repairs then find the nets already buffered.

Change. ``global_placement -incremental -timing_driven`` gets
``-keep_resize_below_overflow 0`` (``flow/place.tcl``), so that its repairs steer the
placement only, and ``repair_design`` and ``repair_timing`` buffer the final
placement. Setup repair is then 129 cones of logic rebuilt by ``repair_timing`` and no
buffer. The pass-through bits carry 3.6 cells each between the stages, the inverter
among them, on a path of 373 um at the median that keeps within 8 um of the way along
the channel. Repair cells at placement fall by 1,852, and the worst setup slack rises
by 30 ps.

What it costs. The clock tree built on this placement splits the pass-through registers
into nine leaves in place of six, and its branch at the west edge clocks them 15 to
40 ps later than in the base run. Within 160 um of the upper leaves no tree net came
early enough for ``flow/clock_early.tcl``, and the clock-tree stage stopped:

.. code-block:: text

   Error: cts.tcl, 89 clock_early: no net of the tree within 160.0 um of the registers of
   clknet_leaf_27_clk comes early enough

Under the option the pass-through's leaves search up to 200 um along the west strip
(``flow/cts.tcl``), where no tile lies under the new wire. Four of the nine leaves then
still come 9 to 31 ps after the aim, against 8.6 ps at most in the base run, and hold
repair grows: by 665 buffers at the clock-tree stage and by 1,221 at ``9_eco``, where
``pt_in_data`` alone takes 1,726 against 974 (``base, tree rule``). At ``9_eco`` ten
clock pins at the west edge, the inputs of six new leaves and of three of their delay
cells among them, read 83 to 123 ps of slew at SS, against the 60 ps that the flow
constraints set on clock paths. Which wires slow them was not traced. At ``9_eco`` the top holds 468 cells fewer than
``base, tree rule``, and its setup slack is 42.8 ps lower.

Attempt 2
---------

Cause. Each ``u_load.pair_data`` register drives two tile pins 152 um apart, which
``repair_design`` buffers with small cells every 100 um or so (1.3 cells a net in
attempt 1).

Change. Under ``SETUP_ATTEMPT=2`` each such register gets one BUFx12f at its output,
as ``flow/long_links.tcl`` does for the spans, and the buffer's net is kept from repair
(``drive_band_nets``, 512 nets).

Result. The load stream fell by 526 repair cells but took 512 strong buffers. Setup
repair then inserted 1,111 buffers, 353 of them on the pass-through, the worst slack
fell to +120.2 ps, and 81 span ends at the south tiles' ``wr_data`` pins passed the
slew limit, up to 571 ps against 320 ps. Not taken.

Attempt 3
---------

Cause. The pass-through flops stand in the rows of their pins, which spread over 120 um
of the west and east edges, so that every bit runs up to 60 um along the strip to the
channel and back again on the far side.

Change. Under ``SETUP_ATTEMPT=3`` the floorplan generator fixes both stages around the
channel in the order of their pins, four flops to every other row of the strips
(``flow/floorplan.py``). The pins do not move. The rest is attempt 1.

Result. The path between the stages fell from 373 to 327 um at the median, but setup
repair inserted 759 buffers, 316 of them on the pass-through, which now carries 4.6
cells a bit. The worst setup end became a scan lockup latch (+5.3 ps, +99.3 ps at the
next flop), and three nets passed the slew limit. Repair cells grew by 669 over
attempt 1. Not taken, and not routed.

The gcell of global overflow
----------------------------

Cause. The edge at 85.5, 29.6 um lies in the south band just below the south-west tile's
clock pin (``u_tile2/clk``, M5, x 85.836 um) and its reset pin (``u_tile2/rst_n``,
x 85.548 um), 0.29 um apart in one gcell column. The tile's abstract blocks M1 to M6 up
to its edge, so that only the pins' own M5 tracks cross into the pins' gcell. The clock
tree gives every net into the tiles its routing rule (``CTS_NDR_0``, double spacing),
and the ruled clock wire cannot pass beside the reset wire there. Its guide climbs to
M7 for the last two gcells, where a VDD strap (x 85.228 to 85.772 um) covers half of the
column. The report names the tile's clock leaf and the reset net:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:_3345_ net:clknet_leaf_1_clk
       comment: capacity:4 usage:4 congestion:1
       bbox = (85.5000, 29.6400) - (86.0700, 30.2100) on Layer -

Fix. ``flow/cts.tcl`` takes the rule off the four nets into the tiles' clock pins once
the tree is built. Each is one hop of a few um from its leaf buffer. The edge is gone in
every layout built with the fix (``base, tree rule``, ``attempt 1, tree rule`` and
``attempt 2``), and in a global route of the base run's clock-tree database with only
the rules taken off.

What is left. The target of no overflow is met in ``attempt 1, tree rule`` and in
``attempt 2`` for edges short of tracks, but not for edges over the adjusted capacity,
and not in ``base, tree rule``. Two further kinds of edge come and go from one layout to
the next:

- Spans between the bands whose far pin lies in a gcell column that an M7 supply strap
  mostly covers, with one free track. Where two spans need that column, one of them
  jogs over a tile, where no horizontal layer is free (capacity 0, usage 1). The base
  run has two such edges at 176.7, 282.2 um, and ``base, tree rule`` two at
  185.3, 222.3 um. Spans routed on M6 and M7 in place of M7 alone left two such edges
  over the south-east tile in a trial global route, so that setting was not taken.
- M2 at 140.2, 329.5 to 330.6 um, in the first rows above the north-west tile's
  ``wr_data`` pins, where the load stream's registers and buffers crowd beside the via
  stacks of a VDD strap on M5 (one wire over the adjusted capacity).

Detailed routing cleared both in every run here, with no violation.

What failed or went unchecked
-----------------------------

- Attempt 1 stopped in the clock-tree stage until the pass-through's leaves were let
  search farther. Its hold repair then grew, ten clock pins at the west edge miss the
  60 ps clock-path slew, and why the tree's west branch comes later on this placement
  was not traced.
- Attempts 2 and 3 broke the slew limit at placement and were not taken.
- Hold, the port skew bound and slew were read from the flow's own reports. No sign-off
  run was made on any layout here.
- The 129 cones that attempt 1 rebuilds were not checked for equivalence.
- The span jogs and the M2 edge above the north-west tile are not fixed.
- The ECO stage ends with spans over the 320 ps slew limit in ``base`` (two, up to
  345.5 ps) and in ``base, tree rule`` (one, 361.1 ps), so the flow with spare cells
  misses that limit without any change of this record. Hold repair at ``9_eco`` in ``base``
  is also more than twice that of release 1.1 (4,702 against 2,091: 2,065 against
  1,381 at the clock-tree stage and 2,637 against 710 at the route stage). Neither was
  traced.
