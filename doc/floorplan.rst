Floorplan, power grid and scan
==============================

The floorplan follows the data flow of the plan. ``flow/floorplan.py`` reads the
synthesized netlist of a level, finds the macros and ports by name, sizes the
outline and writes the commands that the router runs: the outline, then macros,
pins and regions, then the cells that it fixes (``build/flow/LEVEL/outline.tcl``,
``placement.tcl`` and ``cells.tcl``). You rebuild a level from
its floorplan with ``make build/flow/LEVEL/2_floorplan.odb``. Each later stage
(``3_power``, ``4_scan``, ``5_place``) saves its own database and reruns only when
its inputs change. ``scripts/check_floorplan.py`` holds the placed result to the
rules below, and CI runs it on both levels.

Tile
----

Outline
~~~~~~~

The core is sized from the synthesized cells, the area that the scan flops add, and
the five SRAMs, at 54% utilization:

  core area = (cell area + 0.0729 um2 per flop + 5 x 702 um2) / 0.54

0.0729 um2 is the difference between ``SDFHx1`` and ``DFFHQNx1``. The core is square
to within a row, and the die adds 1.08 um on every side for the pins. The run record
of the first placement in ``runs/`` gives the current figures (about 141 um on a
side for 45,000 cells). Repair adds 1 to 2 points of utilization by the end of
placement, and the floorplan check holds the placed tile to 50 to 62%. At RTL freeze the outline was locked at 21,500 um2 at most, the die that
54% gives for the routed tile's 11,254 um2 of cells and macros; the tile's die is
20,562.7 um2, and the targets check reports the utilization at the floorplan (50.9%,
54.3% with the scan flops' extra area) and after routing (56.6%).

SRAM row
~~~~~~~~

The five ``fakeram_256x64`` macros (16.72 x 42 um, every pin on the left edge, on M4)
stand in one row along the south edge of the core, west to east:

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - pins face
   * - lane 0 weight bank
     - MY
     - east, into pin channel A
   * - lane 1 weight bank
     - R0
     - west, into pin channel A
   * - activation bank
     - R0
     - west, into the middle gap
   * - lane 2 weight bank
     - MY
     - east, into pin channel B
   * - lane 3 weight bank
     - R0
     - west, into pin channel B

The outer banks sit flush with the core's west and east edges. The activation bank
keeps a pin channel's width (6.48 um) more on its west side, where its pins face, so
the gaps beside it are 25.6 um on the west and 19.1 um on the east. Each lane's logic
then fills the column above its own weight bank, and the activation bank's read
data fans out across all lanes from the middle.

The two pin channels are planned 6.48 um wide and come out 6.50 um (A) and 6.45 um (B)
once the macros are placed. Each carries the 278 pin wires of its two
banks up to the logic, on M3 and M5 (about 180 and 135 tracks), and the banks'
own obstructions stop at M4, so wires may also run over the macros on M5 and M6.
Rows keep 3.3 um from the sides of a macro, so the pin channels get no rows at all:
rows that short would get no well taps.

Pins
~~~~

All 467 signal pins lie on the north edge, on M5, spread evenly (about 0.3 um
apart). The load data words stand above the lane columns that they mostly feed
(``wr_data[63:0]`` above lane 0, and so on), and the middle of the edge, above the
activation bank, holds the load controls, job settings, broadcast word, clock,
reset, results, MBIST bus and scan ports. ``clk`` sits near the middle of the edge,
where the cluster's tree reaches it.

Power grid
~~~~~~~~~~

``flow/power_mxu_tile.tcl`` builds M1 and M2 rails, M5 straps (0.12 um every
5.4 um) and M6 straps (0.288 um every 5.4 um), and makes the M6 straps the tile's
supply pins, which the cluster's M7 straps land on. The SRAMs' M4 supply bars join
the M5 straps that cross them.

Cluster
-------

Outline
~~~~~~~

The four tiles form a 2 x 2 array. The outline adds a strip of 10.8 um at the west
and east edges for the pass-through stages, a north band of 51.3 um for the four top
SRAMs and the load, activation buffer, sequencer and drain logic, and a south band of
30.24 um for the registers, TAP, MBIST controller, reset logic and the south tiles'
link registers. The vertical channel between the tiles is 8.64 um and the horizontal
one 9.72 um, both under the 10 um limit; the horizontal channel carries the
pass-through bus and the repeaters of the links between the bands.

  width = 2 x 10.8 + 2 x tile width + 8.64

  height = 30.24 + 2 x tile height + 9.72 + 51.3

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
   * - ``u_tile0``
     - north-west
     - R0
   * - ``u_tile1``
     - north-east
     - R0
   * - ``u_tile2``
     - south-west
     - MX
   * - ``u_tile3``
     - south-east
     - MX

Every tile's I/O edge faces its own band, and the tiles' SRAM rows face the
horizontal channel. The top SRAMs sit at the two ends of the north band in facing
pairs: the activation buffers at the west end, below the load pins, and the result
buffers at the east end, below the result pins. The SRAMs block M1 to M4 over most of
the band's height; placed in its middle, they left the wires that run along the band
between the west and the east tiles only M6 there, and global routing overflowed by
24,000 tracks around them (``runs/cluster_route_links.rst``).

Top cells
~~~~~~~~~

The pass-through stages are fixed before placement: each stage A flop stands at the
west edge in the row of its ``pt_in_*`` pin, and each stage B flop at the east edge in
the row of its ``pt_out_*`` pin. The bus then crosses the die once, from stage A to
stage B through the horizontal channel, in one cycle with repeaters.

The generator puts every other top cell into one of three regions for placement:

* ``south_units``: ``u_regs``, ``u_tap``, ``u_mbist`` and ``u_rst``, in the middle
  60 um of the south band, beside the APB and JTAG pins;
* ``south_links``: the flops that drive the south tiles' inputs or take their outputs,
  with the inverters between them and the tile, in the rest of the south band;
* ``north_band``: ``u_load``, ``u_act_buf``, ``u_seq`` and ``u_drain`` and the north
  tiles' link flops, in the north band.

A cell of no unit (mostly inverters between units) joins the band of the cells that
drive it. A flop that serves tiles of both rows joins no region. The regions are
taken away after the last global placement: the legalizer keeps every cell that
joins no region out of them, so the buffers that repair adds later could otherwise
stand only in the strips and channels.

The vertical channel has no rows, no cells and no signal wires below M7, so that the
links between the bands cross it on M7 as they cross the tiles, and not on the thin
M3 and M5 that the router otherwise takes there.

Links between the bands
~~~~~~~~~~~~~~~~~~~~~~~

After the scan chains are stitched, ``flow/long_links.tcl`` takes each net whose pins
span more than 150 um north to south. Its far loads (more than 100 um from the
driver) move behind a strong buffer that stands in the driver's band, straight across
from the far load, so that the way along the band is an ordinary net and the span
behind the buffer runs north to south alone. A net with more than one far load, such
as the scan enable, first gets a buffer among its far loads, for design repair to
build their tree from. Each span is kept from repair, whose rule on wire length would
put repeaters back into the channels, and is routed on M7. The ECO stage then gives
each span that crosses the horizontal channel a repeater half way, over that channel,
where its far-end slew reaches 290 ps, and repeats this in up to three more rounds on
the extracted layout. A span that ends at the channel and still reaches 290 ps gets a
``BUFx24`` SLVT driver instead. The spans are timed on a model of sign-off's
extraction, because on these long M7 wires the router's own extraction reads only
about 0.6 of sign-off's far-end slew. The 30 ps left below the 320 ps limit cover the
model's error of up to 5% and the neighbours that rerouting moves.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins, west to east or south to north
     - layer
   * - north
     - ``ld_*``, then ``clk`` and ``rst_n`` at the centre, then ``res_*``
     - M5
   * - west
     - ``pt_in_*``, 120 um centred on the horizontal channel
     - M4
   * - east
     - ``pt_out_*``, 120 um centred on the horizontal channel
     - M4
   * - south
     - APB, then JTAG at the centre, then scan
     - M5

Power grid
~~~~~~~~~~

VDD and VSS bumps each lie on a 50 um grid on M9, and the two grids are 25 um apart
in x and in y (VSS columns from x = 11.7 um, VDD columns from 36.7 um; VSS rows from
y = 12.5 um, VDD rows from 37.5 um). Each bump is a 16 um pad. The grid is designed
from a drop budget. Sign-off allows the cluster 1.8% of the 0.63 V supply at SS
(11.3 mV) at the workload's power, 128 mW with the four tiles at 26.6 mW each. The
grid is laid out for 1% (6.3 mV), which leaves 44% of the limit as margin for
placement changes and for the requirement's case, 1.25 times the full-rate FP4
power with each SRAM at 1.5 mW. That 1% is shared as follows:

.. list-table::
   :header-rows: 1

   * - part of the path
     - budget
     - what sets it
   * - bump pad into the M9 straps under it, and along them
     - 0.3%
     - four 1.8 um straps, 4 um apart, under each pad; the pad feeds all four
   * - M8, from an M9 bundle to half way to the next one of its net
     - 0.3%
     - 1.8 um straps every 3 um, VDD and VSS in turn (60% of the layer)
   * - M7 down to the tiles' M6 supply pins and the top's M6 straps
     - 0.3%
     - 0.544 um straps every 3.6 um in turn, 15% of M7
   * - vias V6 to V8
     - 0.1%
     - full arrays at every crossing of two straps of one net

M8 and M9 carry no signals in the cluster, so they are as dense as their spacing
rules allow: the 1.8 um straps need 1.2 um to their neighbours, and the grid
generator drops straps of one net closer than 4 um, which sets the M9 bundle. M7
carries the links between the bands over the tiles, so its straps take 15% of the
layer; 10% gave a VSS drop 40% higher at the tiles, and 20% took routing from the
links for a further 0.1%. The M8 and M9 straps stop short of the die's edge where a
full strap does not fit, so the easternmost VSS pads have three straps.

Sign-off takes the drop at the bumps' feed points: three points along each strap
under each pad, 6 um apart (12 points a bump), listed in
``signoff/mxu_cluster.toml`` (42 VDD and 56 VSS bumps for the present outline). The
own drop check at the requirement's case reads the same points. When the die
changes, ``python3 scripts/bumps.py build/flow/mxu_cluster/5_place.def --write
signoff/mxu_cluster.toml`` rewrites the list from the placed grid, and the
floorplan check fails until it has: every point must lie on an M9 strap of its net
within a 16 um pad, every strap must be fed, and the pads must keep the pitch and
offset above.

Trials of the grid on the routed layout of the first pass, with sign-off's drop
analysis, its instance power and its sheet resistances (M7 to M9 0.401 ohm a
square, V6 and V7 8.2 ohm and V8 6.3 ohm a cut), gave these drops per rail:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - 1.6 um M9 straps every 50 um per net, one point a bump, M8 1.6 um every 25 um, M7 every 10.8 um
     - 4.73%
     - 2.96%
   * - M9 bundles under 16 um pads, M8 1.8 um every 10.8 um, M7 every 10.8 um
     - 0.94%
     - 1.65%
   * - as above, M8 every 6 um
     - 0.76%
     - 1.37%
   * - as above, M7 every 7.2 um (the grid built)
     - 0.83%
     - 0.95%

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um,
because the default via arrays break the kit's via spacing and wire rules there.

Scan
----

Synthesis maps every flop to ``DFFHQNx*``. After the floorplan,
``flow/scan_swap.tcl`` replaces each by the ``SDFHx*`` of the same drive and
threshold and ties its ``SE`` to ``scan_en``. Both cells give the inverse of the
stored value on ``QN``, so the functional logic is unchanged. While shifting, an
``SDFH`` stores the inverse of ``SI``, so each chain inverts its data once per flop,
and the test patterns account for that. Only the TAP's flops stay off the chains,
because they run on ``tck`` and must hold ``scan_mode`` while the chains shift.

After the first global placement, ``flow/scan_stitch.tcl`` stitches the chains in
placement order, walking bands 5.4 um high in alternating directions.

* Tile: the scan flops are cut into four columns of equal count. Chain ``c`` walks
  down the west half of column ``c`` and up its east half, so both of its ends lie
  near the I/O edge.
* Cluster: the top's scan flops are cut into 16 segments of equal count from one
  walk that starts in the south band, and the southern segments go to the south
  tiles' chains (8 to 15). Chain ``c`` runs ``scan_in[c]``, its top segment, a
  ``DLLx1`` lockup latch, segment ``c mod 4`` of tile ``c/4`` and ``scan_out[c]``.
  APB flops come first in their segment, with a lockup latch where the chain passes
  from ``pclk`` to ``clk``.

A lockup latch is open while the clock of the flop before it is low, so it holds the
shifted bit for half a cycle across the skew between the two trees. The chains come
out within two flops of each other (2,707 to 2,709), well within the 2% of the
requirement.

Spare cells
-----------

Both levels carry spare gates, so that a late logic fix can be made in metal alone
and the base layers kept. ``flow/spares.tcl`` inserts them after placement's repair
and before legalization, so that the legalizer puts them on free sites among the
logic, and they stay in place through the clock tree, routing and fill. A group holds
eleven gates and one ``TIELOx1``:

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - use in a fix
   * - ``INVx2``
     - 2
     - an inversion, or a select's complement for the multiplexer
   * - ``BUFx2``
     - 1
     - a buffer or a short delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - AND and OR functions, with or without an inversion
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a gated set or clear in front of a register, a term added to a condition
   * - ``AO22x1``
     - 1
     - a 2:1 multiplexer, with one of the inverters on its select
   * - ``XOR2x1``
     - 1
     - a compare bit, a parity bit or a polarity change

Every input is on the group's tie net (``spare_NNN_tie0``) and every output is open,
so a spare draws only leakage and no input floats. The gates and their tie nets carry
dont_touch, so that repair neither sizes, buffers nor removes them. The groups hold no
flip-flop. A spare flop would need a clock from a leaf of the tree and a place on a
scan chain, and a clock connection made in metal changes the tree's balance, which a
fix on frozen base layers cannot restore. A fix that needs new state is therefore a
change of the base layers.

The spares are about 1% of each level's cells. A typical late fix takes one to ten
gates, so 1% leaves room for several tens of fixes over a level, with every group of
the control logic able to serve a few. Two thirds of the groups stand on an even grid
over the standard cells: the core is cut into squares and each square that holds
cells gets one group, at the cell nearest its centre, so the tiles and SRAMs get none.
The other groups stand among the control logic, one at the centre of each slice of
its cells:

.. list-table::
   :header-rows: 1

   * - level
     - groups on the grid
     - groups among the control logic
   * - tile
     - 24
     - 6 in the tile's control (``u_ctrl``), 4 in the activation scale store
       (``u_act_scale``), 1 in each lane's weight scale store
   * - top
     - 16
     - 2 each in the APB registers, the sequencer, the drain, the TAP and the MBIST
       controller

Placement prints each group's place and writes every spare with its place to
``reports/5_place_spares.txt``, and ``scripts/spare_cost.py`` counts what the spares
cost on a level's final DEF (*Release 1.2* in the README gives the figures).

Identification cells
~~~~~~~~~~~~~~~~~~~~

The version field (bits 31 to 28) and the manufacturer field (bits 11 to 1) of the
IDCODE come from cells of their own. Each bit is an ``mxu_id_cell`` in the TAP, which
synthesis keeps as a black box, and ``flow/id_cells.py`` builds each as a pair of a
``TIEHIx1`` (``u_tap.g_idcode[i].g_cell.u_cell_high``) and a ``TIELOx1``
(``..._low``), with the bit's net on the cell that its value names. Placement keeps
the 30 cells and their nets from repair and puts them in one block beside the TAP. A
change of metal alone moves a bit's net to the other cell of its pair, which sets
that bit either way. *Integration notes*, section *Test modes*, tells you how the chip
sets its codes.
