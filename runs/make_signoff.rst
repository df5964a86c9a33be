Make signoff from a clean checkout
==================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``c7248c3`` with
an empty ``build/`` folder and ``SIGNOFF_JOBS=6``: both levels to GDS, ECO stage and
views included, the sign-off command at both levels, the own checks and the production
tests on the final netlists. It took 100 minutes 19 seconds. The layout steps took 11
minutes, since the synthesis and layout tools reuse results whose inputs are unchanged;
the cluster's DEF and netlist, the tile's DEF and the cluster's views came out
byte for byte equal to those of the working build (the GDS differs only in the date
in its header).

In this commit the recipe ran the two sign-off runs side by side. The cluster's
``levels`` check reads the tile's passed run, which did not exist yet when the cluster's
run began, so that check failed and the cluster's verdict with it. The recipe now runs
the tile first (commit ``973602f``), and the cluster's whole run was repeated in the
same checkout after the tile's had passed.

.. code-block:: text

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF FAIL mxu_cluster (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, faults, record
           fail mxu_tile: no run of its own has judged this GDS; see 'signoff help levels'
   own checks failed: none
   netlist tests failed: none

``lock`` is not applicable in a clone outside the project's own folder, where the locked
limits are not at hand. Run with ``--only lock`` in the project's own folder on the same
limits files, it passes at both levels.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - cluster
   * - setup slack at SS, every mode
     - +61.6 ps
     - +0.3 ps (the worst end a lockup latch that borrows)
   * - hold slack at FF, every mode
     - +9.8 ps
     - +10.4 ps
   * - static drop at the workload's power (limit 0.6% and 1.8%)
     - 0.29% (1.84 mV)
     - VDD 0.85% (5.32 mV), VSS 0.96% (6.08 mV) in the whole run after the tile's;
       0.73% and 0.39% in the first, which had no tile run to take the tiles'
       power from
   * - worst slew at SS (limit 320 ps)
     - 196 ps
     - 290.5 ps, at ``long_link_fanout_4849/A``
   * - clock-pin slew at TT (limit 60 ps)
     - 46.7 ps
     - 35.5 ps
   * - skew at port registers, SS (limit 55.6 ps)
     - 11.0 ps
     - 26.8 ps
   * - power at the workload
     - 26.45 mW
     - 21.84 mW in the top, 127.6 mW with the tiles
   * - DRC
     - passed
     - passed, 244 of 1,216 windows
   * - mutants caught (all, control)
     - 93.3%, 95%
     - 96.7%, 95%

.. code-block:: text

   mxu_cluster, whole run after the tile's
   drop/VDD: 0.84508 % (at most 1.8), 5.32 mV at u_tile2 (82.512, 104.133)
   drop/VSS: 0.9646 % (at most 1.8), 6.08 mV at u_tile3 (234.576, 101.817)
   slew/func/SS: 0 pins over; worst long_link_fanout_4849/A 0.2905 ns (at most 0.32)
   port_skew/func/SS/clk: 0.026832 ns (at most 0.05555), u_passthru.pt_out_data[121]$_DFF_P_/CLK at 0.5221, mean 0.4953
   drc: the deck ran on 244 of the die's 1216 windows; 296947 markers lie in 16 rules that stock blocks break too, and are not judged
   mutants: survivor 1: rtl/mxu_tile_ctrl.sv:161 (weight_ce reset value), survivor 98: rtl/mxu_apb_bridge.sv:103 (accept)

The two cluster survivors and the tile's three are argued equivalent in
``runs/mutant_survivors.rst``.

Own checks and production tests
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 16 chains on the flat final netlists
     - passed, 2,699 to 2,701 flops (0.07%), chain order in ``runs/scan_chains.txt.gz``
   * - four-state reset, RTL and netlists
     - passed, every control output known for 64 cycles after reset
   * - flat timing, every mode
     - setup worst 0.0 ps at SS (latch borrow), hold worst +10.4 ps at FF
   * - drop at 1.25 times full-rate FP4 power, SRAMs at 1.5 mW, bumps as in sign-off
     - tile 0.49% (31.13 mW); cluster VDD 0.83%, VSS 0.46% (146.25 mW); together
       VDD 1.32%, VSS 0.96% (limits 0.75%, 2.25% and 3%)
   * - targets
     - 17 of 17 passed; tile 20,562.7 um2 of the locked 21,500 um2, utilization
       50.9% at the floorplan (54.3% with the scan flops' extra area) and 56.4% routed
   * - production tests: TAP, MBIST, MBIST with a stuck cell in a tile SRAM and a
       top SRAM, scan through the TAP
     - passed: IDCODE 0x14D58001, all 24 flags clear, the faulty macro's flag alone
       set in each fault run, all 16 chains at their lengths

Cluster whole run after the tile
--------------------------------

The cluster's whole run, repeated in the same checkout with ``-j 8 --record`` once the
tile's had passed, took 73 minutes, most of it in DRC:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s   (build/signoff/mxu_tile/report.json says PASS)
   SIGNOFF PASS mxu_cluster: 29 passed; not applicable: lock, frozen, antenna, faults, record
   figures: setup_slack_ns=0.000273 hold_slack_ns=0.010423 ir_drop_pct=0.9646 clock_slew_ps=35.533
            power_mw=127.647 all_levels_cells=198012 wire_length_um=745642

Both levels therefore give SIGNOFF PASS in whole runs on the layouts of commit
``c7248c3``, which later commits leave unchanged (they change the run records, the
documents, the order of the sign-off runs in ``make signoff`` and the cell-class
script). ``runs/signoff.csv`` holds the figures of the tile's run and of this run.
Commit ``1dd10ca`` then took the writing tool's header line out of the committed views
and points the ``rebuilt`` check at copies built without it; that check, rerun with
``--only rebuilt``, passes at both levels.

Tile release run
----------------

``signoff run signoff/mxu_tile.toml --release`` ran in the project's own folder on the
same tile layout (configuration of commit ``33171d5``, before the views' header change):

.. code-block:: text

   SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, antenna, levels, faults

The cluster's release run was not made in that session; both release runs were made
later, for release 1.0 (*Release 1.0*).
