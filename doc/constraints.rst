Timing constraints
==================

The constraints in ``constraints/`` time both levels at the slow corner (SS, 0.63 V,
100 C) for setup and at the fast corner (FF) for hold. Times are in picoseconds and
loads in femtofarads, the units of the ASAP7 libraries. Each level has one file per
mode, which creates the clocks and holds the test pins, and a shared file
(``mxu_tile.sdc``, ``mxu_cluster.sdc``) with uncertainty, drivers, derates and the
port budgets, arranged by clock and interface.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - file suffix
     - ``clk``
     - ``scan_en``
     - ``scan_mode``
     - ``pclk`` and ``clk``
   * - functional
     - ``_func``
     - 1,111 ps
     - 0
     - 0
     - asynchronous
   * - scan shift
     - ``_shift``
     - 10,000 ps
     - 1
     - 1
     - one clock, in phase
   * - scan capture
     - ``_capture``
     - 1,111 ps
     - 0
     - 1
     - asynchronous
   * - memory BIST
     - ``_mbist``
     - 1,111 ps
     - 0
     - 0
     - asynchronous
   * - layout
     - ``_flow``
     - 1,111 ps
     - free
     - free
     - asynchronous

``pclk`` runs at 10 ns and ``tck`` at 40 ns in every mode. At the tile, ``scan_en``
and ``scan_mode`` are ports. At the cluster, ``scan_mode`` is the TESTSETUP bit of
the TAP, so the case analysis sits on the inverted output (``QN``) of that flop
with the inverted value. The APB bridge takes ``scan_mode`` into ``pclk`` and
``clk`` through two-flop synchronizers, whose four flops are on the chains. The
functional and MBIST modes set their ``QN`` outputs high, since the flops hold 0
there. The capture mode sets them low: every capture pattern loads the four flops
with 1 (*Production test hand-off*, section *Test-mode entry and scan*), and in
capture their data inputs are ``scan_mode`` and the first stage, both 1, so they
keep it. The shift mode leaves them free, because they shift.

The layout mode is the one that placement and repair read. It leaves the test pins
free, so that shift and capture paths are repaired at the core period together with
the functional ones. The sign-off modes then hold the pins by case analysis. At the
cluster it also sets a clock-path slew limit of 60 ps on ``clk``, which the tree
builder aims at, because sign-off holds clock-pin slew to 60 ps at the typical
corner, which the flow does not time. The abstract views of both levels are written
from ``mxu_tile_views.sdc`` and ``mxu_cluster_views.sdc``, which leave out the port
drivers, because the level above times its own drivers into the pins.

Common settings
---------------

Every clock has 30 ps of setup and 8 ps of hold uncertainty. Every input is driven
by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF. Cells and nets are derated by
5% early and late. The SRAM (``fakeram_256x64``) has a typical view only, so its
cells are derated by 10%, and figures that rest on it are estimates.

Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` from the sign-off command's ``sdc.tcl``), so they stay right
once the clock tree is built. Every ``-min`` delay is 0.

Cluster port budgets
--------------------

These are the outside delays of the requirement.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input
     - output
   * - load stream
     - ``ld_*``
     - ``clk``
     - 600 ps
     - 600 ps
   * - result stream
     - ``res_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - pass-through bus
     - ``pt_*``
     - ``clk``
     - 390 ps
     - 390 ps
   * - APB
     - ``apb_*``
     - ``pclk``
     - 4 ns
     - 4 ns
   * - JTAG
     - ``jtag_*``
     - ``tck``
     - 18 ns
     - 18 ns
   * - scan, shift mode
     - ``scan_*``
     - ``clk``
     - 4 ns
     - 4 ns

The chains move only while shifting, so in the at-speed modes the scan ports keep a
tenth of the period outside (111 ps), which ``signoff/mxu_cluster.toml`` states. Each
mode file sets that share. In the layout mode ``scan_en`` is timed from the pin
(0 ps outside), so that its tree reaches the tiles within one core period, because the
tiles' own budget takes the other half. It only has to settle within a 10 ns shift cycle.

While shifting, the load, result and pass-through ports keep the budgets of the
functional modes, which ``signoff/mxu_cluster.toml`` states for the shift mode.

Tile port budgets
-----------------

The tile's ports are internal to the cluster, and every one of them faces a flop on
both sides: tile inputs land on flops next to the I/O edge, tile outputs leave from
flops, and the cluster drives and samples the tile pins from band registers. A path
across the boundary is therefore flop, wire, pin, wire, flop, and the period is split
between the two sides.

A flop's clock-to-output and setup take about 120 ps at SS with its derate, and the
uncertainty takes 30 ps, which leaves about 960 ps of wire and buffers for the whole
path. The longest wire on the cluster side is the hop from a band register to the
tile's I/O edge, at most the band depth of about 50 um, plus the repeaters of the
south tiles' links in the horizontal channel. On the tile side most inputs land on a
flop within 20 um of their pin along the I/O edge. The longest is the broadcast
activation word (``act_data``), whose register stands beside the activation bank, up
to about 135 um from its pin. Neither side needs more than a third of the period, so
the period is split evenly:

* every tile input has an input delay of 0.5 x 1,111 = 555 ps;
* every tile output has an output delay of 555 ps.

Each side then keeps about 400 ps of margin for the clock skew between the tile's
tree and the cluster's, which the cluster balances by driving the tile clock pins
early by the tile's own insertion delay. In shift mode the same 50% applies to the
10 ns period. ``signoff/mxu_tile.toml`` holds the tile to these budgets as shares of
the period.

Exceptions
----------

Each exception has its reason in a comment directly above it in the constraint
files. The table lists them all.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis`` on ``scan_en`` and ``scan_mode``, and on the APB
       bridge's ``scan_mode`` synchronizers
     - sign-off modes, the synchronizers in all but shift
     - selects the mode
   * - ``set_max_delay 1111 -ignore_clock_latency`` and ``set_false_path -hold``
       between ``pclk`` and ``clk``
     - all but shift
     - the APB bridge crosses by a four-phase level handshake through two-flop
       synchronizers
   * - ``set_false_path -hold`` from ``pclk`` to the data inputs of the first stage
       of the bridge's request synchronizer and of its command register
       (``command_write``, ``command_addr``, ``command_wdata``)
     - shift
     - ``clk`` and ``pclk`` are timed as one clock while shifting, and those flops
       then take their chain inputs, so their data inputs cross only under the
       handshake in functional operation; the chains keep their hold check
   * - the same between ``tck`` and ``clk``
     - all
     - MBIST start, done, running and the fail flags cross by a level handshake
       and synchronizers
   * - the same from ``rst_n``, ``presetn`` and ``trst_n``
     - all
     - asynchronous resets, bounded to one core period

No crossing uses clock groups or a full false path, so every crossing keeps its bound
of one core period, the bound of the specification.
