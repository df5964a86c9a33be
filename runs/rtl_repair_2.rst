Second RTL repair after release 1.2
===================================

Three more faults were found in the top's RTL as it stood at commit ``8cc9455`` (after
run ``rtl_repair``). They were mended together, each with a unit test that fails on
``8cc9455`` and passes on the mended RTL with both ``LANES`` = 4 and 5, and both levels
were laid out again from a clean checkout and signed off by one ``make signoff``. The
tile's RTL did not change, and its layout and views came out equal to release 1.2's.

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - test, on ``8cc9455`` and on the mended RTL
   * - 1, an APB access whose answer meets the setting of ``scan_mode`` ends with a
       zero word or no ``apb_pslverr``, and can be performed twice
     - ``apb_pready`` followed the response while ``scan_mode`` blocked only the reply
       loads, and ``scan_mode`` forced both handshake levels low, so the ending access
       was taken as a new request
     - the answer (``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` together) waits
       while scan mode acts, the request stays up until it, no request starts while
       ``apb_pready`` is high, and the handshake levels pass in scan mode
       (``fd5b8d6``); ``scan_mode`` reaches each side through a two-flop synchronizer
       kept off the chains and set by case analysis in every mode (``c9868b3``)
     - ``tests/scanapb``, 384 accesses a lane count over four ``tck`` phases: 62
       failed (zero reads, writes without ``apb_pslverr``, second answers with
       ``apb_psel`` low, accesses performed twice); none fail, 246 end before
       ``scan_mode`` acts and 138 wait until it clears
   * - 2, the TAP latches its updates half a ``tck`` period late, so MBIST refusals
       begin late
     - the instruction, TESTSETUP and the start level were updated on the rising edge
       that leaves Update-IR or Update-DR
     - all three on the falling edge in those states, and IDCODE on the falling edge
       in Test-Logic-Reset (``4faa377``)
     - ``tests/topctl`` (TAP): 48 errors; passes. ``tests/mbistwait`` START sweep, n =
       -4 to 22 clk cycles from the falling edge: refused from n = 17 (core cycle 29);
       refused from n = -1 (core cycle 11). Refusals hold from clk cycle 29 of that
       edge; now from cycle 11, at three phases of the edge against ``clk``
   * - 3, with ``LANES`` = 5 a failing top SRAM reads as passed
     - the TAP took 24 fail flags and a 26-bit MBIST register for any ``LANES``
     - ``CLUSTER_SRAMS`` flags, and a register of ``CLUSTER_SRAMS`` + 2 bits
       (``4faa377``)
     - ``tests/repair`` and ``tests/mbistwait``, stuck cell in result SRAM 0 for every
       lane count: with five lanes done never captured or flags 0; flag
       4(``LANES`` + 1) + 2 alone

The first mend of fault 1 (``fd5b8d6``) still gated the pclk and clk flops of the bridge
with ``scan_mode`` straight from its ``tck`` flop. An edge of ``scan_mode`` inside those
flops' setup and hold window could leave ``apb_pready`` set with a cleared word, drop the
request without an answer, or raise ``command_valid`` with a stale command. Simulation
cannot show it, and the test found none. The synchronizers (``c9868b3``) remove it: each
side sees one value, two edges later, and ``scan_pclk`` and ``scan_clk`` are constant by
case analysis in every mode, so a capture still loads no word of the other clock. The
bench allows an answer on the first two ``pclk`` edges that see ``scan_mode`` set.

With the handshake levels no longer forced low in scan mode, the request level reaches
its ``clk`` synchronizer in shift mode too, where ``clk`` and ``pclk`` are timed as one
clock. Its hold check failed in the first sign-off of this layout (below). That flop
takes its chain input while shifting, so a shift-mode ``set_false_path -hold`` from
``pclk`` to that one data pin was added (``f77a0fe``), with its row in the constraints
document.

Layout
------

On one machine of 15 cores and 47 GB, in a fresh clone with ``build/`` a link to an
empty folder in a cache, at four threads:

.. code-block:: text

   23:58  make tile-final cluster-final THREADS=4                       (78be025)
   00:07  make handoff-views; the cluster's Liberty views committed      (fce6976)
   00:42  make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=4    (fce6976)
   01:33  make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=4    (f77a0fe)

The tile's stages came out equal to release 1.2's, and its views are the committed
files. The cluster's route stage had one gcell edge with more wires than free tracks
after global routing, on M5 at (51.3, 30.8) um (22 edges in run ``rtl_repair``, 1 in
release 1.2); detailed routing stayed between 259 and 340 faults, most of them M7
shorts over the tiles, for about twenty passes and then cleared them without a retry.
The ECO stage's first round left no fault.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - note
   * - synthesis
     -
     -
     - 17,672 cells in the top by the synthesis report, 17,664 by sign-off's count
       (17,728 in ``rtl_repair``)
   * - placement
     - +114.7 ps
     -
     - 832 repair buffers in 602 nets
   * - clock tree, repaired
     - +63.5 ps
     - +15.0 ps
     - 2,548 hold buffers
   * - global route, repaired
     - +45.6 ps
     - +15.0 ps
     - 1,328 more hold buffers; 1 gcell edge over
   * - detailed route
     - +46.5 ps
     - +9.8 ps
     - no violation
   * - ECO stage
     - +42.2 ps
     - +11.1 ps
     - 705 span repeaters split at 290 ps on sign-off's wire model

The top holds 28,886 standard cells (30,027 in ``rtl_repair``), 1.4% SLVT, and its cell
area is 4,435.0 um2.

Verdicts
--------

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record, first run (fce6976):
   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL mxu_cluster (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, faults, record
     fail hold/shift/SS: -0.38795 ns, u_regs.u_bridge.request$_DFF_P_/QN to
       u_regs.u_bridge.u_request_sync.stage1$_DFF_P_/D; 1 of 13219 endpoints miss
   own checks failed: flat-timing (shift FF hold -268.4 ps, the same path)
   netlist tests failed: none

   make signoff SIGNOFF_ARGS=--record, second run (f77a0fe):
   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS mxu_cluster: 30 passed; not applicable: frozen, antenna, faults, record
   own checks failed: none
   netlist tests failed: none
   signoff failed: none                                  (49.7 minutes)

The own checks gave: scan shift through 16 chains of 2,707 to 2,709 flops, with 43,387
flops of which 59 stay off the chains (55 in the TAP, 4 in the bridge's ``scan_mode``
synchronizers); every control output known for 64 cycles after reset, on the RTL and on
the netlists; flat timing worst setup +38.8 ps at SS and worst hold +1.9 ps at FF in the
functional, capture and MBIST modes (shift +565.7 and +1.9 ps); drop at 1.25 times
full-rate FP4 power with each SRAM at 1.5 mW, tile 0.41% (31.16 mW), cluster VDD 0.77%
and VSS 0.49% (146.09 mW), together 1.18% and 0.91%; targets 19 of 19, with the clock
at the port registers from 483.8 to 535.8 ps at SS (51.9 ps apart, bound 55.55 ps).
On the final netlists: IDCODE 0x14D58001 after power-up, by instruction, after
Test-Logic-Reset and after ``trst_n``; MBIST done 3,453 ``clk`` cycles after the update
of start with all 24 flags clear; a stuck cell in ``u_tile1.g_lane[2].u_weight_bank``
setting flag 7 alone and one in ``u_act_buf.g_buffer[1]`` setting flag 21 alone; scan
through the TAP with 134,194 compares and no mismatch.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - cluster
   * - setup slack at SS, every mode
     - +58.7 ps
     - +43.7 ps, at the lockup latch of chain 12 into tile 3 from
       ``u_passthru.stage_a_data[203]`` (+30.7 ps in ``rtl_repair``)
   * - hold slack at FF, every mode
     - +8.9 ps
     - +10.8 ps, at ``u_regs.u_bridge.held_wdata[7]`` from ``apb_pwdata[7]``
   * - static drop at the workload's power (limits 0.6% and 1.8%)
     - VDD 0.29%, VSS 0.25%
     - VDD 0.85%, VSS 0.97%
   * - worst slew at SS (limit 320 ps)
     - 198.7 ps
     - 303.6 ps, at a repeater's input (285.4 ps)
   * - clock-pin slew at TT (limit 60 ps)
     - 47.9 ps
     - 36.4 ps
   * - skew at port registers, SS / FF (limit 55.55 ps)
     - 12.2 ps at SS
     - 25.7 / 21.0 ps
   * - power at the workload
     - 26.55 mW
     - 127.9 mW (128.0 mW)
   * - crossings
     -
     - 13 of 13 in the functional, capture and MBIST modes, no waiver
   * - routing
     - no violation
     - no violation, no short, no open

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``). The tile's recorded
figures had been those of an earlier tile layout; they now match its current layout
(cell area 7,718.96 um2, hold +8.9 ps, power 26.55 mW).
The crosstalk estimate (``make crosstalk-timing``, on the sign-off run's extraction)
takes the worst setup at SS from +38.8 to -264.8 ps with 169 endpoints below zero,
the worst at the load stream's link into tile 2 and many on the pass-through bus, and
the worst hold at FF from +10.6 to -2.7 ps with 2 endpoints below zero. ``make
cell-classes`` counts 3,908 hold buffers in the top, 1,910 of them on ``pt_in_data``
(2,304 in ``rtl_repair``), and 4,295 setup repair cells (4,724).

What was not run
----------------

- No ``--release`` run and no release record: the runs above are sign-off runs with
  ``--record``, and ``runs/release_1.2.csv`` still describes release 1.2.
- Between the views and the first ``make signoff``, a dry run of ``make signoff`` (``-n``)
  started the tile's sign-off for real, because the recipe calls make; it was stopped
  in the tile's mutants check and its folders were removed before the first run.
- ``LANES`` = 5 was checked by the unit testbenches only; the layout has four lanes.
