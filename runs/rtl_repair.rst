RTL repair after release 1.2
============================

Six faults were found in the RTL of release 1.2 (commit ``7c62f85``), all in the
top. They were mended together, each with a unit test that fails on the release's
RTL and passes on the mended one, with both ``LANES`` = 4 and 5, and the design was
then laid out once more at both levels and signed off. The tile's RTL did not change,
and its layout came out equal to the release's: its LEF and Liberty views are the
same files.

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - test, on ``7c62f85`` and on the mended RTL
   * - 1, a 2- or 3-cycle ``rst_n`` pulse leaves a cut job's result at the head of
       the next job's stream
     - the core reset lasted one cycle, and the tiles' copy two flops later did not
       overlap the top's
     - the core reset lasts at least four cycles (``9afb9b6``)
     - ``tests/resets``: 11 of 26 cases failed; passes
   * - 2, ports reopen after a core reset that waited for an APB handshake
     - ``ld_ready`` and ``res_valid`` followed only the pin's synchronizer
     - both ports held also while the reset is pending or acting (``9afb9b6``)
     - ``tests/resets``: 19 of 26 (loads) and 42 of 63 (results) failed; passes
   * - 3, passes of exactly ``LANES`` cycles lose about 25 cycles at every second
       buffer swap
     - a buffer was sent only once written, at one word a cycle, and reserved again
       only once empty
     - words of both buffers alternate between the two SRAMs, a buffer being sent
       takes the next passes once its reads are past them, sends follow each other
       with no gap, the output register loads a beat in the cycle the last one goes,
       and a three-entry hold (``1278876``, ``8c4ead9``)
     - ``make -C tests/topdata seq-rate``: 120.7 of 128 products a cycle (FP8, K =
       4), 60.3 of 64 (INT8, K = 2), 152.3 of 160 (five lanes, K = 5); 128.0, 64.0
       and 160.0
   * - 4, an MBIST start while a descriptor is armed or a job waits for a vector
       hangs the cluster
     - the waiting run raised busy, which blocked what it waited for
     - the run waits with nothing refused; busy rises only after eight idle
       cycles (``9afb9b6``)
     - ``tests/mbistwait``, ``tests/repair``: 14 and 38 errors, time-out; pass
   * - 5, a core reset after a failed run can read as a pass through the TAP
     - done reached ``tck`` two flops later than the flags cleared
     - the captured done also takes done gated by the core reset (``9afb9b6``)
     - ``tests/repair``: done 1 with flags 000000 for a run that gave 400000; passes
   * - 6, a read cut off by an APB reset leaves its data on ``apb_prdata``
     - the read-data register loaded from the response before the reset cleared it
     - its load is gated by the APB reset, and in scan mode the reply registers
       do not load (``9afb9b6``, ``b3a9415``)
     - ``tests/repair``: 0x4d580001 outside a response; passes

The repair bench's stuck cell with five lanes sits in tile 3's last weight bank
(``6d49209``), since the TAP's 24 fail flags do not reach the top SRAMs' flags 26
and 27 when ``LANES`` is 5.

Scan mode now keeps the bridge's command and reply registers from loading, so the
capture-only crossing waiver of the sign-off configuration was removed and capture was
added to the synchronizer, qualified, static, reset and done-gating entries
(``659bad7``).

Layout
------

On one machine of 15 cores and 47 GB, in the project's own checkout with ``build/`` a
link to an empty folder in a cache:

.. code-block:: text

   19:35  make tile-final THREADS=4, which also built the cluster    (b3a9415, its tile kept)
   20:28  make cluster-final THREADS=4                               (8c4ead9)
   20:50  make cluster-final THREADS=4, from the route stage         (flow of 5827a7b)
   21:05  signoff run signoff/mxu_tile.toml -j 4                      (5827a7b)
   21:21  signoff run signoff/mxu_cluster.toml -j 6                   (0fb8f29)
   21:22  make own-checks SCRIPTS_STAGE=9_eco ... ; make test-netlist (0fb8f29)
   21:44  make cell-classes; make crosstalk-timing                    (0fb8f29)
   22:04  signoff run signoff/mxu_cluster.toml -j 8 --record          (0fb8f29)

The first cluster run stopped in its route stage: detailed routing stalled at 73
faults over ``u_tile3`` (3,178 to 3,177 in 16 passes), and writing the database then
failed on a full disk. The same layout on the release's top RTL had stalled at 34
faults in its ECO stage earlier that day. Both stages now take the wires off the nets
named at any leftover fault and route them again from their guides, at most twice
(``flow/reroute.tcl``). The second run took the route stage from 73 faults on 29 nets
to none in one retry, and the ECO stage's first round from 5 faults on 3 nets to
none. The stages before routing were kept (their files touched so that make took them
as built), since the change lies after them.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - note
   * - synthesis
     -
     -
     - 17,751 cells and 5,663 flops in the top by the synthesis report, 17,728 by
       sign-off's count (17,226 in release 1.2); ``u_drain`` 7,463 cells, 1,885 flops
   * - placement
     - +48.3 ps
     -
     - 24,073 cells in the top, 1.6% SLVT
   * - clock tree, repaired
     - +53.3 ps
     - +15.0 ps
     - 2,557 hold buffers
   * - global route, repaired
     - +31.6 ps
     - +15.0 ps
     - overflow on 22 gcell edges (1 in release 1.2)
   * - detailed route
     - +60.4 ps
     - +12.2 ps
     - no violation after one retry
   * - ECO, four rounds
     - +25.5 ps
     - +12.1 ps
     - 1,412 span repeaters, worst span slew 289.6 ps on sign-off's wire model

The top now holds 30,027 standard cells (26,179 in release 1.2), 3.2% SLVT, and the
design area is 89,784 um2 (75% of the die, the tiles counted whole).

Verdicts
--------

.. code-block:: text

   signoff run signoff/mxu_tile.toml -j 4:
   SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/mxu_cluster.toml -j 6, started while the tile's run went on:
   SIGNOFF FAIL mxu_cluster (not signed off): 29 passed; failed: levels, record

   signoff run signoff/mxu_cluster.toml -j 8 --record, after the tile's pass:
   SIGNOFF PASS mxu_cluster: 30 passed; not applicable: frozen, antenna, faults, record

   own checks failed: none
   netlist tests failed: none

The own checks gave: scan shift through 16 chains of 2,707 to 2,709 flops; every
control output known for 64 cycles after reset; flat timing worst setup +30.8 ps at
SS and worst hold +8.9 ps at FF in the functional, capture and MBIST modes (shift
+322.4 and +8.9 ps); drop at 1.25 times full-rate FP4 power with each SRAM at 1.5 mW,
tile 0.41% (31.16 mW), cluster VDD 0.85% and VSS 0.47% (146.32 mW), together 1.26%
and 0.88%; targets 19 of 19, with the clock at the port registers from 475.0 to
530.3 ps at SS (55.3 ps apart). On the final netlists: IDCODE 0x14D58001 after
power-up, by instruction, after Test-Logic-Reset and after ``trst_n``; MBIST done
3,453 ``clk`` cycles after the update of start with all 24 flags clear; a stuck cell
in ``u_tile1.g_lane[2].u_weight_bank.u_mem`` setting flag 7 alone and one in
``u_act_buf.g_buffer[1].u_sram.u_mem`` setting flag 21 alone; scan through the TAP
with 134,194 compares and no mismatch.

Sign-off figures
----------------

The first cluster run failed two checks. ``levels`` found no passed run of the tile
(``mxu_tile: no run of its own has judged this GDS``), because the tile's run had not
ended when the cluster's began; that run also left the tiles out of the cluster's
power (21.78 mW). ``record`` failed on seven figures that the repair moves: cell area
4,193.1 to 4,530.8 um2, wire length 699,761 to 745,692 um, setup slack +104.6 to
+30.7 ps, synthesis cells 17,226 to 17,728, exceptions 28 to 26 and excepted
endpoints 1,156 to 952. The second run, after the tile's pass and with ``--record``,
passed every other check and renewed ``runs/signoff.csv`` (power 128.0 mW, against
127.32 mW in release 1.2).

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - cluster
   * - setup slack at SS, every mode
     - +58.7 ps
     - +30.7 ps, at ``u_drain.res_data[111]`` from ``res_ready``
   * - hold slack at FF, every mode
     - +8.9 ps
     - +12.0 ps, at ``u_regs.u_bridge.held_wdata[12]`` from ``apb_pwdata[12]``
   * - static drop at the workload's power (limits 0.6% and 1.8%)
     - VDD 0.29%, VSS 0.25%
     - VDD 0.85%, VSS 0.97%
   * - worst slew at SS (limit 320 ps)
     - 198.7 ps
     - 285.4 ps, at a span repeater's input
   * - clock-pin slew at TT (limit 60 ps)
     - 47.9 ps
     - 33.4 ps
   * - skew at port registers, SS / FF (limit 55.55 ps)
     - 12.2 ps at SS
     - 36.0 / 26.7 ps
   * - power at the workload
     - 26.55 mW
     - 128.0 mW
   * - crossings
     -
     - 13 of 13 in the functional, capture and MBIST modes, no waiver
   * - routing
     - no violation
     - no violation, no short, no open

The cluster's worst setup end is new: ``res_ready`` now loads the next beat into the
output register in the cycle that a beat goes, so the port reaches the 128 data flops'
enables. The crosstalk estimate (``make crosstalk-timing``, on the sign-off run's
extraction) takes the worst setup at SS from +32.9 to -181.1 ps with 323 endpoints
below zero, mostly on the pass-through bus, and the worst hold at FF from +11.7 to
+2.2 ps. ``make cell-classes`` counts 4,413 hold buffers in the top, 2,304 of them on
``pt_in_data`` (827 in release 1.2), and 4,724 setup repair cells (3,691).

What was not run
----------------

- No ``--release`` run and no release record: the runs above are plain sign-off runs,
  and ``runs/release_1.2.csv`` still describes release 1.2.
- The tile's sign-off ran beside the cluster's layout, not as part of one ``make
  signoff``; the files it read are those that ``make signoff`` reads.
- The tile's sign-off and the cluster's first run overlapped, which is what failed the
  cluster's ``levels`` check; ``make signoff`` runs them in turn.
- Why the pass-through's hold buffers nearly tripled on this tree was not traced.
