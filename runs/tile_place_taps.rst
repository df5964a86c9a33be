Tile, first placement: taps under the pin channel blockages
===========================================================

The first placement of the tile stopped at the placement check:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (624).
   [WARNING DPL-9532] 624 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_1_2_Left_0.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The floorplan had put hard placement blockages over the two 6.48 um pin channels
between facing SRAMs, to keep them for wires, but the rows under the blockages
still got end caps and well taps. The blockages were dropped, and the rows now keep
3.3 um from the side of every macro (``tapcell -halo_width_x 3.3``), so the pin
channels have no rows at all and nothing can be placed there.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - placement check
     - 624 cells off their rows
     - clean
   * - setup WNS at SS, ideal clocks
     - not reached
     - +29.4 ps
   * - utilization (cells, taps, macros)
     - not reached
     - 55.5%
   * - SLVT share
     - not reached
     - 7.1%

This run used the RTL of the working tree before the lane was trimmed (53,279 cells
at synthesis). Hold, routing and DRC were not run.
