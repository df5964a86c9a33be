Production test hand-off
========================

The MXU cluster is tested through its JTAG port and its 16 scan chains. Every
flop outside the TAP is a mux-D scan flop on one of the chains. One March C-
controller in the top tests all 24 SRAMs together and keeps a pass/fail flag
for each. The TAP follows IEEE 1149.1 and sits on the chip's JTAG daisy chain,
with no boundary-scan register.

The hand-off holds three files:

.. list-table::
   :header-rows: 1

   * - file
     - written by
     - contents
   * - ``scan_chains.txt``
     - ``scripts/scan_sim.py``
     - every chain's cells in shift order
   * - ``test_vectors.txt``
     - ``scripts/test_vectors.py``
     - test-mode entry, scan flush, load and unload, MBIST start, poll and
       read, and the TAP checks, cycle by cycle
   * - ``test_vectors.json``
     - ``scripts/test_vectors.py``
     - the blocks of each run and the figures that the checks need

``make test-vectors`` writes all three into ``build/scripts/test`` from the
final netlists. The chain order of the present layout is also kept in
``runs/scan_chains.txt.gz``.

Pins and clocks
---------------

.. list-table::
   :header-rows: 1

   * - pin
     - in test
   * - ``tck``
     - 40 ns, asynchronous to the other clocks
   * - ``trst_n``
     - TAP reset, active low, asynchronous
   * - ``jtag_tms``, ``jtag_tdi``
     - driven after the falling edge of ``tck``, sampled on its rising edge
   * - ``jtag_tdo``
     - changes on the falling edge of ``tck``, low outside Shift-IR and
       Shift-DR
   * - ``clk``
     - 10 ns in scan shift, 1.111 ns for MBIST
   * - ``pclk``
     - driven with ``clk`` in phase in scan shift
   * - ``scan_en``
     - high to shift on every rising edge of ``clk``
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain c runs from ``scan_in[c]`` to ``scan_out[c]``

At power-up, assert ``rst_n``, ``presetn`` and ``trst_n`` together with the
clocks running. Hold ``presetn`` for at least 3 ``pclk`` cycles and ``rst_n``
for at least 8 ``pclk`` and 24 ``clk`` cycles. ``presetn`` may end before
``rst_n``.

TAP registers
-------------

The instruction register is 4 bits. It captures 0101 and holds IDCODE after
``trst_n`` or Test-Logic-Reset. Registers shift least significant bit first.
An instruction takes effect on the falling edge of ``tck`` in Update-IR, and an
update of TESTSETUP or MBIST on the falling edge in Update-DR. F is the number of
SRAMs, 4 x (``LANES`` + 1) + 4, which is 24 for the delivered four lanes.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - length
     - capture
     - update
   * - IDCODE
     - 0001
     - 32
     - 0x14D5_8001
     - none
   * - TESTSETUP
     - 0010
     - 8
     - bit 0 ``scan_mode``, other bits 0
     - bit 0 ``scan_mode``
   * - MBIST
     - 0011
     - F + 2 (26 with four lanes)
     - bit 0 done, bit 1 running, bits F+1:2 fail flags 0 to F-1
     - bit 0 start
   * - BYPASS
     - 1111 and every unused code
     - 1
     - 0
     - none

Every sequence below starts and ends in Run-Test/Idle. An instruction scan
takes TMS 1100, four shift cycles with TMS 0001 and then 10. A data scan of n
bits takes TMS 100, n shift cycles with TMS high on the last, and then 10.

Test-mode entry and scan
------------------------

``scan_mode`` holds every SRAM chip enable low and the APB and MBIST
handshakes inactive, so that no shifted pattern can write an SRAM. Enter
test mode as follows:

#. Run ``clk`` and ``pclk`` at 10 ns in phase, with ``trst_n`` high.
#. Load TESTSETUP into the instruction register.
#. Scan 0x01 into the data register. The capture shows the old value, 0x00.
#. Scan 0x01 again. The capture now reads 0x01, which confirms ``scan_mode``.
#. Raise ``scan_en`` and shift.

The TAP flops are clocked by ``tck`` and are on no chain, so ``scan_mode``
holds while you shift. The APB bridge takes ``scan_mode`` through two two-flop
synchronizers, ``u_regs.u_bridge.u_scan_pclk_sync`` on ``pclk`` and
``u_regs.u_bridge.u_scan_clk_sync`` on ``clk``, which take the new value on the
second ``pclk`` and ``clk`` edges after the update, long before the second scan
ends. Their four flops are on the chains. Every capture pattern must load all
four with 1 (``scan_mode`` set; ``QN`` low in the netlist). In capture they then
keep 1, the bridge neither passes an access to the core nor answers one, and no
flop captures a word from the other clock; the capture constraints rest on this
rule. To leave test mode, lower ``scan_en`` and scan 0x00 into TESTSETUP.
``trst_n`` and Test-Logic-Reset clear it as well.

Chain c has N flops, as given in the chain order file, and ``scan_out[c]``
shows the bit that was on ``scan_in[c]`` N cycles before. The lockup latches
add no cycle. Each flop's scan path leaves by its inverting output, so the
bit comes out inverted when N plus the chain's inverter count is odd. The
vector file already holds the expected bits.

Chain order file
----------------

The file starts with comment lines (``#``). One summary line per chain gives
its counts::

   # chain 7: 2709 flops, 1 lockup latches, 58 inverters

Every other line is one cell of a chain, in shift order from ``scan_in[c]``:

.. list-table::
   :header-rows: 1

   * - field
     - contents
   * - chain
     - 0 to 15
   * - position
     - 0 for the cell nearest ``scan_in[c]``
   * - kind
     - ``flop`` or ``latch`` (lockup latch)
   * - cell
     - library cell
   * - instance
     - flat instance name, with tile cells as ``u_tileT/NAME``

MBIST
-----

The run needs the cluster idle, with no job, no armed load descriptor and no
result waiting, which holds after a reset. Run ``clk`` at 1.111 ns.

#. Load MBIST into the instruction register.
#. Scan the MBIST register (F + 2 bits, 26 with four lanes) with bit 0 set.
   The update of bit 0 from 0 to 1 starts the run.
#. Poll with the same scan until bit 0 (done) is captured high. Keep bit 0
   set while polling, because an update with 0 ends the start request.
#. Scan once more with bit 0 clear. The capture gives done 1, running 0 and
   the fail flags. The update returns the start request, so that a later
   update to 1 starts a new run.

The fail flags read 0 until done. A run must finish within 30,000 ``clk``
cycles from the update of start to the capture of done.

.. list-table::
   :header-rows: 1

   * - fail flag, with L = ``LANES``
     - with four lanes
     - SRAM
   * - (L+1)t to (L+1)t+L-1
     - 5t to 5t+3
     - tile t, weight banks of lanes 0 to L-1
   * - (L+1)t+L
     - 5t+4
     - tile t, activation bank
   * - 4(L+1), 4(L+1)+1
     - 20, 21
     - top activation buffers 0 and 1
   * - 4(L+1)+2, 4(L+1)+3
     - 22, 23
     - top result SRAMs 0 and 1, each holding half of both result buffers

SRAM contents are undefined after a run. A ``trst_n`` during a run does not
stop it, and its done and flags can be read afterwards.

Vector file
-----------

``test_vectors.txt`` is plain text with one statement per line. Words are
separated by blanks, and a line that starts with ``#`` is a comment. Bit
strings are in time order, first character first, so a register's bits
appear least significant bit first.

.. list-table::
   :header-rows: 1

   * - statement
     - meaning
   * - ``block NAME`` ... ``end``
     - a named sequence
   * - ``clock clk|pclk|tck PERIOD``
     - clock period in ns, from the next half cycle
   * - ``clock pclk clk``
     - ``pclk`` driven with ``clk``, in phase
   * - ``set PIN 0|1``
     - drive ``rst_n``, ``presetn``, ``trst_n`` or ``scan_en`` at the next
       falling edge of ``clk``
   * - ``wait clk|tck N``
     - let N rising edges pass
   * - ``jtag TMS TDI TDO [NAME]``
     - one ``tck`` cycle per character. TMS and TDI are driven after the
       falling edge, and TDO is compared at the rising edge, 0, 1, or X for no
       compare. With a NAME the TDO bits seen are reported
   * - ``scan IN OUT [COUNT]``
     - one ``clk`` cycle, COUNT times. At the falling edge ``scan_out`` is
       compared with OUT, then IN is driven on ``scan_in``. Both have 16
       characters, chain 15 first, and OUT takes X for no compare
   * - ``mark NAME``
     - report the ``clk`` and ``tck`` cycle counts
   * - ``loop N`` ... ``endloop``
     - repeat the body until a pass with no mismatch, at most N times
       (a match loop)

An unknown output (X or Z) never matches 0 or 1. The blocks are replayed in
three runs, each from power-up:

.. list-table::
   :header-rows: 1

   * - run
     - blocks
   * - TAP
     - ``power_up``, ``tap``
   * - MBIST
     - ``power_up``, ``mbist``
   * - scan
     - ``power_up``, ``scan_entry``, ``scan_flush``, ``scan_load``,
       ``scan_unload``, ``scan_exit``

The ``tap`` block reads IDCODE after power-up, by instruction, after
Test-Logic-Reset (TMS high for five cycles) and after a ``trst_n`` pulse, and
checks the instruction capture and BYPASS with code 1111 and with an unused
code. ``scan_flush`` shifts zeros and then ones through every chain, for the
longest chain plus 64 cycles each. ``scan_load`` shifts in a marker of eight
ones, a zero, the chain number in four bits and a zero, followed by 0011
repeated, and ``scan_unload`` shifts it out with zeros behind it. The MBIST
loop polls at most as often as fits into 30,000 ``clk`` cycles, plus one.

Simulation on the netlists
--------------------------

The testbench ``tests/netlist/vector_tb.sv`` replays the vector file on the
flat netlist (the cluster netlist and the tile netlist) with the cells'
timing off. The SRAM model ``tests/netlist/fakeram_256x64.sv`` counts each
macro's accesses, and can stick one bit of one word of one macro for a
fault run. ``scripts/netlist_test.py`` runs the simulator, measures each
chain's length from the flush edge and from the marker, and compares it with
the chain order file. A run fails on any mismatch, unknown value, missing
report or time-out.

.. list-table::
   :header-rows: 1

   * - target
     - run
   * - ``make test-vectors``
     - trace the chains and write the vector file
   * - ``make test-tap``
     - TAP run
   * - ``make test-mbist``
     - MBIST run, every flag 0, each SRAM 2,560 accesses in the same cycles
   * - ``make test-mbist-faults``
     - MBIST with a stuck cell in each SRAM of ``MBIST_FAULTS`` (7 and 21),
       which must set that flag alone
   * - ``make test-scan``
     - scan run, and no SRAM access in scan mode
   * - ``make test-netlist``
     - all of the above

``TEST_TILE_NETLIST`` and ``TEST_CLUSTER_NETLIST`` select the netlists, by
default the final stage of each level, and ``TEST_OUT`` the output folder.
Each run leaves its log and a ``result.json`` in a folder of its own.

On the final netlists of the current build (``9_eco`` of both levels, run
``scan_sync_chains``) with the behavioral SRAM model, the runs gave:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - TAP
     - IDCODE 0x14D5_8001 in all four reads, capture 0101, BYPASS one bit
   * - MBIST
     - 24 flags 0, done captured 3,453 ``clk`` cycles after the update of
       start at a poll every 1,116 cycles, SRAM accesses from cycle 6 to
       2,568 in all 24 together
   * - MBIST with a stuck cell
     - flag 7 (tile 1, lane 2 weight bank) alone, and flag 21 (top
       activation buffer 1) alone
   * - scan
     - 16 chains holding all 43,387 flops but the 55 of the TAP, with 2,707
       to 2,709 flops each, every length equal to the chain order file by both
       measurements. 134,190 compares without a mismatch, and no SRAM access
