The APB bridge's scan_mode synchronizers on the chains
======================================================

Requirement 11 puts every flop except the TAP's on a scan chain. In run
``rtl_repair_2`` (commit ``f77a0fe``) the four flops of the APB bridge's ``scan_mode``
synchronizers (``u_regs.u_bridge.u_scan_pclk_sync`` on ``pclk``,
``u_regs.u_bridge.u_scan_clk_sync`` on ``clk``) were kept off the chains, and the
floorplan check and the scan simulation had been widened to skip them. They hold
``scan_mode`` there so that, in capture, the bridge neither passes an access to the core
nor answers one, and no flop captures a word from the other clock.

Cause and fix
-------------

Capture needs the bridge stopped, so the synchronizers' outputs must be 1 in every
capture cycle. No logic of ``scan_mode`` and the synchronizers alone can give that and
still bring ``scan_mode`` into ``pclk`` and ``clk`` through the synchronizers in
functional operation: any term that is 1 in capture whatever the chains load is 1 as
soon as the TAP's ``scan_mode`` rises, which is the unsynchronized edge that run
``rtl_repair_2`` removed. The fix therefore keeps the RTL and moves the hold of
``scan_mode`` from the flops' exclusion to a pattern rule:

- Scan insertion skips only the TAP's flops again, and the floorplan check and the scan
  simulation skip only ``u_tap.*`` again (``26e8525``).
- Every capture pattern loads the four flops with 1 (*Production test hand-off*,
  section *Test-mode entry and scan*). In capture their data inputs are ``scan_mode``
  and the first stage, both 1, so they keep it through every capture pulse. The capture
  constraints keep their case analysis on that ground, the functional and MBIST ones
  keep theirs because the flops hold 0 there, and the shift constraints drop it, since
  the flops now shift.

Run with the earlier rule (only the TAP's flops off the chains) on the layout of run
``rtl_repair_2``, both own checks fail:

.. code-block:: text

   check_floorplan: FAIL  5608 scan flops, 4 plain flops off the TAP:
     ['u_regs.u_bridge.u_scan_clk_sync.q$_DFF_P_', 'u_regs.u_bridge.u_scan_clk_sync.stage1$_DFF_P_',
      'u_regs.u_bridge.u_scan_pclk_sync.q$_DFF_P_']
   scan_sim: FAIL 4 flops on no chain, first ['u_regs.u_bridge.u_scan_clk_sync.q$_DFF_P_', ...]

On this run's layout both pass: 5,612 scan flops and no plain flop outside the TAP in the
placed top, and 43,387 flops in the final netlists, 55 of them in the TAP and none other
off the chains.

With the synchronizers' outputs free while shifting, the bridge's command register
loads from the held access were timed in shift mode, where ``clk`` and ``pclk`` are
timed as one clock. The first sign-off of the layout failed there (below). Those flops
take their chain inputs while shifting, so the shift-mode hold exception from ``pclk``
into the request synchronizer's first stage now covers the data inputs of
``command_write``, ``command_addr`` and ``command_wdata`` too (``4a0b442``), with its row
in the constraints document. The chains keep their hold checks.

Layout
------

On one machine of 15 cores and 47 GB, in a fresh clone with ``build/`` a link to a
folder in a cache that held run ``rtl_repair_2``'s build, at four threads:

.. code-block:: text

   make tile-final cluster-final THREADS=4                       (26e8525)
   make handoff-views; the cluster's Liberty views committed      (4f8a9dc)
   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=4    (4f8a9dc)
   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=4    (4a0b442)

The tile's stages came out equal to its earlier layout, and its views are the committed
files. The cluster's synthesis netlist is byte-identical to run ``rtl_repair_2``'s (the
RTL changed in comments only); scan insertion and every later stage are new. Global
routing ended with an overflow of 2 tracks on 2 gcell edges in its final congestion
table, one on M4 at (140.2, 26.8) um and one on M5 at (85.5, 29.6) um, where run
``rtl_repair_2``'s had 1 on M5. The router counted 1 of them short of tracks, before
and after the route stage's repair, as in run ``rtl_repair_2``. Detailed routing ended
with no violation. The congestion table gives M4 at 36.7% of its resource with one
horizontal edge over, and M5 at 9.6% with one vertical edge over.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - note
   * - synthesis
     -
     -
     - the netlist of run ``rtl_repair_2``, 17,664 cells in the top by sign-off's count
   * - scan insertion
     -
     -
     - 5,612 scan flops in the top (5,608 in ``rtl_repair_2``), none plain outside the TAP
   * - placement
     - +125.4 ps
     -
     - 942 repair buffers in 689 nets (832 in 602)
   * - clock tree, repaired
     - +34.9 ps
     - +15.1 ps
     - 2,223 hold buffers (2,548)
   * - global route, repaired
     - +60.1 ps
     - +11.8 ps
     - 1,474 more hold buffers (1,328); 2 gcell edges over (1)
   * - detailed route
     - +65.9 ps
     - +11.2 ps
     - no violation
   * - ECO stage
     - +65.8 ps
     - +11.2 ps
     - 706 span repeaters split at 290 ps on sign-off's wire model, in two rounds (705)

The top holds 28,620 standard cells (28,886 in ``rtl_repair_2``), 1.8% SLVT, and its cell
area is 4,427.3 um2 (4,435.0 um2).

Verdicts
--------

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record, first run (4f8a9dc):
   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL mxu_cluster (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, faults, record
     fail hold/shift/SS: -0.34217 ns (at least 0), u_regs.u_bridge.held_wdata[2]$_DFFE_PP_/QN to
       u_regs.u_bridge.command_wdata[2]$_DFFE_PP_/D; 38 of 13257 endpoints miss, by 11.93 ns in all
   own checks failed: flat-timing (the same paths)
   netlist tests failed: none

   make signoff SIGNOFF_ARGS=--record, second run (4a0b442):
   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS mxu_cluster: 30 passed; not applicable: frozen, antenna, faults, record
   own checks failed: none
   netlist tests failed: none
   signoff failed: none                                  (53.1 minutes)

The 38 failing endpoints of the first run were the data inputs of ``command_wdata`` (25),
``command_addr`` (12) and ``command_write``, each from its ``held_*`` flop. The crossings
check passed in both runs, 13 of 13 in the functional, capture and MBIST modes.

The own checks gave: scan shift through 16 chains of 2,707 to 2,709 flops, with 43,387
flops of which the 55 in the TAP alone stay off the chains; the four synchronizer flops
sit in chain 8 at positions 52, 53, 107 and 236; every control output known for 64
cycles after reset, on the RTL and on the netlists; flat timing worst setup +58.2 ps at
SS and worst hold +8.9 ps at FF in the functional, capture and MBIST modes (shift +581.7
and +8.9 ps); drop at the requirement's case and targets 19 of 19. The flat clock
arrival at the 1,389 registers behind the ports is 452.4 to 509.8 ps at SS (57.4 ps
apart); this is the own check's figure over every register that a port reaches, not
sign-off's port skew, which is 32.6 ps at SS over its 1,371 port registers (bound
55.55 ps). On the final netlists: IDCODE 0x14D58001 after power-up, by instruction,
after Test-Logic-Reset and after ``trst_n``; MBIST done 3,453 ``clk`` cycles after the
update of start with all 24 flags clear; a stuck cell in
``u_tile1.g_lane[2].u_weight_bank`` setting flag 7 alone and one in
``u_act_buf.g_buffer[1]`` setting flag 21 alone; scan through the TAP with 134,190
compares and no mismatch.

Rebuild from an empty build folder
----------------------------------

On a new machine, ``make signoff`` (without ``--record``) in a fresh clone at commit
``c6f184d``, from an empty build folder, built both levels from synthesis to GDS and ran
the sign-off command, the own checks and the production tests on the final netlists, in
97 minutes (the first 18 of them beside the CI run, *CI run from a fresh clone*,
thirteenth run):

.. code-block:: text

   SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mxu_cluster: 31 passed; not applicable: frozen, antenna, faults
   own checks failed: none
   netlist tests failed: none
   signoff failed: none

Without ``--record``, the ``record`` check of each level compared the run's figures
with ``runs/signoff.csv`` and passed (23 of 23 items at the tile, 24 of 24 at the
cluster); the cluster's setup and hold slack came out at +75.0 ps and +11.4 ps, its
power at 127.7 mW, as in the second run above. ``make handoff-views`` on that build wrote
views equal to the committed ones (no difference under ``git status``), and its scan
chain order equals ``runs/scan_chains.txt.gz``.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - cluster
   * - setup slack at SS, every mode
     - +58.7 ps
     - +75.0 ps, at ``u_load.beats_left[0]`` from ``ld_valid`` (+43.7 ps in
       ``rtl_repair_2``)
   * - hold slack at FF, every mode
     - +8.9 ps
     - +11.4 ps, at the scan input of ``u_load.in_data[89]`` (+10.8 ps)
   * - static drop at the workload's power (limits 0.6% and 1.8%)
     - VDD 0.29%, VSS 0.25%
     - VDD 0.85%, VSS 0.97%
   * - worst slew at SS (limit 320 ps)
     - 198.7 ps
     - 276.7 ps, at a span repeater's input (303.6 ps)
   * - clock-pin slew at TT (limit 60 ps)
     - 47.9 ps
     - 41.7 ps (36.4 ps)
   * - skew at port registers, SS / FF (limit 55.55 ps)
     - 12.2 ps at SS
     - 32.6 / 34.2 ps (25.7 / 21.0 ps)
   * - power at the workload
     - 26.55 mW
     - 127.7 mW (127.9 mW)
   * - crossings
     -
     - 13 of 13 in the functional, capture and MBIST modes, no waiver
   * - timing exceptions
     -
     - 30 over 995 endpoints (31 over 957)
   * - routing
     - no violation
     - no violation, no short, no open

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``). The crosstalk
estimate (``make crosstalk-timing``, on the sign-off run's extraction) takes the worst
setup at SS from +67.4 to -137.0 ps with 696 endpoints below zero, 621 of them in the
result drain (most in its beat hold, the result port register and the result buffers'
inputs) and 15 on the pass-through bus,
and the worst hold at FF from +11.3 to -4.9 ps with 2 endpoints below zero, both in the
bridge's held write data from ``apb_pwdata`` (run
``rtl_repair_2``: +38.8 to -264.8 ps with 169 endpoints, and +10.6 to -2.7 ps with 2).
``make cell-classes`` counts 3,839 hold buffers in the top, 1,296 of them on
``pt_in_data`` (3,908 and 1,910 in ``rtl_repair_2``), and 4,248 setup repair cells
(4,295).

What was not run
----------------

- No ``--release`` run and no release record: the runs above are sign-off runs with
  ``--record``.
- No automatic test-pattern generation exists in the project, so no capture pattern is
  produced or checked against the rule; the production vectors shift, load and unload
  the chains and capture nothing.
- ``LANES`` = 5 was checked by the unit testbenches only; the layout has four lanes.
- A first ``make signoff`` was started in the clone at a commit without the two document
  commits and stopped within a minute; the clone was then set to ``4f8a9dc``. Stopping
  it by process name also stopped a CI run that was going on beside it, which was run
  again (*CI run from a fresh clone*, twelfth run).
