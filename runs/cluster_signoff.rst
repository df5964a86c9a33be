Cluster, first whole sign-off run
=================================

The routed cluster of ``runs/cluster_route_links.rst`` (stage scripts of commit
``76910b0``, the ECO stage with one round at 80 ps and later rounds at 20 ps under the
slew limit) went through a whole run of the sign-off command, four jobs in parallel,
on the routed tile's views and GDS. The tile's own whole run, repeated on the same
build, gave SIGNOFF PASS with the figures of ``runs/tile_route.rst``.

.. code-block:: text

   SIGNOFF FAIL mxu_cluster (not signed off): 21 passed; failed: equiv, rtl, structure, crossings, ir,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - electrical
     - 73 pins over the 320 ps slew limit at SS, worst 448.5 ps
     - all at the far ends of links between the bands (spans driven by their
       strong buffers); the router's timer reads these slews about 1.7 times
       lower than sign-off on the same parasitics (265 against 449 ps), so the ECO
       stage left them unrepeated
   * - slack
     - hold in shift mode -385 ps (SS), -278 ps (FF), 38 of 12,984 ends
     - the APB bridge's data crossings from pclk to clk: in shift mode the two
       clocks are timed as one, and the data inputs of the bridge's flops, which
       the chains do not use, kept a hold check across them (pclk reaches the
       south units 0.5 ns before clk)
   * - ir
     - VDD 4.73%, VSS 2.95% against 1.8%, at the workload's power
     - the top's grid between the bumps and the tiles' M6 pins; the worst point is
       at the south-west tile's pins, 17 um from its nearest VDD bump. Sign-off
       takes each bump as one point on its 1.6 um M9 strap, at 0.4 ohm a square
   * - clocks
     - clock-pin slew at TT over 60 ps at 70 of 5,547 pins, worst 82.8 ps
     - leaves of the tree in the north band's east end, around the result SRAMs
       (``u_drain.res_data[125]``)
   * - structure
     - 7 unread inputs
     - APB write data bits 31 to 25, which no register stores, were not listed
   * - crossings
     - the bridge's qualified entry in capture mode, and the shift-mode entry
     - the entries named capture mode, where test mode holds the handshake
       outputs inactive; the shift-mode entry matched nothing, since shift is
       not searched
   * - equiv, rtl
     - 16 tile scan inputs differ; 37 registers undecided in the proof against
       the RTL
     - the tiles' scan inputs, tied low in the RTL, are rewired by the chains and
       were not listed as inserted
   * - every other check
     - passed
     - design, bench, coverage, gatesim (twelve runs from four starts on the
       synthesized and the final netlist, the tap run reading IDCODE and the
       mbist run over all 24 SRAMs among them), mutants, size, grid, placement,
       macros, routing, drc (244 of 1,216 windows), lvs, power, parasitics, corners,
       sdc, constrained, exceptions, levels, goals

Setup met in every mode at every corner (the worst end is a scan lockup latch that
borrows), and hold met in every mode but shift. The run took 107 minutes, most of it
in drc and mutants.

Fixes made after this run
-------------------------

* The ECO stage repeats every span from 150 ps on (the router's timer) in its first
  round, and from 170 ps in the later ones, for the timer's difference. It put 716
  repeaters in four rounds, with no routing violation.
* The shift-mode constraints take the bridge's data inputs (``command_*`` from pclk,
  ``apb_prdata*`` from clk) off the hold check across the two clocks. The chains,
  through their lockup latches, keep theirs.
* The sign-off configuration lists the seven APB write data bits as unread, holds
  the tiles' scan inputs low in the equivalence checks, as ``scan_en`` is, and gives
  capture mode its own crossing entry.
* The ECO stage no longer reads an earlier sign-off run's parasitics, which had
  made the layout depend on whether the build had been signed off.

Checks rerun on the fixed build, each with ``--only`` and its own output folder:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - structure, crossings
     - pass (7 of 7, 13 of 13)
     - ``--only structure,crossings,equiv,rtl``, on the first layout
   * - equiv, rtl
     - pass (6 of 6 each)
     - ``--only equiv,rtl``, on the first layout, tiles' scan inputs held low
   * - slack
     - pass, 84 of 84 (hold +19.1 ps)
     - ``--only electrical,slack,clocks,ir``, on the layout of commit ``1056f41``
   * - electrical
     - 2 pins over at SS: ``span_repeater_71017468/A`` 339.7 ps,
       ``span_repeater_71317471/A`` 334.1 ps
     - the same
   * - ir
     - VDD 4.73%, VSS 2.96%, unchanged
     - the same
   * - clocks
     - 70 of 5,547 clock pins over 60 ps at TT, worst 82.8 ps, unchanged
     - the same

Not rerun after the fixes: the whole run, and with it drc, lvs, ir and the rest on
the new ECO's layout. The static drop is unchanged by these fixes and stays open.
