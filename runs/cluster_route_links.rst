Cluster, links between the bands and the first routed cluster
=============================================================

The cluster's first global route failed in the vertical channel between the south
tiles (``runs/cluster_route_channel.rst``): the placer had put the south tiles' link
registers and the repeaters of the links between the bands into the channels, the
only rows between the bands. The runs below took the cluster from there to a routed
layout. Each row is one run of the stages named, on the routed tile of
``runs/tile_route.rst``; figures are setup at SS and hold at FF on the flow's
constraints, with placement under ideal clocks.

.. list-table::
   :header-rows: 1

   * - change
     - stage reached
     - setup
     - hold
     - what it showed
   * - south link flops, and the units of each band, held in their band by regions;
       no rows or cells in the vertical channel; each net over 150 um north to south
       buffered once at its driver, the span kept from repair; the cluster's wire
       estimate on M4 and M7
     - placement
     - -849.5 ps
     - 
     - the scan enable, a net with thousands of far loads, behind one buffer
   * - a net with more than 8 far loads first gets a buffer among them
     - placement
     - -774.6 ps
     - 
     - the inverters between link flops and the tiles' pins joined no region, and
       drifted to the channels
   * - those inverters join their flops' region; cells of no unit join the band of
       their drivers
     - placement
     - -538.0 ps
     - 
     - cells driven by the south units were fenced beside them, not among them
   * - cells driven by the south units join the units' region
     - placement
     - -130.9 ps
     - 
     - repair's new buffers join no region, and the legalizer kept them out of all
       regions: they stood in the strips, up to 190 um from their nets
   * - regions removed after the last global placement, before repair
     - global route
     - +71.0 ps at placement, +89.4 ps after the tree
     - +15.0 ps
     - global route: 23,972 tracks of overflow, 15,550 of them on M6, all in the
       north band around the four top SRAMs, which stood in its middle and block M1
       to M4 over 42 of its 51.3 um
   * - top SRAMs at the two ends of the north band
     - placement
     - +130.3 ps
     - 
     - 114 slew misses on spans: the placer pulled each span's buffer back towards
       its driver, so spans ran diagonally
   * - each span's buffer moved straight across from its far load; more than one
       far load takes a buffer among them first
     - detailed route
     - +174.6 ps at placement, +108.9 ps routed
     - +11.5 ps
     - global route overflow 5 tracks; detailed route left 16 spacing faults between
       pins and the M5 straps at the die's north and south edges; 50 slew misses,
       all on spans
   * - pins keep off the M5 straps; spans routed on M7 by a setting of the router
     - detailed route
     - +84.0 ps
     - +11.4 ps
     - no routing fault; 192 slew misses: the router kept the spans in the vertical
       channel on M3, M4 and M5, which are free there
   * - no signal wires on M2 to M6 in the vertical channel
     - detailed route
     - +91.8 ps
     - +11.0 ps
     - no routing fault; 104 slew misses: the spans now run on M7 (346 of 350 um),
       but side by side they carry 83 fF, 0.24 fF/um, and their far ends reach
       526 ps
   * - spans twice as wide and twice as far apart on M7 (a non-default rule)
     - detailed route
     - 
     - 
     - 26,507 routing faults; taken back
   * - ECO stage: a repeater over the horizontal channel on each span whose far end
       is within 40 ps of the slew limit (190 spans)
     - ECO
     - +104.7 ps
     - +19.9 ps
     - 4 spans that had been under 280 ps came out at up to 357 ps; 22 routing
       faults where the vertical channel's obstruction crossed the horizontal
       channel, which the wires along that channel must pass

The last row's two faults led to the present stage scripts: the vertical channel's
obstruction stops at the horizontal channel, and the ECO repeats every span within
80 ps of the limit. The result of those scripts is in the section below.

Result at the present scripts
-----------------------------

The stage scripts of commit ``76910b0`` (floorplan, placement and routing as in
``d2ee6f5``, which later commits leave as they are), from a clean cluster build on
the routed tile:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - note
   * - placement, ideal clocks
     - +156.3 ps
     -
     - 710 links over 150 um buffered, 13 of them with many far loads
   * - clock tree, repaired
     - +48.2 ps
     - +15.0 ps
     - 2,805 hold buffers
   * - global route
     - +0.0 ps (a lockup latch that borrows), +72.2 ps at the next end
     - +11.4 ps
     - overflow 28 tracks, 0.0% of the die over 100%
   * - detailed route
     - as above
     - +11.4 ps
     - no violation; 86 slew misses, all at the far ends of spans
   * - ECO, two rounds
     - +65.6 ps
     - +19.2 ps
     - 268 span repeaters, no routing violation, no slew, capacitance or fanout miss
       by the router's timer; this layout went through the whole sign-off run
       (``runs/cluster_signoff.rst``)
   * - ECO at commit ``1056f41``, four rounds from 150 and 170 ps
     - +65.5 ps
     - +19.2 ps
     - 716 span repeaters, no routing violation; 2 slew misses left in sign-off

The worst setup end that the flow reports, at 0.0 ps, is the D pin of a scan lockup
latch, which borrows time from its open phase; the first flop end is 65.6 ps. The
design area is 89,909 um2 (75% of the die, the tiles counted whole) and the top holds
33,378 cells, 3.5% of them SLVT.

The cluster's own checks ran on the final netlists of both levels (the cluster's ECO
stage and the tile's finish stage): the scan shift through all 16 chains (2,699 to
2,701 flops) and the four-state reset passed. The drop at 1.25 times full-rate FP4
power, with each SRAM at 1.5 mW, read 2.87% on the cluster's VDD with each bump a
single point on its M9 strap, over the 2.25% share; modelled as a 16 um pad, which
feeds 16 um of the strap, it reads 2.05% (VSS 1.26%), and 2.54% with the tile's 0.49%
against 3%. The highest drop lies at the die's north edge above the result SRAMs,
40 um from the nearest VDD bump row.
