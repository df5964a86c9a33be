MXU cluster integration
=======================

You receive the MXU cluster (``mxu_cluster``) as one hardened block, which the chip
places 512 times. It is 317.088 x 378.0 um, holds four hardened tiles
(``mxu_tile``, 143.42 x 143.37 um each) and 24 SRAMs, and uses every metal layer
from M1 to M9: M1 to M7 for its cells and signals, M8 and M9 for its supply grid.
You connect it through 1,027 signal pins on its four edges and through bumps on
its M9 straps. Every layer is taken, so plan no chip wiring across it.

The function, the registers and the behaviour at the ports are given in the
*MXU cluster specification* and the *MXU cluster interface*. The production test
sequences are in the *Production test hand-off*. This document covers what you
need to place the block, feed it and close timing around it.

This document describes the current build (run ``scan_sync_chains``). It was laid out
from commit ``26e8525`` in a clean checkout and signed off at commit ``4a0b442``,
which adds only a timing exception of the shift mode. Both levels give SIGNOFF PASS in
one ``make signoff`` with ``--record``, and the own checks and production tests of
that run pass on the same databases. The figures below are those of this build, unless
another run is named beside them. The current build is not a release. Its sign-off ran
without the release bars and left no release record, so release 1.2 (commit
``dc26852``) remains the last release. The tile's layout is that of release 1.2. The
cluster is laid out anew, with every flop outside the TAP on the chains. Both levels
carry spare cells and the TAP carries identification cells, so that a late fix or a
new IDCODE can be made in metal alone (section *Late changes in metal*). Limitations
are listed at the end.

Hand-off files
--------------

``make cluster-final`` builds the cluster from a checkout, on the routed tile.
``make signoff`` also runs the sign-off command and the project's own checks.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, the tile's GDS and the kit's cells merged
     - ``build/flow/mxu_cluster/9_eco.gds``
   * - placed and routed design, pins included
     - ``build/flow/mxu_cluster/9_eco.def``
   * - netlist
     - ``build/flow/mxu_cluster/9_eco.v``
   * - parasitics
     - ``build/flow/mxu_cluster/9_eco.spef``
   * - constraints, one file per mode
     - ``constraints/mxu_cluster_func.sdc``, ``_shift.sdc``, ``_capture.sdc``,
       ``_mbist.sdc``, each sourcing ``constraints/mxu_cluster.sdc``
   * - abstract and timing models at SS, TT and FF
     - ``views/mxu_cluster/``: ``mxu_cluster.lef``, ``mxu_cluster_SS.lib``,
       ``_TT.lib`` and ``_FF.lib``, written by ``make handoff-views``
   * - netlist, compressed
     - ``build/flow/mxu_cluster/final_views/mxu_cluster.v.gz``
   * - scan chain order
     - ``runs/scan_chains.txt.gz``
   * - test vectors
     - ``make test-vectors``, described in the *Production test hand-off*

``make handoff`` gathers the hand-off of both levels in ``build/handoff``: for each
level the GDS, LEF, Liberty at SS, TT and FF, the compressed netlist and the router's
parasitics; the SDC of each mode with each level's common SDC in ``constraints/``,
from where the mode files source it; the scan chain order and the vector file in
``test/``; and ``MANIFEST.sha256`` with the checksum of each file. The common SDCs
source the sign-off installation's ``sdc.tcl`` for ``at_mean_arrival``, as the
*Port budgets* section below says. The GDS and SPEF carry the date on which they were
written; the release record gives checksums without those dates, so that a rebuild
can be compared with the release (``make release-check``).

The SRAM (``fakeram_256x64``) is the kit's abstract and has no layout, so it stays
a black box in the GDS. You must merge the layout of the SRAM that the chip uses.

The timing models are written from the routed cluster with the tile's models of the
same corner and without port drivers, because your drivers are timed into the
cluster's pins. In the abstract, VDD and VSS have a port at every bump site, on M9,
as `Supply connection`_ describes. They also keep the strap ends at the west and east
edges, where no supply enters.

Pins
----

Every signal pin is a 0.024 x 0.192 um rectangle at the die's edge, fixed in place.
Pin places are set by ``flow/floorplan.py`` (unchanged since commit ``d2ee6f5``)
and were read from the DEF above. Positions are pin centres, measured from the
south-west corner: along the north and south edges in x, along the west and east
edges in y.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - interfaces
   * - north
     - M5
     - 392
     - load stream, ``clk`` and ``rst_n``, result stream
   * - west
     - M4
     - 257
     - pass-through in
   * - east
     - M4
     - 257
     - pass-through out
   * - south
     - M5
     - 121
     - APB, JTAG, scan

.. list-table::
   :header-rows: 1

   * - edge
     - group, in order along the edge
     - pins
     - from (um)
     - to (um)
     - mean pitch (um)
   * - north
     - ``ld_data[0]`` to ``ld_data[255]``
     - 256
     - 11.484
     - 152.604
     - 0.553
   * - north
     - ``ld_last``, ``ld_ready``, ``ld_valid``
     - 3
     - 153.180
     - 154.284
     - 
   * - north
     - ``clk``, ``rst_n``
     - 2
     - 157.548
     - 159.564
     - 
   * - north
     - ``res_data[0]`` to ``res_data[127]``
     - 128
     - 163.116
     - 302.460
     - 1.097
   * - north
     - ``res_last``, ``res_ready``, ``res_valid``
     - 3
     - 303.564
     - 305.724
     - 
   * - west
     - ``pt_in_data[0]`` to ``pt_in_data[255]``, then ``pt_in_valid``
     - 257
     - 118.716
     - 238.236
     - 0.467
   * - east
     - ``pt_out_data[0]`` to ``pt_out_data[255]``, then ``pt_out_valid``
     - 257
     - 118.716
     - 238.236
     - 0.467
   * - south
     - ``apb_paddr[0]`` to ``apb_paddr[11]``
     - 12
     - 11.628
     - 29.868
     - 1.658
   * - south
     - ``apb_penable``, ``apb_prdata[0]`` to ``[31]``, ``apb_pready``,
       ``apb_psel``, ``apb_pslverr``
     - 36
     - 31.548
     - 89.628
     - 1.659
   * - south
     - ``apb_pwdata[0]`` to ``apb_pwdata[31]``, ``apb_pwrite``
     - 33
     - 91.308
     - 144.396
     - 1.659
   * - south
     - ``pclk``, ``presetn``
     - 2
     - 146.508
     - 147.708
     - 
   * - south
     - ``jtag_tdi``, ``jtag_tdo``, ``jtag_tms``, ``tck``, ``trst_n``
     - 5
     - 152.124
     - 164.940
     - 3.204
   * - south
     - ``scan_en``
     - 1
     - 170.652
     - 
     - 
   * - south
     - ``scan_in[0]`` to ``scan_in[15]``
     - 16
     - 174.828
     - 237.420
     - 4.173
   * - south
     - ``scan_out[0]`` to ``scan_out[15]``
     - 16
     - 241.596
     - 304.188
     - 4.173

Every bus runs in bit order, bit 0 at the west or south end. ``pt_in_data[i]`` and
``pt_out_data[i]`` stand at the same height, centred on the horizontal channel
between the tiles, so clusters placed side by side in one orientation line up bit
for bit. The chip's wiring between neighbors has not been checked.

In the DEF, the ``VDD`` and ``VSS`` pins are the ends of the M1, M2, M6 and M8 straps
at the west and east edges. The supply does not enter there. It enters through the
bumps on the M9 straps, described next.

Supply connection
-----------------

The chip's bumps land on the cluster's M9 straps. VDD and VSS bumps each lie on a
50 um grid, and the two grids are 25 um apart in x and in y. Each bump is a 16 um
pad on the M9 straps under it. The cluster draws the straps only, so the pad and the
bump belong to the chip.

.. list-table::
   :header-rows: 1

   * - net
     - columns (x, um)
     - rows (y, um)
     - bumps
   * - VSS
     - 11.7 to 311.7, every 50 (7 columns)
     - 12.5 to 362.5, every 50 (8 rows)
     - 56
   * - VDD
     - 36.7 to 286.7, every 50 (6 columns)
     - 37.5 to 337.5, every 50 (7 rows)
     - 42

The bump sites are also listed, with the points at which sign-off feeds them, in
the ``[power]`` table of ``signoff/mxu_cluster.toml``. If the outline changes,
``scripts/bumps.py`` writes that list again from the placed grid.

The abstract (``mxu_cluster.lef``) carries each bump site as one port of its net on
M9. The port holds the pieces of the straps under the bump's pad, which are the
1.8 um straps at the bump's x -6, -2, +2 and +6 um, each cut to the 16 um of the pad
(from the bump's y -8 to +8 um). The ports are therefore the 98 sites of the table
above, 42 of VDD and 56 of VSS, with three pieces under each bump of the easternmost
VSS column. Everywhere else M9 stays one obstruction, which leaves an 18 um square
open over each pad. That opening gives 1 um of clearance around the pad, the M9
spacing of wide shapes in the kit's technology LEF, and is cut off at the east edge
for the easternmost column. You can therefore place a pad on M9 over the straps, or
land a via from the Pad layer on them, and every other M9 wire must keep out of the
block.

The ports are the pieces under the pads and not the whole straps, so that the
abstract shows where the bumps go and your tools connect the supply where the drop
analysis feeds it.

``scripts/abstract_supply.py`` adds the ports to the abstract that the router writes,
reading the straps from the routed DEF and the spacing from the technology LEF.
``make check-abstract`` reads the abstract into the router with the kit's LEFs, places
the cluster in a small chip die, and lays 16 um Pad stripes along the bump rows with
a macro grid that joins them to the cluster's M9. It fails if a port gets no via, if
the M9 obstruction comes closer to a port than the spacing, or if a sign-off feed
point lies on no port of its net. The check is not part of ``make signoff`` and was
not run on the current build. Its run on the abstract of commit ``6746778``, which
the current build writes again byte for byte from the same 1,152 feed points, gave
every port a via array (598,080 V9 cuts on VDD and 768,960 on VSS) and found every
feed point on its port. Run on the abstract without the ports, the same check
fails, because the grid generator finds M9 blocked by the obstruction.

The grid under the bumps is built by ``flow/power_mxu_cluster.tcl``:

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - direction
     - place
   * - M9
     - four 1.8 um straps, 4 um apart, under each bump column, one net per column
     - north to south
     - at the column's x -6, -2, +2 and +6 um, from y = 0.9 to 374.7 um (VSS)
       or 3.9 to 377.7 um (VDD)
   * - M8
     - 1.8 um straps every 3 um, VDD and VSS in turn
     - west to east
     - across the whole die
   * - M7
     - 0.544 um straps every 3.6 um, VDD and VSS in turn
     - north to south
     - across the whole die, landing on the tiles' M6 supply pins and the top's
       M6 straps
   * - V6 to V8
     - full via arrays at every crossing of two straps of one net
     - 
     - V6 at a cut pitch of 0.078 um and V8 at 0.114 um

The easternmost VSS column (x = 311.7 um) has three straps, because its fourth would
cross the die's edge. The budget behind the grid and its trials are in *Floorplan,
power grid and scan*, section *Power grid*.

The drop limit of the specification is 3% per rail from the bumps, at 1.25 times
the power of sustained full-rate FP4 with each SRAM at 1.5 mW. The tile takes 0.75%
of it and the cluster's top 2.25%. Sign-off measures the drop at the workload's own
power against 1.8% for the cluster and 0.6% for the tile. The drop in the bumps and
the package above them is not part of this budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - serves
   * - ``clk``
     - 1,111 ps (900 MHz), 10 ns in scan shift
     - north, 157.548 um
     - streams, pass-through bus, scan, all job logic
   * - ``pclk``
     - 10 ns (100 MHz)
     - south, 146.508 um
     - APB port
   * - ``tck``
     - 40 ns (25 MHz)
     - south, 161.724 um
     - JTAG port

``pclk`` and ``tck`` are asynchronous to ``clk`` and to each other. In scan shift
the tester drives ``clk`` and ``pclk`` at 10 ns in phase. Every clock has 30 ps of
setup and 8 ps of hold uncertainty in the constraints.

``clk`` reaches the cluster's port registers 452.4 to 509.8 ps after its pin at SS
(own targets check). Its mean arrival at the registers is 471 ps at SS, 361 ps at TT
and 299 ps at FF. The registers behind ``pt_in_data`` and ``ld_data`` are clocked
about 25 ps ahead of that mean at SS, which cuts the hold buffers at those inputs.
Every port register stays within 5% of the period (55.6 ps) of the mean at every
corner, and 34.2 ps at most (sign-off's ``clocks`` check). The budgets below still
count from the mean, and the cluster's Liberty views carry the registers' own
arrivals. ``pclk`` and ``tck`` reach their registers at about 87 and 61 ps at SS
(sign-off's ``clocks`` check).

Port budgets
------------

The budgets are the outside share of each cycle, given in the constraint files and
in the ``[[timing.port]]`` entries of the sign-off configuration. Every budget counts
from the mean clock arrival at the cluster's registers (``at_mean_arrival`` of the
sign-off command), not from the clock pin. Your side must therefore be clocked so
that its registers see the edge when the cluster's registers do, about 0.47 ns after
the edge at the cluster's ``clk`` pin at SS. The budgets then hold as written.

.. list-table:: Outside delay, maximum, for inputs and outputs alike
   :header-rows: 1

   * - ports
     - clock
     - functional, scan capture, MBIST
     - scan shift
   * - ``ld_*``
     - ``clk``
     - 600 ps of 1,111 ps
     - 600 ps of 10 ns
   * - ``res_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``pt_in_*``, ``pt_out_*``
     - ``clk``
     - 390 ps
     - 390 ps
   * - ``scan_*``
     - ``clk``
     - 111 ps (10% of the period)
     - 4 ns (40% of the period)
   * - ``apb_*``
     - ``pclk``
     - 4 ns of 10 ns
     - 4 ns
   * - ``jtag_*``
     - ``tck``
     - 18 ns of 40 ns, ``jtag_tdo`` launched on the falling edge
     - 18 ns

Every minimum delay is 0. An input may change at the mean clock arrival but not
before it, and an output does not change before it. Every input is timed as driven by
``BUFx4_ASAP7_75t_R`` and every output as loading 5 fF, so drive the inputs at least
that strongly and load the outputs no more.

The resets ``rst_n``, ``presetn`` and ``trst_n`` are asynchronous. Inside the cluster
each is bounded to 1,111 ps from its pin and has no hold check. ``scan_en`` is held
low by case analysis in the functional, capture and MBIST modes, and high in shift.

The mode files set the clocks and the case analysis and then source
``constraints/mxu_cluster.sdc`` by a path relative to the repository. That file
sources ``sdc.tcl`` of the sign-off installation for ``at_mean_arrival``. To read the
constraints in your own tool, you need that file or an equivalent reference to the
mean clock arrival. The exceptions and their reasons are in *Timing constraints*,
section *Exceptions*.

Pass-through bus
----------------

The neighbor's bus (``pt_in_valid``, ``pt_in_data[255:0]``) enters at the west edge
and leaves as ``pt_out_valid``, ``pt_out_data[255:0]`` at the east edge exactly two
``clk`` cycles later, on every bit. The requirement allows at most three cycles,
equal on every bit. ``rtl/mxu_passthru.sv`` holds two plain flop stages with no
enable and no reset: stage A stands at the west edge in the row of its pin, stage B
at the east edge in the row of its pin. The bus crosses the die once, from A to B
through the horizontal channel, within one cycle. Because the stages have no reset,
the bus keeps flowing through every reset of the cluster.

The equality is checked in simulation:

* The cluster testbench (``tb/mxu_tb_drivers.svh``, its neighbor bus block)
  compares all 257 output bits with the inputs of two cycles earlier on every
  ``clk`` cycle, in every run of the bench. The ``workload``, ``stalls``,
  ``resets``, ``passthru``, ``mbist`` and ``tap`` runs drive random traffic, and
  the ``passthru`` run keeps its traffic going through each reset alone and all
  at once.
* The unit testbench ``tests/topctl/passthru_tb.sv`` (run ``passthru`` of
  ``tests/topctl/run_units.py``) compares every bit over 2,000 random cycles.

Sign-off's ``bench`` check runs the cluster bench on the RTL, and its ``gatesim``
check runs all twelve bench runs, ``passthru`` among them, on the synthesized and the
final netlists. Both passed on the current build. No static check (timing or layout)
compares the latency of the bits. ``scripts/check_floorplan.py`` checks only that
each stage A flop stands at the west edge and each stage B flop at the east edge,
beside its pins.

Both stages are scan flops on the chains. With ``scan_en`` low, in scan capture as
well, the bus repeats its input two cycles later, and scan shift replaces it with
scan data.

Resets
------

``rst_n``, ``presetn`` and ``trst_n`` are asynchronous active-low inputs, and each
clock must run while its reset is asserted. At power-up assert all three together,
with the clocks running. Hold ``presetn`` for at least 3 ``pclk`` cycles, and
``rst_n`` for at least 8 ``pclk`` cycles and 24 ``clk`` cycles, so that the APB
bridge has settled before the core reset ends. ``presetn`` may end before ``rst_n``.
An APB access started in between waits with ``apb_pready`` low until the core reset
has ended, and then takes effect once on the reset state.

.. list-table::
   :header-rows: 1

   * - reset
     - clock, entry
     - resets
   * - ``rst_n``
     - ``clk``, two-flop synchronizer, synchronous reset inside
     - jobs, load descriptors, activation and result buffers, results and the
       registers, and it stops a running MBIST without done
   * - ``presetn``
     - ``pclk``, two-flop synchronizer, synchronous reset inside
     - the ``pclk`` side of the APB bridge
   * - ``trst_n``
     - ``tck``, asynchronous reset flops in the TAP
     - the TAP to Test-Logic-Reset with IDCODE selected, and TESTSETUP, which
       ends scan mode (a running MBIST finishes)

The pass-through stages are not reset. What the ports show during and after each
reset alone is in the *MXU cluster interface*, section *Resets*. The sign-off
configuration takes ``trst_n`` as released while ``tck`` is stopped, because the TAP's
flops leave reset without a synchronizer.

Test modes
----------

The cluster has no boundary-scan register, because it has no pads. Its TAP follows
IEEE 1149.1 with a 4-bit instruction register and sits on the chip's JTAG daisy
chain. Each cluster adds 4 bits to the chain's instruction length and 1 bit in
BYPASS. ``jtag_tdo`` is driven low outside Shift-IR and Shift-DR, never left
floating. Every copy returns the same IDCODE, 0x14D5_8001 (version 1, part number
0x4D58, manufacturer 0x000), so the copies cannot be told apart by IDCODE.

The version and manufacturer fields can be set in metal alone. Each of their 15 bits
is a pair of tie cells beside the TAP, with the bit on the cell that its value names
(*Floorplan, power grid and scan*, section *Identification cells*). To give the chip
its JEDEC manufacturer code, or to step the version with a metal revision, change
``IDCODE_VALUE`` in ``rtl/mxu_tap.sv`` in a patch, run the logic ECO flow on the
released cluster (``make eco-cluster ECO_PATCH=<patch>``), which moves each changed
bit's net to the other cell of its pair, and sign off the result with the ECO's
configuration. The base layers stay those of the release. All 512 copies share one
layout, so they all carry the new code, and the chip's test still tells them apart by
their place in its JTAG chain. The part number and bit 0 are fixed in the base layers.

.. list-table::
   :header-rows: 1

   * - mode
     - entry
     - clocks
   * - functional
     - ``scan_en`` low and TESTSETUP bit 0 clear, as after ``trst_n``
     - ``clk`` at 1,111 ps
   * - scan shift
     - TESTSETUP bit 0 (``scan_mode``) set through the TAP, then ``scan_en`` high
     - ``clk`` and ``pclk`` at 10 ns in phase
   * - scan capture
     - ``scan_mode`` set, ``scan_en`` low
     - ``clk`` at 1,111 ps
   * - MBIST
     - TAP instruction MBIST, start bit updated from 0 to 1, cluster idle
     - ``clk`` at 1,111 ps

``scan_mode`` holds every SRAM chip enable low and stops the APB bridge's command
and reply registers from loading, so no flop captures a word from the other clock
and a capture needs no mask for the crossings. The bridge takes ``scan_mode``
through two-flop synchronizers whose four flops are on the chains; every capture
pattern loads them with 1 (*Production test hand-off*, section *Test-mode entry
and scan*), and they keep it through capture. The 16 chains run from ``scan_in[c]`` to ``scan_out[c]``
and hold 2,707 to 2,709 flops each (own scan check). The sequences for test-mode
entry, scan, MBIST and the TAP checks, with their expected results, are in the
*Production test hand-off*, sections *Test-mode entry and scan*, *MBIST* and
*TAP registers*. Keep ``scan_en`` low in functional operation.

Power and drop
--------------

Power is taken at the specification's slow corner (SS, 0.63 V, 100 C). The SRAM has a
typical view only, so every figure that includes it is an estimate. The workload is
the bench's ``workload`` run, sustained full-rate FP4 (256 products per cycle per
cluster), over its steady window from 3,797.3 to 6,074.7 ns.

.. list-table::
   :header-rows: 1

   * - case
     - cluster power
     - tile power
     - drop per rail
     - limit
   * - workload, sign-off
     - 127.69 mW (21.48 mW in the top)
     - 26.55 mW
     - cluster VDD 0.85%, VSS 0.97%; tile 0.29%
     - cluster 1.8%, tile 0.6%
   * - 1.25 x full-rate FP4, each SRAM at 1.5 mW, own drop check
     - 145.98 mW
     - 31.16 mW
     - cluster VDD 0.78%, VSS 0.50%; tile 0.41%; together VDD 1.19%, VSS 0.91%
     - cluster 2.25%, tile 0.75%, together 3%

Both analyses feed each bump at the same points: three along each M9 strap under its
16 um pad.

Timing and size
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cluster setup, every mode at SS
     - +75.0 ps
   * - cluster hold, every mode at FF
     - +11.4 ps
   * - flat timing across tiles and top, every mode
     - setup +58.2 ps, hold +8.9 ps
   * - tile setup and hold, routed
     - +58.7 ps, +8.9 ps
   * - clock-pin slew at TT, cluster and tile
     - 41.7 ps and 47.9 ps (limit 60 ps)
   * - routed cells
     - 28,620 in the top, 50,282 a tile (without tap and fill cells, spares included)
   * - SLVT share
     - 3.9% of all cells
   * - cluster routing
     - 2 gcell edges of global overflow (one on M4, one on M5) in the route stage's
       final global route, 1 of them short of tracks before and after its timing
       repair, no detailed routing violation

Late changes in metal
---------------------

Both levels carry spare gates, about 1% of their cells, on a grid over the core and
denser among the control logic (*Floorplan, power grid and scan*, section *Spare
cells*), and the TAP's version and manufacturer bits are tie pairs that metal can set.
``make eco-tile`` and ``make eco-cluster`` take a patch of the RTL
(``ECO_PATCH=FILE``) and the released routed layout of the level, synthesize the
change, map the new logic onto unused spares near it, move identification bits, and
reroute only the nets whose pins changed, with no cell added, removed or moved. They
write the database, DEF, GDS, netlist, SPEF, views and a report into
``build/eco/LEVEL/``. ``signoff/mxu_tile_eco.toml`` and ``signoff/mxu_cluster_eco.toml``
sign the result off against the changed RTL, with the base layers, pins and outline
frozen against the release. A fix that needs new state (a flip-flop) cannot be made in
metal: the groups hold no flip-flop. Both levels were rehearsed on release 1.2
(*Logic ECO rehearsals on release 1.2*).

Known limitations
-----------------

Nothing stands in ``signoff/pending``.

Noise. The router's noise cures are off at the cluster from the clock-tree stage on. In
release 1.0 they sharpened every edge into or over the tiles to 71 ps, which no limit
asks for, with about 4,800 buffers and 3,600 larger cells. Neither the sign-off command
nor a check of the project analyses glitch noise, so the spans over the tiles and the
long buses (pass-through, load stream, results) have not been checked for it, and the
sign-off timing counts no crosstalk delay. ``make crosstalk-timing`` times the final
cluster on the sign-off extraction with the router's crosstalk terms, where
neighbours that switch in the same window delay late edges and hasten early ones.
On the current build the worst setup slack at SS falls from +67.4 to -137.0 ps, with
696 endpoints below zero in the functional and MBIST modes and 697 in scan capture.
The pass-through bus loses most on each path, but 621 of the failing endpoints are in
the result drain (its registers and the inputs of its SRAMs), and the worst is
``u_drain.res_data[45]``. The worst hold slack at FF falls from +11.3 to -4.9 ps at
``u_regs.u_bridge.held_wdata[8]``, at 2 endpoints. These figures are the router's
estimate, and no limit is set on them. If your sign-off counts crosstalk, expect the
result drain and the pass-through bus to fail setup.

Other limitations:

* Sign-off's DRC runs on 244 of the die's 1,216 windows, drawn at random. The other
  windows of the current layout have not been checked.
* Hold buffers: 3,839 in the top (``make cell-classes``), 1,296 of them on
  ``pt_in_data``, whose registers take about five a bit even when clocked 25 ps ahead
  of the mean.
* The SRAM is the kit's abstract with a typical view only. Its timing carries a 10%
  derate, and figures that rest on it are estimates.
* All 512 copies answer with the same IDCODE, 0x14D58001, whose manufacturer field is
  0x000 until the chip sets it in metal (section *Test modes*); the chip's test tells
  copies apart by their place in its JTAG chain.
* ``res_data`` and ``pt_out_*`` are not reset. In scan shift the pass-through bus
  carries scan data instead of the neighbor's.
* APB write data bits 31 to 25 are not stored by any register.
* The cells exceed the estimates of about 26,000 a tile and 14,000 in the top:
  45,246 and 17,664 as sign-off counts the synthesized netlists of the current build.
  The reason is given by unit in *Synthesis of both levels*.
