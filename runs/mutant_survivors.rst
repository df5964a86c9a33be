Mutant survivors
================

The sign-off command's mutant check runs the cluster bench (twelve runs) against a draw
of mutants of the RTL, for the cluster and for the tile. Earlier draws left eight
survivors. Five of them now have tests that kill them; each test was run on the RTL
(passes) and on a copy of the design with the mutant built in (fails), and then
confirmed by the check. The tests were appended to existing runs, since the check runs
only the cluster bench, and add about 11 us of simulated time (about 5%).

.. list-table::
   :header-rows: 1

   * - survivor
     - test (``tb/mxu_tb_tests.svh``)
     - what the mutant does under it
   * - cluster, reset-pending hold (``mxu_rst.sv``)
     - run ``resets``: ``rst_n`` low for 8 cycles from 5 ns after the bridge takes a
       read; the registers must read as reset afterwards
     - STATUS, JOB_FMT, JOB_R and JOB_V keep their values
   * - cluster, ``scan_mode`` gate on the bridge's acknowledge
       (``mxu_apb_bridge.sv``)
     - run ``tap``: ``scan_mode`` rises after the core acknowledges a read and before
       the first ``pclk`` sample, and the read must wait until scan mode ends (tck is
       stretched once to reach that phase, ``jtag_align`` in ``tb/mxu_tb_jtag.svh``)
     - the read completes in scan mode
   * - cluster, reset value of a tile's ``mbist_run_q``; tile, the MBIST compare gate
       (``sram_256x64.sv``)
     - run ``mbist``: MBIST in scan mode, where every SRAM is held off and each
       compare sees a stale word, so all 24 fail flags must be set
     - flags 0xf07fff and 0xff7bde
   * - tile, zero flag of group 4 (``mxu_lane_unpack.sv``)
     - run ``specials``, last job ``infinity_rows_job`` (``tests/gen_cases.py``): E5M2,
       K = 1, R = 8, an infinity in element r of row r, against a zero vector (NaN)
       and a finite one (infinity)
     - NaN and infinity swapped on lane 0, row 4

The survivors of the draw in ``runs/make_signoff.rst`` are argued equivalent below.
For each, every cluster output was also dumped on every cycle of all twelve runs, on
the mutant and on the design, and the traces were equal; the same comparison shows
differences for the mutants that the tests kill. An argument is not a proof, and these
stay listed.

* Cluster 1, ``weight_ce`` of a lane in tile 0 held at 1 (``mxu_tile_ctrl.sv:161``).
  The enable is then high in every cycle, not only in reset. ``weight_we`` is
  unchanged, so the extra enables are reads that change no memory word, only the read
  register. The lane uses that register two cycles after a read that it asked for
  (three in the second INT8 half, where the address does not change), and no weight is
  written while a job runs. MBIST compares happen while its run signal is high, and the
  extra reads start only after the last compare has latched its data.
* Cluster 98, the bridge's ``if (accept)`` inverted for ``command_write``
  (``mxu_apb_bridge.sv:103``). ``command_write`` is used only in cycles with
  ``command_valid``; there the mutant holds the access bit as sampled one ``clk`` edge
  earlier. That bit changes only when ``pclk`` takes a new access, which needs the
  request low, and the request was still high two ``clk`` edges before; at 10 ns a
  ``pclk`` access cannot follow within 2.2 ns.
* Tile 94, bit 5 of ``act_scale_index`` held at 1 on a scale load
  (``mxu_tile_ctrl.sv:232``). This adds 32 to the index from the first idle cycle
  after a load. Every pass of a vector starts from ``job_go`` with the same format and
  K, so the writes of the first pass and the reads of later passes use the same entry.
  A vector with more than one pass has R >= 2, and R x E <= 64 then gives E <= 32, so no
  two used entries meet. With R = 1 the store is never read. Jobs with E = 32 in FP4,
  FP6, INT8 and FP8 pass on the mutant.
* Tile 20, the E5M2 term dropped in group 10's weight decode
  (``mxu_lane_unpack.sv:29``). Group 10 is inactive in E5M2, so its product is zero;
  only its sign changes, and the adder gives 0 for a zero term of either sign.
* Tile 3, ``is_fp8`` held at 0 in group 8's active term (``mxu_lane_organizer.sv:214``).
  Group 8 then counts as active in FP8, which can only raise NaN from its high block
  scale. The cluster gives an FP8 word equal low and high scales, so groups 0 to 7 raise
  the same NaN. It would show at the tile's own pins with unequal scales, which the
  cluster never drives; a bench of the tile alone would be needed to kill it.
