Cluster, first placement: scan enable budget and untimed endpoints
==================================================================

The first cluster placement on the tile's abstract ended with a setup miss and an
untimed-endpoint failure:

.. code-block:: text

   The worst path runs from scan_en to u_tile0/scan_en, with slack -150.722.
   Warning: There are 3 unconstrained endpoints.
     u_port_sync.stage1$_DFF_P_/D
     u_rst.u_apb_sync.stage1$_DFF_P_/D
     u_rst.u_core_sync.stage1$_DFF_P_/D

The layout constraints timed ``scan_en`` at the core period with the shift budget of
40% outside, and the tile's own budget takes another 50% inside, which leaves 110 ps
for 250 um from the south edge to the north tiles. ``scan_en`` only has to settle
within the 10 ns shift cycle, so the layout constraints now time the scan ports from
the pins (0 ps outside), and the sign-off constraints give the scan ports their 4 ns
in shift mode only and false paths in the at-speed modes. The paths through the
lockup latches into the tiles' scan inputs are false at speed, because the tiles read
them only while shifting.

The untimed endpoints are the first stages of the reset synchronizers, which only the
asynchronous resets reach. Their ``set_max_delay`` bounds them, but ``check_setup``
does not count that as a constraint, so the placement script now lets such endpoints
pass when every start point of their fan-in is ``rst_n``, ``presetn`` or ``trst_n``.
It fails on any other.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at SS, ideal clocks
     - -150.7 ps
     - +43.3 ps
   * - untimed endpoints
     - 3 (and 16 scan outputs after the first fix)
     - 0 apart from the reset synchronizers
   * - SLVT share
     - not reached
     - 6.0%

Hold, routing and DRC were not run.
