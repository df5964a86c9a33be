Cluster, top cells held to the plan
===================================

After the first clean build, the cluster's top cells were checked against the plan's
bands and strips. Timing passed (+70 ps), but the placement did not follow the plan:

.. code-block:: text

   u_passthru.stage_a    257  x10-90%  156.5- 311.1   (east half, not the west strip)
   u_tap                 255  x10-90%  155.7- 159.1  y10-90%  20.2- 172.5   (vertical channel)
   u_mbist               173  y10-90%  176.8- 178.7                          (horizontal channel)

Stage A followed stage B east, so the bus crossed the die before stage A rather than
between the stages, and the test controllers sat in the channels.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - regions for both bands and both strips
     - legalization failed, 46,510 sites short: the legalizer keeps every cell
       outside a region's group out of it, so the link registers had nowhere to go
   * - strip regions, partial blockages in both channels
     - 2,264 taps under the blockages failed the placement check
   * - strip regions, soft blockages in both channels
     - WNS -810.6 ps: the pass-through repeaters were pushed out of the channel
   * - strip regions, soft blockage in the vertical channel, wires cut at 100 um
     - WNS -204.9 ps in ``u_drain``, whose halves serve both tile rows and could no
       longer meet in the channel
   * - strip regions and a region for the TAP and MBIST controller
     - WNS -229.7 ps on the bus: the legalizer moved a repeater 327 um, because the
       strip region kept it away from the stage B column
   * - pass-through flops fixed beside their pins, a south-band region for
       ``u_regs``, ``u_tap``, ``u_mbist`` and ``u_rst``, wires cut at 100 um
     - WNS -188.7 ps, on ``scan_out[1]`` at the core period with the shift share of
       40% outside
   * - the same, scan ports at speed with a tenth of the period outside
     - WNS +41.5 ps, TNS 0 (tile +56.3 ps with the same wire cut)
   * - the same, wires cut at 150 um
     - WNS -4.2 ps (tile +24.5 ps)
   * - the same, no wire cut
     - WNS +59.3 ps, TNS 0 (tile +25.2 ps)

The last is the flow now: with the stages fixed at their edges, repair buffers the
bus well without a wire limit, and the cut at 100 um, which helped the tile, cost the
cluster 18 ps. The last four tries ran on rows that crossed the tiles (see below), so
their figures compare with each other but not with the final one. At speed the chains do not move, so the scan ports' budget there only
keeps them timed, and the shift mode keeps its 4 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cluster WNS at SS, ideal clocks
     - +70.3 ps
     - +27.2 ps
   * - tile WNS at SS, ideal clocks
     - +25.2 ps
     - +25.2 ps
   * - stage A column
     - x 156 to 311 um
     - x 0.54 um, beside its pins
   * - stage B column
     - spread
     - x 315.2 um, beside its pins
   * - test controllers and registers
     - in the channels
     - in the south band (all 1,571 cells)
   * - SLVT share, tile and cluster
     - 3.8% and 4.5%
     - 3.8% and 3.7%

The early sign-off run on that layout then failed its tap rule:

.. code-block:: text

   fail tapped_rows: 30.205 % (at most 2), of the rows lie over 30 um from a tap, as a row at (38, 117.99)
   fail taps: 890 cells lie over 30 um from a tap: _4411_ at (159.273, 205.74), ...

The pass-through flops had been fixed before the rows were cut, and ``tapcell`` left
every row that held one whole, across the tiles, with no taps under the tiles. The
generator now writes the fixed cells into a file of their own, which the floorplan
step reads after ``tapcell``, and the check fails on any row under a macro (seen on a
DEF with one such row added). With the rows cut again the cluster placed with
+27.2 ps, and its cells fell from 32,842 to 23,011: the repeaters that repair had put
in the rows across the tiles were gone.

The floorplan check now holds both stages to their edges and the south units to the
south band. A DEF with one stage A flop and one TAP cell moved failed both checks.
Hold, routing and congestion in the channels were not run.
