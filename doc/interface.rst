MXU cluster interface
=====================

The MXU cluster (``mxu_cluster``) takes weights and activation vectors from
the cluster DMA on a 256-bit load stream, computes the dot products of every
vector with the resident weight rows, and returns BF16 results on a 128-bit
result stream. You set up and start jobs through a 32-bit APB port on its own
clock. A 256-bit bus of the neighbor cluster passes through in two cycles.
Production test uses 16 scan chains, a March C- memory BIST and an IEEE
1149.1 test access port. The arithmetic and the job model are defined in the
*MXU cluster specification*. This document gives what you see at the ports
and registers, so that you can verify the cluster from outside.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - serves
   * - ``clk``
     - 1.111 ns (900 MHz), 10 ns in scan shift
     - load and result streams, pass-through bus, scan, all job logic
   * - ``pclk``
     - 10 ns
     - APB port
   * - ``tck``
     - 40 ns
     - JTAG port

``pclk`` and ``tck`` are asynchronous to ``clk`` and to each other. In scan
shift the tester drives ``clk`` and ``pclk`` at 10 ns in phase.

Each reset is an active-low input that may assert at any time, and its clock
must run while it is asserted. ``rst_n`` and ``presetn`` pass through two-flop
synchronizers, so their effect ends two or more cycles of their own clock
after the pin rises. A pulse of at least two cycles of the reset's clock
always gives the full reset, and a shorter one may be missed. ``trst_n``
resets the TAP asynchronously. What each reset does alone is given under
`Resets`_.

At power-up, assert all three resets together with the clocks running. Hold
``presetn`` for at least 3 ``pclk`` cycles, one more than a later APB reset
needs, because the ``clk`` side of the bridge's handshake starts unknown. Hold
``rst_n`` for at least 8 ``pclk`` and 24 ``clk`` cycles. ``presetn`` may end
before ``rst_n``. An access started in between waits with ``apb_pready`` low
until the core reset has ended, and then takes effect once on the reset state.

Ports
-----

Every functional output is driven from a flop, and no output depends
combinationally on an input. The reset value is the value while the reset of
that clock domain is asserted.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 12 42

   * - port
     - width
     - dir
     - clock
     - reset value
     - function
   * - ``clk``
     - 1
     - in
     - 
     - 
     - core clock
   * - ``rst_n``
     - 1
     - in
     - async
     - 
     - core reset, active low
   * - ``ld_valid``
     - 1
     - in
     - ``clk``
     - 
     - a load beat is offered
   * - ``ld_ready``
     - 1
     - out
     - ``clk``
     - 0
     - the cluster takes the offered beat
   * - ``ld_data``
     - 256
     - in
     - ``clk``
     - 
     - load beat
   * - ``ld_last``
     - 1
     - in
     - ``clk``
     - 
     - final beat of a descriptor
   * - ``res_valid``
     - 1
     - out
     - ``clk``
     - 0
     - a result beat is offered
   * - ``res_ready``
     - 1
     - in
     - ``clk``
     - 
     - the receiver takes the offered beat
   * - ``res_data``
     - 128
     - out
     - ``clk``
     - not reset
     - result beat, meaningful only with ``res_valid``
   * - ``res_last``
     - 1
     - out
     - ``clk``
     - 0
     - final beat of a job
   * - ``pt_in_valid``
     - 1
     - in
     - ``clk``
     - 
     - neighbor bus valid, west edge
   * - ``pt_in_data``
     - 256
     - in
     - ``clk``
     - 
     - neighbor bus data, west edge
   * - ``pt_out_valid``
     - 1
     - out
     - ``clk``
     - not reset
     - ``pt_in_valid`` two cycles later, east edge
   * - ``pt_out_data``
     - 256
     - out
     - ``clk``
     - not reset
     - ``pt_in_data`` two cycles later, east edge
   * - ``pclk``
     - 1
     - in
     - 
     - 
     - APB clock
   * - ``presetn``
     - 1
     - in
     - async
     - 
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - ``pclk``
     - 
     - APB control
   * - ``apb_paddr``
     - 12
     - in
     - ``pclk``
     - 
     - byte address
   * - ``apb_pwdata``
     - 32
     - in
     - ``pclk``
     - 
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - ``pclk``
     - 0
     - read data, zero outside the response cycle and while the APB reset
       is in effect. In a write's response cycle it is free.
   * - ``apb_pready``
     - 1
     - out
     - ``pclk``
     - 0
     - high for the one cycle that ends an access
   * - ``apb_pslverr``
     - 1
     - out
     - ``pclk``
     - 0
     - the access was refused, valid with ``apb_pready``
   * - ``tck``
     - 1
     - in
     - 
     - 
     - JTAG clock
   * - ``trst_n``
     - 1
     - in
     - async
     - 
     - TAP reset, active low
   * - ``jtag_tms``, ``jtag_tdi``
     - 1 each
     - in
     - ``tck`` rise
     - 
     - TAP mode select and data in
   * - ``jtag_tdo``
     - 1
     - out
     - ``tck`` fall
     - 0
     - TAP data out, low outside Shift-IR and Shift-DR
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - 
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - 16
     - in
     - ``clk``
     - 
     - chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``clk``
     - 
     - chain outputs, the last flop of each chain

The external share of each cycle at the ports is fixed by the requirement and
is constrained at the slow corner:

.. list-table::
   :header-rows: 1

   * - interface
     - external delay
   * - ``ld_*`` inputs
     - 600 ps of 1,111 ps
   * - ``res_*`` outputs
     - 500 ps of 1,111 ps
   * - ``pt_in_*``, ``pt_out_*``
     - 390 ps in, 390 ps out
   * - APB
     - 4 ns of 10 ns
   * - JTAG
     - 18 ns of 40 ns, ``jtag_tdo`` launched on the falling edge
   * - scan
     - 4 ns of 10 ns in shift

Streams
-------

Both streams follow one valid/ready rule. A beat passes on a rising edge of
``clk`` where valid and ready are both high. Once valid is high it stays high,
with data and last stable, until the beat passes. Ready may rise or fall in
any cycle, with or without valid. The only exception is a core reset, which
withdraws a result beat (see `Resets`_).

Load stream
~~~~~~~~~~~

Every load is framed by a descriptor that you write to ``LD_DESC`` over APB.
``ld_ready`` is high only while a descriptor is armed and its target can take
a beat. A beat offered with no descriptor armed waits. A descriptor ends after
its beat count or at a beat with ``ld_last``, whichever comes first. Ending
early at ``ld_last``, or reaching the count without ``ld_last``, sets
``STATUS.ld_error``. The beats of one descriptor may come with any gaps.

.. list-table::
   :header-rows: 1

   * - target
     - beat contents
     - address field
     - most beats taken
   * - 0 weights
     - bits 64w+63:64w to lane ``lane``\ +w of tile ``tile``, w = 0 to 3, lanes
       above ``LANES`` - 1 ignored
     - word address, plus one a beat
     - one a cycle
   * - 1 weight scales
     - byte b to entry addr+b of lane ``lane`` of tile ``tile``
     - 0 or 32, plus 32 a beat
     - one a cycle
   * - 2 activation data
     - bits 64w+63:64w to word addr+w of the filling buffer
     - word address, plus four a beat
     - one every four cycles
   * - 3 activation scales
     - byte b to entry addr+b of the filling buffer's scales
     - 0 or 32, plus 32 a beat
     - one a cycle

The weight word of lane l for row r and word w lies at address r x K + w of
that lane's bank, and the scales of row r start at entry r x E. Element and
scale layouts are in the specification, sections *Number formats* and
*Scales*. Send a vector as one activation data descriptor and one activation
scale descriptor, in either order. The vector is complete when both have
ended.

Result stream
~~~~~~~~~~~~~

Every pass yields one result word per lane. A result word holds the BF16
results of the four tiles for one vector v, row r and lane l, tile t in bits
16t+15:16t. Words leave in the order v, then r, then l, so a job gives
V x R x ``LANES`` words.

Words collect in two result buffers of 256 words. A buffer is closed once it
cannot take another pass of ``LANES`` words (at 256 words when ``LANES`` is
4, at 255 when it is 3 or 5), or when the job ends. A closed buffer is sent as
128-bit beats, the earlier word in bits 63:0. A buffer with an odd word count
ends with a beat whose bits 127:64 are zero. ``res_last`` marks the final beat
of every job. A buffer holding only part of a job is not sent before it is
full, so results can wait there while the job waits for vectors.

The stream can send a beat in every ``clk`` cycle, as it does with the beats
that wait after ``res_ready`` was low. The result SRAMs give one word a cycle,
so a job at full rate offers a beat every second cycle.

Holding ``res_ready`` low never loses a result. Once both buffers are closed
and unsent, the sequencer stops at the next pass boundary and the tiles wait.
The load stream keeps running, but an activation load waits once both
activation buffers hold vectors.

Pass-through bus
----------------

``pt_out_valid`` and ``pt_out_data`` repeat ``pt_in_valid`` and
``pt_in_data`` exactly two ``clk`` cycles later, on every bit and in every
state of the cluster, including every reset and scan capture, provided
``scan_en`` is low at both edges. Scan shift replaces the bus with scan data,
because both stages are on the chains. The stages have no reset, so the
outputs are known two cycles after the inputs are driven.

APB port
--------

The port follows AMBA APB with ``apb_pready`` and ``apb_pslverr`` and
without ``pprot`` or ``pstrb``. An access is carried into the ``clk`` domain
by a four-phase handshake, so every access has wait states. With ``clk`` at
its rated period and neither a reset nor ``scan_mode`` acting, it has exactly
four. The access then ends at the fifth rising edge of ``pclk`` after the edge
that ends its setup phase, where ``apb_pready`` is sampled high. This holds
for reads and writes, accepted or refused, at any phase of ``pclk`` against
``clk``. The next access can start its setup phase in the following cycle.
``apb_pready`` is high for one cycle, with ``apb_pslverr`` and, for a read,
``apb_prdata``. A refused write changes nothing, and a refused read returns
zero.

Registers
~~~~~~~~~

Registers are 32 bits at word addresses. An access to any other address,
unaligned ones included, reads zero and is refused. Fields not listed read
zero and ignore writes. A write to a read-only register is ignored without an
error, and ``CTRL`` reads zero.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 12 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D58_0001
     - identification
   * - 0x004
     - ``CTRL``
     - WO
     - 
     - bit 0 START, bit 1 CLEAR_ERR (clears ``ld_error`` and ``cfg_error``)
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 busy, bit 1 done, bit 2 ld_active, bit 3 ld_error, bit 4
       cfg_error, bits 15:8 vectors buffered
   * - 0x00C
     - ``JOB_FMT``
     - RW
     - 0
     - bits 2:0 format code, 0 to 6
   * - 0x010
     - ``JOB_K``
     - RW
     - 0
     - bits 8:0 words per row K, 1 to 256
   * - 0x014
     - ``JOB_R``
     - RW
     - 0
     - bits 8:0 rows R, 1 to 256
   * - 0x018
     - ``JOB_V``
     - RW
     - 0
     - bits 15:0 vectors V, 1 to 65,535
   * - 0x020
     - ``LD_DESC``
     - RW
     - 0
     - bits 1:0 target, bits 3:2 tile, bits 6:4 lane, bits 15:8 address,
       bits 24:16 beat count minus one
   * - 0x024
     - ``RES_COUNT``
     - RO
     - 0
     - result words sent since the last START, padding words not counted

The ``STATUS`` bits mean the following:

* busy is high from an accepted START until the job's last result word has
  been written to a result buffer. Words may still be on the stream when it
  falls.
* done rises with the fall of busy and is cleared by the next START.
* ld_active is high while a descriptor is armed.
* ld_error and cfg_error are sticky until CLEAR_ERR. An error raised in the
  same cycle as CLEAR_ERR stays set.
* vectors buffered counts complete vectors in the activation buffers, 0 to 2.

A job runs as follows. Load the weights and weight scales of every lane that
you use, write ``JOB_FMT``, ``JOB_K``, ``JOB_R`` and ``JOB_V``, and write START.
Activation vectors may be loaded before START (two at most wait) and while
the job runs. START is refused, and sets cfg_error, when K, R or V is zero,
when R x K > 256, or when R x E > 64 with E = ceil(K x n / 32) for n
elements per word. A job with a wrong format code cannot be set up, because
``JOB_FMT`` refuses code 7.

JTAG port
---------

The TAP follows IEEE 1149.1. ``jtag_tms`` and ``jtag_tdi`` are sampled on the
rising edge of ``tck``, and ``jtag_tdo`` changes on the falling edge. The
instruction takes effect on the falling edge in Update-IR, and TESTSETUP and
the MBIST start bit on the falling edge in Update-DR. The instruction register
is 4 bits, captures 0101 and holds IDCODE after reset. There is no
boundary-scan register.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x14D5_8001
   * - TESTSETUP
     - 0010
     - 8 bits, bit 0 ``scan_mode``, captures the current value
   * - MBIST
     - 0011
     - F + 2 bits, where F = 4 x (``LANES`` + 1) + 4 is the number of SRAMs
       (26 bits with four lanes). Update: bit 0 start. Capture: bit 0 done,
       bit 1 running, bits F+1:2 fail flags
   * - BYPASS
     - 1111 and every unused code
     - 1 bit

A March C- run starts when you update the MBIST register's bit 0 from 0 to 1.
It begins once the cluster is idle and takes well under the 30,000 ``clk``
cycles allowed. Poll until done is captured high, then read the fail flags,
which read zero until done. Each SRAM has one flag. With L = ``LANES``, flag
(L + 1)t + l is the weight bank of lane l in tile t (l = 0 to L - 1), flag
(L + 1)t + L is the activation bank of tile t, flags 4(L + 1) and 4(L + 1) + 1
are the top activation buffers and flags 4(L + 1) + 2 and 4(L + 1) + 3 the two
result SRAMs. With four lanes these are flags 5t + l, 5t + 4, 20 and 21, and 22
and 23.

Scan
~~~~

Set TESTSETUP bit 0 before scan. ``scan_mode`` holds every SRAM chip enable
low. APB accesses wait while it is set, until the chains shift: a shift loads
every flop outside the TAP, the APB bridge's among them. Chain c runs from
``scan_in[c]`` to ``scan_out[c]``. With ``scan_en`` high the chains shift on
every rising edge of ``clk``. Keep ``scan_en`` low in functional operation.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one register,
bank, buffer or stream.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Weight or weight-scale ``LD_DESC`` while a job still has vectors to
       receive
     - Refused. The running job never reads a bank that changes under it, and
       a stream with weights queued ahead of vectors cannot hang.
   * - Weight or weight-scale ``LD_DESC`` after the last vector of a busy job
       has arrived
     - Armed. Its beats wait with ``ld_ready`` low until busy falls.
   * - Activation descriptor while both activation buffers hold vectors
     - Armed. Its beats wait with ``ld_ready`` low until the broadcast of one
       buffer's vector has ended, and every other ``LD_DESC`` is refused
       meanwhile. With no job started, only a START on the weights already
       loaded or a core reset ends the wait, so load the next job's weights
       before the descriptor of a third vector.
   * - Activation load into the filling buffer while the other is broadcast
     - Free. The two buffers are separate SRAMs.
   * - ``LD_DESC`` while a descriptor is armed
     - Refused.
   * - ``JOB_FMT``, ``JOB_K``, ``JOB_R`` or ``JOB_V`` write while busy
     - Refused, values unchanged.
   * - START while busy
     - Refused, and cfg_error is not set.
   * - START and CLEAR_ERR in one write
     - When START is accepted, the errors clear and the job starts. When START
       is refused, CLEAR_ERR does nothing either.
   * - START while results of the previous job are still being sent
     - Accepted. The new job's words follow the old ones on the stream, and
       ``RES_COUNT`` counts both from the START. Read ``RES_COUNT`` after the
       old job's ``res_last`` if you need its count.
   * - Register reads at any time
     - Free. A read returns the state of one ``clk`` cycle during the access.
   * - MBIST start while a job runs, a descriptor is armed or results wait to
       be sent
     - The run waits until none of these holds, and nothing is refused while
       it waits, so the job and the descriptor can finish. Once the cluster
       has been idle for eight ``clk`` cycles, START and ``LD_DESC`` writes
       are refused and ``ld_ready`` is low until the run ends. With the cluster
       idle, this holds for an access that the core performs from the
       twelfth ``clk`` cycle after the falling ``tck`` edge in Update-DR that
       updates the start bit. An update of the start bit to 0 does not
       withdraw a request that the controller has taken.
   * - MBIST run with vectors in the activation buffers
     - The vectors, like the weights and every other SRAM word, are
       undefined afterwards. Run MBIST with no vector buffered, or reset the
       core after it, and reload the weights.
   * - MBIST start updated from 0 to 1 during a run
     - Held by the handshake. A second run starts when the first ends.
   * - Core reset that stops a run while the start bit stays 1
     - No new run starts. Update the start bit to 0 and then to 1.
   * - ``scan_mode`` set in functional operation
     - SRAM reads and writes stop. An APB access that ends before
       ``scan_mode`` acts has its real reply. Any other access waits with
       ``apb_pready`` low and ends once, with its reply, after ``scan_mode``
       clears, and the core performs it once. Set ``scan_mode`` only with the
       cluster idle, and reset the core after clearing it.
   * - ``res_ready`` low
     - The offered beat holds. The sequencer stops at the next pass boundary
       once both result buffers are closed, and no result is lost.
   * - ``ld_valid`` low within a descriptor
     - The descriptor stays armed with no time limit.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset alone
     - what it clears and what the ports show while it is asserted
     - after it ends
   * - ``rst_n``
     - Jobs, descriptors, activation and result buffers, ``RES_COUNT``,
       ``STATUS``, the job registers, and the done and fail flags of MBIST.
       The weight banks and weight scales are kept. ``ld_ready`` and
       ``res_valid`` are low from the third rising ``clk`` edge after
       ``rst_n`` falls, so a beat can still pass on the first three edges, and
       stay low until the internal reset has acted. An offered result beat is
       withdrawn. An APB access waits with ``apb_pready`` low. An access that
       the core has already performed finishes its handshake first, and the
       internal reset waits for it. The internal reset lasts at least four
       ``clk`` cycles. A running MBIST stops without done. An MBIST capture
       never shows done with fail flags that the reset has cleared. The TAP
       and the pass-through bus are unaffected.
     - A waiting APB access takes effect once, on the reset state. A load
       beat offered in the first cycle waits, because no descriptor is armed.
       The DMA must resend every descriptor that was cut.
   * - ``presetn``
     - The ``pclk`` side of the bridge. ``apb_pready`` and ``apb_pslverr`` are
       low. Registers, jobs and both streams run on.
     - An access cut off by the reset has taken effect once or not at all. An
       access started in the first ``pclk`` cycle waits until the bridge
       leaves reset and then completes normally.
   * - ``trst_n``
     - The TAP returns to Test-Logic-Reset with IDCODE selected, and
       TESTSETUP and the MBIST start bit clear, which ends scan mode. ``jtag_tdo`` is low. A running
       MBIST finishes.
     - The TAP follows ``jtag_tms`` from the first rising edge of ``tck``.
       The finished run's done and fail flags can be read through MBIST.
