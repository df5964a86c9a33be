Own checks on the final netlists
================================

The project's own checks ran on the final databases of both levels: the tile's finish
stage (``8_final``) and the cluster's ECO stage (``9_eco``), from the stage scripts of
commit ``1056f41``. Flat timing read the extracted parasitics of the cluster's
``--only electrical,slack,clocks,ir`` rerun on that layout, and the tile's whole
sign-off run. The command was ``make own-checks`` with the final stages, as
``make signoff`` gives them, one check at a time.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - scan shift through all 16 chains
     - pass
     - 2,699 to 2,701 flops, 0.07% under the longest; the chain order is the
       hand-off file ``runs/scan_chains.txt.gz``
   * - four-state reset, RTL and netlist
     - pass
     - every control output known for 64 cycles after reset
   * - flat timing, SS setup and FF hold, every mode
     - pass
     - hold +13.5 ps in every mode; setup met, the worst end a lockup latch
       that borrows
   * - static drop at 1.25 x full-rate FP4 power, SRAMs at 1.5 mW
     - pass
     - tile 0.49%, cluster VDD 2.05% and VSS 1.26%, together 2.54% and 1.75%
   * - targets
     - pass, 15 of 15
     - SLVT 4.4% of 232,319 cells; tile 56.4%, 143.42 x 143.37 um; channels
       9.72 and 8.64 um; clk insertion at port registers 494 to 535 ps, skew 41 ps

.. code-block:: text

   level        rail   power mW  drop mV  drop %  limit %  result
   mxu_tile     VDD       31.13     3.07   0.488     0.75  pass
   mxu_tile     VSS       31.13     3.11   0.493     0.75  pass
   mxu_cluster  VDD      146.50    12.92   2.051     2.25  pass
   mxu_cluster  VSS      146.50     7.92   1.258     2.25  pass
   together     VDD                        2.539     3.00  pass
   together     VSS                        1.751     3.00  pass

The drop check takes each bump as a 16 um pad on its M9 strap, and the platform's
resistance for M8 and M9. Sign-off's own drop check, which takes each bump as one
point and M9 at 0.4 ohm a square, reads far more on the same layout (VDD 4.73% at the
workload's power), so the pass here does not stand for the sign-off item, which stays
open.

IDCODE and MBIST on the final netlists are not an own check: sign-off's gatesim ran
the bench's ``tap`` run (IDCODE after ``trst_n``, by instruction and after
Test-Logic-Reset) and ``mbist`` run (all 24 SRAMs, fail flags 0, 2,806 cycles) on the
cluster's final netlist in the cluster's whole run (the layout before the last ECO
change, ``runs/cluster_signoff.rst``), and on the tile's final netlist in the tile's.
It has not run on the cluster's present netlist.

Before the shift-mode exception for the APB bridge (commit ``ed0dfbd``), flat timing
failed shift-mode hold at -278 ps on the same bridge paths as sign-off.
