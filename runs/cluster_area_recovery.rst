Release 1.1: area and power recovery in the cluster's top
=========================================================

Release 1.0 grew the cluster's top from 17,234 instances at synthesis to 32,724 routed
cells, taps and fill left out. This record finds the cause of each large class of added
cells, gives the fix where one was made, and sets the figures of release 1.0 beside
those of release 1.1. Every layout named here was built with four threads a stage.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - ``release_1.0``
     - the layout of commit ``88c0640``, rebuilt from an empty build folder on this
       machine; its top has 32,724 cells and the same classes, slacks and clock arrivals
       as the record of release 1.0 (*Cluster, design and setup repair by the nets that
       they serve*; *Cluster setup margin and clock insertion*). The margin was timed on
       sign-off's extraction of it (``signoff run --only parasitics``). Power and drop
       are those of the release 1.0 runs (*Release 1.0*).
   * - ``release_1.1``
     - ``make signoff SIGNOFF_ARGS=--record`` on the release 1.1 commit from an empty
       build folder, and the ``--release`` runs on the same build (*Release 1.1*); the
       classes and margin were read from that build and that run's extraction
   * - ``trial lead 30``
     - the flow of commit ``d49b99d``: the early clocks of item 1 at 30 ps, with the
       first way of choosing the tree net
   * - ``trial lead 40``
     - the same flow with 40 ps, built from a work tree that was not kept; figures from
       its logs, the cell classes of its layout and ``signoff run --only timing`` on it
   * - ``trial split tree``
     - a second root near the clock pin for the south half (item 2), from a work tree
       that was not kept; figures from its logs

The two trials whose work trees were not kept cannot be rebuilt from committed files;
their figures stand here only to show why their settings were not taken.

Before and after
----------------

.. list-table:: The cluster's top, runs release_1.0 and release_1.1
   :header-rows: 1

   * - figure
     - release_1.0
     - release_1.1
   * - routed cells of the top, taps and fill left out
     - 32,724
     - 26,031
   * - design repair
     - 5,216
     - 361
   * - setup repair
     - 3,836
     - 4,035
   * - hold repair
     - 4,233
     - 2,091
   * - of it on input ports
     - 3,491
     - 1,251
   * - of those, ``pt_in_data`` to the pass-through / ``ld_data`` to ``u_load``
     - 2,474 / 974
     - 827 / 393
   * - clock tree buffers
     - 236
     - 354 (118 of them the new leaves and their delay cells)
   * - link and span buffers
     - 1,599
     - 1,610
   * - port buffers
     - 553
     - 553
   * - mean clock arrival at the top's flip-flops, SS / FF (ps)
     - 495.2 / 315.3
     - 507.9 / 320.9
   * - registers behind ``pt_in_data``, mean arrival SS / FF (ps)
     - 506.6 / 329.2
     - 474.7 / 291.6
   * - registers behind ``ld_data``, mean arrival SS / FF (ps)
     - 493.4 / 311.5
     - 472.3 / 296.2
   * - port skew at SS / FF, sign-off's ``clocks`` check (bound 55.55 ps)
     - 26.8 ps at SS
     - 48.6 / 41.3 ps
   * - true setup margin at SS, func, capture and mbist
     - +92.0 ps
     - +140.1 ps
   * - true setup margin at SS, shift
     - +541.3 ps
     - +458.4 ps
   * - worst hold at FF, every mode
     - +10.4 ps
     - +9.3 ps
   * - cell area of the top's own cells, sign-off
     - 4,665.0 um2
     - 4,157.0 um2
   * - cluster area (die)
     - 119,859 um2
     - 119,859 um2
   * - power at the workload, sign-off, whole cluster (top's share)
     - 127.65 mW (21.84 mW)
     - 126.97 mW (21.16 mW)
   * - power at the requirement's case, own drop check, whole cluster
     - 146.25 mW
     - 145.47 mW
   * - drop at the workload, sign-off, cluster VDD / VSS
     - 0.85% / 0.96%
     - 0.84% / 0.96%
   * - drop at the requirement's case, own check, cluster VDD / VSS; with the tile
     - 0.83% / 0.46%; 1.32% / 0.96%
     - 0.81% / 0.49%; 1.29% / 0.98%
   * - worst slew at SS, sign-off (limit 320 ps)
     - 290.5 ps
     - 296.9 ps, at ``span_repeater_17610964/A``
   * - setup and hold slack, sign-off, every mode
     - +0.3 ps (a borrowing latch), +10.4 ps
     - +140.2 ps, +9.6 ps

.. list-table:: Hold buffers by path class, runs release_1.0 and release_1.1
   :header-rows: 1

   * - path class
     - release_1.0
     - release_1.1
   * - input ports
     - 3,491
     - 1,251
   * - shift paths
     - 249
     - 320
   * - tile to top
     - 223
     - 250
   * - SRAM pins
     - 218
     - 203
   * - top to top
     - 47
     - 67
   * - output ports
     - 5
     - 0
   * - total
     - 4,233
     - 2,091

The classes other than the input ports grew by 98 buffers together; which repair
rounds added them was not traced.

Counts are from ``make cell-classes`` on ``9_eco``, margins and arrivals from
``make timing-margin`` (router's timer, sign-off's extraction, the tile's Liberty
views), the rest from the sign-off command and the own drop check.

Item 1: hold on the input ports
-------------------------------

Cause. The port budgets count from the mean clock arrival at the top's registers,
taken at a reference pin. In release 1.0 the registers behind ``pt_in_data`` were
clocked 11 ps after that mean at SS and 14 ps after it at FF, and those behind
``ld_data`` about level with it; with the 5% derates, a register's late arrival at FF
stood 37 to 61 ps after the reference's early one, where the hold budget starts. A
``pt_in_data`` bit has about 12 ps of data path from its pin to its register, so each
bit took 9 to 11 hold buffers (2,474 in all), and the repair on estimated routes left
them 65 to 69 ps of slack, where it aims at 15 ps.

Fix. ``flow/clock_early.tcl``, run in the clock-tree stage after the tree is built,
gives each leaf of the two groups a leaf of its own beside its registers, hung on the
net of the same tree within 40 um (up to 160 um) whose time brings the registers
nearest to 35 ps ahead of the mean at SS. The search times each candidate with its
new wire, goes on down the list to earlier nets until one lands within 6 ps after the
aim, and buffers in front of the new leaf make up the rest. The registers stay where
placement put them, beside their pins; the pass-through keeps its two stages and the
same latency on every bit (one cycle a stage). The clock-tree stage log gives each
leaf: the 7 leaves of the pass-through came within 7.5 ps of the aim and the 14 of the
load stream within 9.3 ps.

The lead is bounded by sign-off: registers on port paths must be clocked within 5% of
the period (55.55 ps) of their mean at every corner. At 40 ps (``trial lead 40``) the
input-port hold buffers fell to 960, but three port registers stood more than 55.55 ps ahead
of the mean after routing, the worst ``u_load.in_data[166]`` at 55.649 ps, and the
``clocks`` check failed. At 30 ps with the
first search, which stopped after four candidates (``trial lead 30``), some load-stream
leaves stayed 18.6 ps after their aim, and 1,752 buffers remained. With the search
above, 35 ps gives 1,251 and passes: 48.6 ps at SS and 41.3 ps at FF, at
``u_load.beats_left[1]`` and ``u_passthru.stage_a_data[202]``.

What is left. The ``pt_in_data`` registers now take about three buffers a bit (827).
At FF the late arrival at such a register is 301.8 ps against the reference's early
arrival of 299.3 ps: the 35 ps lead at SS, 29 ps at FF, is eaten by the derates on a
tree of 14 to 22 stages (37 ps between early and late at one pin at FF). Such a bit reads -4.4 ps
without its two buffers, and the repair aims at +15 ps (the margin for the 4 to 6 ps
that hold inside the cluster reads worse flat, and for the estimated routes), so
clearing the rest would need about 20 ps more lead at FF, past the bound above, or a
shorter tree (item 2).

Setup cost, from ``make timing-margin`` in mode func (ps):

.. list-table:: Worst paths into the input buses' registers and from them on
   :header-rows: 1

   * - paths
     - check
     - release_1.0
     - release_1.1
   * - from ``pt_in_data`` (input delay 390 ps) into stage A
     - setup, SS
     - 255.9
     - 293.2
   * - from stage A on
     - setup, SS
     - 121.0
     - 268.2
   * - from ``ld_data`` (input delay 600 ps) into ``u_load.in_data``
     - setup, SS
     - 92.0
     - 185.2
   * - from ``u_load.in_data`` on
     - setup, SS
     - 213.9
     - 341.8
   * - from ``pt_in_data`` into stage A
     - hold, FF
     - 60.0
     - 17.7
   * - from ``ld_data`` into ``u_load.in_data``
     - hold, FF
     - 16.0
     - 10.6

The input paths lose the lead on the clock but gain more where their hold buffers
went: the worst input setup path rose from +92.0 to +185.2 ps. The paths that leave the
early registers gain the lead.

Item 2: the top's clock tree
----------------------------

Insertion at SS, run release_1.1 (release_1.0 in brackets): 428 to 570 ps early to
late at the top's flip-flops, mean 507.9 ps (495.2); 327 to 405 ps at the tiles'
clock pins (mean 366.7, against 356.5); 136 to 173 ps inside the tile, from the
clock-tree tables of its Liberty view at the pin's slew, so 464 to 578 ps at the tiles'
registers. A flip-flop lies 14 to 22 stages from ``clk`` (16 to 18), each stage a
BUFx12f or BUFx4f of 17 to 33 ps with up to 18 ps of wire.

Why it is that long. The root stands at the clock pin in the middle of the north edge.
The trunk runs west along the north edge and down the west edge to its first branch at
mid height (stage 4, 178 ps at SS), then each half runs to its band and along it. The
tiles cover most of the die, so the trunk keeps to the bands and channels: a path from
the pin to a flip-flop is 781 um long, summed over its hops, against 165 um in a straight
line (801 um in release 1.0). The top's flip-flops are clocked 141 ps after the tiles'
pins on average, which puts them level with the registers inside the tiles, whose own
insertion is 155 ps; that share is an upper bound on what the balance costs, since the
same stages also reach the far flip-flops. The rest is the trunk's detour and the distribution to
5,398 flip-flops and 128 clock gates.

Attempts at a shorter tree, each judged at the clock-tree stage or after routing:

1. ``trial split tree``: a second root for the south half beside the clock pin, built
   first, and the tree of the rest built onto it. The mean arrival at the clock-tree
   stage fell from 513 to about 381 ps. Routed with the spans first and leads of 40 ps,
   the top had 26,889 cells and 2,881 hold buffers (1,845 on input ports), against
   25,840 and 1,891 with the single tree at the same lead (``trial lead 40``). Which
   paths took the extra hold buffers was not traced.
2. A root in a strip along the west edge, near the trunk's first branch: arrivals at the
   clock-tree stage spread from 317 to 500 ps, and hold repair grew; it was not routed.
3. Clock wires on M4 to M6 in place of the default layers: the setup slack on global
   routes fell by 278 ps; the cause was not traced, and it was not routed.

The tree therefore stays as the tree builder makes it, with its 16 to 22 stages, and
the OCV that the derates charge on it is what limits item 1. The tile's own insertion
was not shortened: the tile is signed off unchanged, and a change there would need a
new release of the tile.

Item 3: design repair and setup repair
--------------------------------------

Design repair. In release 1.0, 4,769 of the 5,216 design repair cells came from the
setup repair on global routes, which also cures noise: it sharpened every edge into or
over the tiles to 71 ps, which no limit asks for (*Cluster, design and setup repair by
the nets that they serve*). The cures are off at the cluster from the clock-tree stage
on (``tools/``, the router's settings); placement keeps them, since without them its
result changed and detailed routing left four shorts between spans. Design repair fell
to 361 cells. The slew limit of 320 ps still holds in sign-off's ``electrical`` check
(296.9 ps at SS, the worst at a span repeater, against 290.5 ps in release 1.0), and the
route-stage repair no longer touches cells that do not fail.

.. list-table:: Design repair by class, runs release_1.0 and release_1.1
   :header-rows: 1

   * - class
     - release_1.0
     - release_1.1
   * - load stream
     - 1,397
     - 144
   * - pass-through
     - 1,338
     - 7
   * - links over the tiles
     - 650
     - 48
   * - test
     - 608
     - 79
   * - other
     - 417
     - 1
   * - activation broadcast
     - 348
     - 60
   * - SRAM pins
     - 194
     - 0
   * - APB, registers and reset
     - 143
     - 5
   * - result collection
     - 121
     - 17

Setup repair. It is a placement matter (4,318 cells inserted there in both releases)
and grew from 3,836 to 4,035 after the clock-tree stage. Its classes:

.. list-table:: Setup repair by class, runs release_1.0 and release_1.1
   :header-rows: 1

   * - class
     - release_1.0
     - release_1.1
     - nets: fanout, reach (median)
   * - pass-through
     - 943
     - 1,050
     - 1, 213 um
   * - load stream
     - 722
     - 729
     - 2, 134 um
   * - test (on ``scan_en``: 314 and 350)
     - 519
     - 567
     - 2, 141 um
   * - other
     - 495
     - 543
     - 4, 14 um
   * - links over the tiles
     - 521
     - 541
     - 6, 418 um
   * - SRAM pins
     - 247
     - 251
     - 2, 52 um
   * - APB, registers and reset
     - 185
     - 185
     - 4, 71 um
   * - activation broadcast
     - 140
     - 103
     - 1, 119 um
   * - result collection
     - 64
     - 66
     - 2, 39 um

The largest classes are repeaters for wire length: the pass-through's nets have one
load and run from stage A at the west edge to ``pt_out`` at the east edge, about
210 um, and the load stream's run 130 to 150 um along a band from a register to a tile
pin. A copy of the driving register would not replace them. The mix changed in 1.1
(1,507 BUFx2, 1,269 BUFx3 and 294 BUFx4, against 2,579, 739 and 150), with the noise
cures off at the clock-tree stage's repair; why the pass-through took 107 more was not
traced. No attempt on setup repair was made for 1.1, so the class stays open with its
figure: the cause at the pass-through and the load stream is the floorplan, which puts
the two ends of each net at opposite edges of a band, and the fix to try next is a
wire model and layer for those nets on M6 or M8 before placement's repair.

Item 4: global-route overflow
-----------------------------

The target is none. In release 1.0 the ECO stage's incremental global route left 2
gcell edges over their adjusted capacity by 2 tracks, all with free tracks; the route
stage's global route left 1 gcell edge with more wires than free tracks (vertical, at
85.5, 29.6 um, a clock leaf ``clknet_leaf_0_clk`` and one signal with 4 tracks for 4
wires). In release 1.1 the ECO stage leaves 1 edge over by 1 track, with free tracks,
and the route stage leaves the same single edge at 85.5, 29.6 um, with the same two
nets on it. Detailed routing resolved both in both releases with no
violation (sign-off's ``routing`` check: no violation, short or open). The item stays
open at 1 gcell.

Item 5: the worst setup end
---------------------------

Release 1.0 read +0.3 ps at ``scan_chain15_lockup_tile/D``, a lockup latch that
borrowed 5.7 ps; the true margin past the borrow was +92.0 ps at
``u_load.in_data[63]`` from ``ld_data[63]``, and the path out of the latch had
+255.0 ps (*Cluster setup margin and clock insertion*). In release 1.1 no latch
borrows in any mode. The worst setup slack at SS ending at a flip-flop or a macro pin:

.. list-table:: Worst setup slack at SS (ps), run release_1.1
   :header-rows: 1

   * - mode
     - flip-flop
     - SRAM
     - tile
     - latch input
     - margin at
   * - func, capture, mbist
     - 140.1
     - 205.3
     - 145.0
     - 143.1
     - ``u_regs.entries_high[11]``
   * - shift
     - 458.4
     - 9,094.3
     - 4,589.5
     - 4,587.6
     - ``u_port_sync.stage1`` from ``rst_n``

Sign-off reads +140.2 ps of setup slack and +9.6 ps of hold slack on the same layout.
No latch's place was changed.

Item 6: the cluster's abstract
------------------------------

The cluster's LEF now carries the M9 shapes under the bump pads as VDD and VSS pins
(42 and 56 pads of 16 um), with the obstruction cut around them, and the integration
notes give the same sites (*Integration notes*, section Supply). ``make check-abstract``
reads the LEF into the router with a chip-side grid of M9 straps over the pins and
connects them; it passed on the new LEF and failed on the LEF of release 1.0. The
abstract is written from the routed layout and did not change between the layouts of
1.0 and 1.1.

What was not done
-----------------

- Setup repair (4,035) was not attempted at its cause, as given above.
- The pass-through's hold (827 buffers) stays, limited by the port skew bound and the
  tree's OCV; a tree shorter than the tree builder's was tried three ways and not
  taken.
- The tile was not changed, so its own insertion delay, which the top balances
  against, stays at 136 to 173 ps at SS.
- Power was compared only as sign-off and the own drop check give it; the share of
  each class of cells in leakage and clock power was not computed.
