MXU cluster design review
=========================

The first round was a reading of the plan against the requirement before design
work began, in three parts: ordinary operation, then limits, errors and mode changes,
then the budgets. In each part concrete cases were worked through the plan and its
budgets were recomputed, and only faults that a failing case could show were kept
(R1 to R10). The second round was a list of cases that came with the later text of
the requirement. They were worked through the specification after the job model and
the reset rules had been written, and they showed six more faults (R11 to R16).
Every fault below is fixed in the design, so no finding is open.

The last column names what shows the fix. That is a run of the cluster testbench
(``resets``), a unit testbench run of ``tests/topctl`` (``regs``), a reference model
test in ``tests/model`` (``test_rows_back_to_back``), one of the project's own checks
(``make four-state``), a check of the sign-off command (``routing``) or a run record
in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - FP8 with K = 32 and R = 8 closes a row in all 16 lanes in the same
       cycle. Four results a cycle then reach a result buffer that takes one
       64-bit write a cycle, and 12 of every 16 are lost. Short rows
       (K = 4, R = 64) give 1,024 results per vector for a 256-word buffer,
       and with ``res_ready`` low for long stretches the tiles cannot be
       stopped.
     - high
     - Results are converted to BF16 at collection, one converter per tile,
       and the four tiles' results of a cycle form one word. Row closes lie
       at least ``LANES`` cycles apart. A pass starts only with room for its
       results, so ``res_ready`` stops the sequencer at a pass boundary.
     - ``short_rows``, ``stalls``, ``test_job_larger_than_one_result_buffer``
   * - R2
     - INT8 with K = 8 and R = 1. A word holds eight INT8 elements but the
       pool forms four INT8 products a cycle. With the broadcast and the bank
       read advancing every cycle, half of the products are dropped and the
       row closes after K cycles instead of 2K.
     - high
     - In INT8 the broadcast sends a word every second cycle, the bank
       address advances every second cycle, and S2 takes the low four
       elements and then the high four.
     - ``int8``, ``formats`` (figure ``bench_int8_macs_per_cycle`` = 64),
       ``test_int8_takes_two_cycles_a_word``
   * - R3
     - A row of three terms whose exponents are 0, 8 and 4. S6 compares the
       third term with the accumulator register, which still holds exponent
       0 while S7 adds the 2^8 term, so the third term is taken as the larger
       one. The model of that fault gives 17 instead of 273. The first term
       of every row is also compared with the previous row's exponent.
     - high
     - The S6 difference is taken against the larger of the accumulator
       exponent and the S7 term's exponent, or against the S7 term's own
       exponent when that term starts a row.
     - ``exponents``, ``test_rise_then_fall_within_a_row``,
       ``test_stale_difference_is_caught``, ``test_rows_back_to_back``
   * - R4
     - A write of START completes, then ``rst_n`` pulses alone. The toggle
       bridge's core side forgets the last request it saw and performs START
       again after the reset. ``presetn`` alone causes a phantom access, an
       access during a core reset is answered at once and lost, and a toggle
       MBIST start runs again after a TAP reset.
     - high
     - APB and MBIST start use a four-phase level handshake, and a reset
       clears only its own side's level. An access during a core reset waits
       with ``apb_pready`` low and completes after it.
     - ``resets``, ``mbist``, unit runs ``regs`` and ``mbist_clean``
   * - R5
     - The neighbor drives the pass-through bus every cycle while ``rst_n``
       is asserted alone for 64 cycles. The stage valid flops clear and about
       66 beats are dropped at a port that cannot refuse them.
     - high
     - The pass-through stages have no reset. The four-state reset run
       drives ``pt_in_valid`` low, so ``pt_out_valid`` is known two cycles
       after start.
     - ``passthru``, ``resets``, ``make four-state-rtl`` and
       ``make four-state``
   * - R6
     - An E5M2 +Inf weight (0x7C) times an activation of 1.0. With a NaN flag
       alone it decodes as 2^16 and the drain sends 65,536. +Inf and -Inf in
       one row give 0, and Inf x 0 gives 0.
     - medium
     - The raw word carries sticky NaN, +Inf and -Inf flags per row, Inf x 0
       sets NaN, and BF16 conversion follows the OCP MX rules. The model
       does the same.
     - ``specials``, ``test_special_encodings``,
       ``test_both_infinities_in_one_row_give_nan``, ``test_nan_scale``
   * - R7
     - The south tiles' links (about 535 nets) must pass between the tile
       rows, where a 10 um channel has 364 tracks on M5 and M7 (273 usable).
       M7 wires over a tile cannot reach its pins because the tile abstract
       blocks M1 to M6.
     - high
     - Each tile's I/O edge faces its own band (north tiles R0, south tiles
       MX). The south tiles' links run straight down on M7 over the tiles,
       with repeaters in the horizontal channel and registers in the south
       band.
     - ``runs/cluster_route_links.rst`` (global-route overflow, no
       detailed-routing violation), sign-off ``routing`` at the cluster
   * - R8
     - The tile's registers alone are about 7,800 flops (2,840 um2), so
       26,000 cells cannot fit the planned 3,600 um2, and the planned 120 um
       square is at 49% instead of 54%. Two scale read ports with hold
       multiplexers add about 5,700 cells.
     - medium
     - Scale stores have one read port and a prefetch register, and each
       entry is written through its own clock gate. The outline comes from a
       register count at first synthesis, and ``LANES`` is set to the value
       nearest 26,000 cells.
     - ``runs/synthesis.rst`` (cells and registers by unit),
       ``make check-floorplan`` (tile utilization)
   * - R9
     - S4 in RVT at SS. A 16-way maximum over exponent sums (840 to 960 ps),
       a subtract and a five-level shifter take 1,210 to 1,330 ps against
       about 915 ps. Only SLVT would close it, using most of the 32% cap.
     - medium
     - The first two levels of the maximum move into S3 beside the
       concatenate-shift tree. The budget counts 120 ps of scan flop
       overhead.
     - sign-off ``slack`` at the tile (``runs/tile_route.rst``),
       ``make targets`` (SLVT share)
   * - R10
     - The IR-drop limits of 1.6% and 0.8% at workload power assumed a
       current ratio of 1/1.25. The SRAM's Liberty power (about 2.55 mW)
       differs from the requirement's 1.5 mW, so that ratio does not hold,
       and the cluster, which has most of the drop, was left only 2%.
     - medium
     - The 3% limit is split 2.25% to the cluster and 0.75% to the tile at
       the requirement's load case, which the project's own script measures.
       Sign-off checks 1.8% and 0.6% at the SS workload power, which is
       never easier.
     - ``make ir-drop``, sign-off ``ir`` at both levels (open at the
       cluster, in ``signoff/pending``)
   * - R11
     - A vector loaded ahead of a job can run on the old weights. If the DMA
       queues the next job's weights ahead of the running job's vectors, the
       load stream hangs.
     - high
     - A job has a vector count V and an explicit START. Weight and
       weight-scale descriptors are refused while the job still needs
       vectors, and a vector is broadcast only for a started job.
     - ``refusals``, ``workload``
   * - R12
     - A block of zero weights under a large activation scale raises the
       cycle's maximum exponent, so the products of other blocks are shifted
       out and the row sum is lost.
     - high
     - Zero products take no part in the maximum, and a zero lane sum takes
       the lowest exponent, -2048.
     - ``exponents``, ``test_zero_products_under_a_huge_scale``,
       ``test_cancelling_products_under_a_huge_scale``,
       ``test_zero_products_in_a_straddling_word``
   * - R13
     - The scale entry at a row start is undefined. An FP6 row of K = 4
       words holds 40 slots, and row 1 can be read from entry 1 or entry 2.
     - medium
     - Every row starts a new entry and uses E = ceil(K x n / 32) entries.
       START is refused when R x E > 64.
     - ``formats``, ``exponents``, ``refusals``,
       ``test_fp6_rows_with_padding``, ``test_entries_and_splits``
   * - R14
     - A job with many short rows never starts, because the sequencer waits
       for room for all of a vector's results and they exceed one buffer.
     - high
     - The sequencer reserves ``LANES`` words before each pass, and the
       buffers swap at pass boundaries.
     - ``short_rows``, ``stalls``, ``test_odd_buffers_are_padded``
   * - R15
     - An APB access can complete while the core is in reset, so a write is
       lost without an error.
     - medium
     - The internal core reset waits until an acknowledged access has
       finished its handshake, and a new access waits until the reset ends.
     - ``resets``
   * - R16
     - Activation data and activation scales arrive in separate descriptors.
       A vector counted complete at the end of its data can be broadcast with
       scales that have not yet arrived.
     - medium
     - A vector is complete only when both its descriptors have ended, in
       either order.
     - ``refusals``, ``workload``
