MXU cluster specification
=========================

The MXU cluster is a matrix-vector engine for the OCP Microscaling (MX)
formats. Weights stay resident in per-lane weight banks, and activation
vectors stream through the cluster. Every lane computes the dot products of
one activation vector with the weight rows in its own bank. The cluster
(``mxu_cluster``) holds four identical hardened tiles (``mxu_tile``, instances
``u_tile0`` to ``u_tile3``) and the top-level logic. It runs on one core clock
``clk`` at 900 MHz, has its APB register port on ``pclk`` and its IEEE 1149.1
test access port on ``tck``, and carries full scan and a March C- memory BIST.

The lane arithmetic follows *Hybrid Bit-parallel and -serial Processing for
Flexible Precision AI Accelerator* (the reference thesis), section 2.6 and table 4.1, in bit-parallel form only:
significands are cut into 2-bit slices, a pool of 2-by-2-bit primitive
multipliers forms every partial product, and a concatenate-shift tree joins
them, so one pool serves every element width.

RTL freeze
----------

The RTL is frozen at commit ``2e63a97``, the last commit that changed ``rtl/``: both
levels are routed from it, the cluster bench, its coverage and its mutants pass on it
at both levels, and the routed cluster called for no change to it (the links between
the bands were closed in the layout). A later change to the RTL needs a reason from a
report, a review or a failing test, and is named in the commit that makes it.

Number formats
--------------

Elements follow the OCP Microscaling Formats (MX) Specification, version 1.0,
section 5. One format is used for both operands of a job.

.. list-table::
   :header-rows: 1

   * - code
     - format
     - bits
     - elements per 64-bit word
     - products per cycle
     - primitives per product
   * - 0
     - FP8 E4M3
     - 8
     - 8
     - 8
     - 4
   * - 1
     - FP8 E5M2
     - 8
     - 8
     - 8
     - 4
   * - 2
     - FP6 E2M3
     - 6
     - 10 (bits 59:0, bits 63:60 ignored)
     - 10
     - 4
   * - 3
     - FP6 E3M2
     - 6
     - 10 (bits 59:0, bits 63:60 ignored)
     - 10
     - 4
   * - 4
     - FP4 E2M1
     - 4
     - 16
     - 16
     - 1
   * - 5
     - INT8
     - 8
     - 8
     - 4
     - 16
   * - 6
     - INT4
     - 4
     - 16
     - 16
     - 4

Code 7 is reserved. Writing it to ``JOB_FMT`` is refused with ``apb_pslverr``.
Element i of a word occupies bits ``[w*i+w-1 : w*i]`` for element width w.

Every element is decoded to a sign s, an unsigned integer significand M and
the exponent E of the significand's least significant bit, so that its value
is (-1)^s x M x 2^E.

.. list-table::
   :header-rows: 1

   * - format
     - bias
     - normal (e > 0): M, E
     - subnormal (e = 0): M, E
     - special encodings
   * - E4M3
     - 7
     - 8 + m, e - 10
     - m, -9
     - S.1111.111 is NaN, no infinity
   * - E5M2
     - 15
     - 4 + m, e - 17
     - m, -16
     - S.11111.00 is infinity, S.11111.{01,10,11} is NaN
   * - E2M3
     - 1
     - 8 + m, e - 4
     - m, -3
     - none
   * - E3M2
     - 3
     - 4 + m, e - 5
     - m, -4
     - none
   * - E2M1
     - 1
     - 2 + m, e - 2
     - m, -1
     - none

INT8 is a two's complement integer scaled by 2^-6, as MXINT8 in the OCP
specification, so M = abs(v) (0 to 128) and E = -6. INT4 is not defined by the
OCP specification. Here it is a two's complement integer from -8 to 7 scaled by
2^-2, so M = abs(v) and E = -2. The input organizer converts both integer
formats to sign and magnitude.

Scales
------

Every block of 32 elements carries one E8M0 scale X, whose value is
2^(X - 127). X = 0xFF is NaN and makes every product of its block NaN, whatever
the elements are.

Every row starts a new scale entry. A row of K words in a format with n
elements per word holds K*n element slots (FP6 rows may end in padding slots,
which software fills with zeros) and uses E = ceil(K*n/32) scale entries.
Slot j of a row uses the row's entry floor(j/32). The activation vector uses the
same layout, with its own E entries. Because n is at most 16, a word covers at
most two entries. The entry of the word's first element is called its low
scale and the entry of its last element its high scale.

Each scale store has 64 entries, so a job must satisfy R x E <= 64 for the
weight scales, besides R x K <= 256 for the weight bank and K <= 256. ``START``
is refused with ``apb_pslverr`` when either bound is broken.

.. list-table:: Entries per row and the largest R
   :header-rows: 1

   * - format
     - E for K words
     - R when K = 4
     - R when K = 32
   * - FP8, INT8
     - ceil(K/4)
     - 64
     - 8
   * - FP6
     - ceil(10K/32)
     - 32 (E = 2)
     - 6 (E = 10)
   * - FP4, INT4
     - ceil(K/2)
     - 32
     - 4

Lane arithmetic
---------------

The arithmetic is exact except where truncation is stated. The reference model
defines every bit, and the RTL must equal it.

Products. For each element pair i, the product has sign sa xor sb, magnitude
Mp = Ma x Mb (at most 16 bits) and exponent Ep = Ea + Eb + (Xa - 127) +
(Xb - 127), where Xa and Xb are the scales of the two elements' blocks.

Special products. A product is NaN when either element is NaN, either scale is
0xFF, or one element is an infinity and the other is zero. It is +Inf or -Inf
when an infinity meets a finite non-zero element or another infinity, with the
sign of the product.
Special products contribute nothing to the sum. A lane keeps sticky NaN, +Inf
and -Inf flags for the row.

Maximum. Emax is the largest Ep among the non-special products with Mp != 0.
Zero products take no part in it, so a block of zero weights under a large
scale never lowers the precision of the rest of the row. When every product of
a cycle is zero or special, the cycle's sum is zero.

Alignment. Each non-zero, non-special product is placed in a 24-bit field as
Mp x 2^8 and shifted right by Emax - Ep, truncating the bits shifted out (a
shift of 24 or more gives zero). The signs are then applied and the up to 16
terms added exactly into a two's complement lane sum S whose least
significant bit has exponent Emax - 8. The magnitude of S never exceeds 2^24 (four
INT8 products), so 26 bits hold it.

Normalize. The magnitude abs(S) is shifted left until its leading
one stands in bit 28, and the exponent is lowered by the same count. The term
T is the signed value of that 29-bit magnitude, and Et its least significant
bit's exponent. A zero sum gives T = 0 and Et = -2048, the lowest exponent, so a
zero term never raises the accumulator's exponent.

Accumulate. The accumulator holds a 40-bit two's complement value A and the
exponent Ea of its least significant bit (12-bit two's complement). The first
term of a row loads A = T and Ea = Et. Every later term is added as follows,
with d = Et - Ea:

* d >= 0: A = T + (A >>> d) and Ea = Et;
* d < 0: A = A + (T >>> -d), and Ea is unchanged.

``>>>`` is an arithmetic right shift (rounding toward minus infinity); a shift
by 40 or more leaves only the sign. The exponent difference is computed and
registered in S6, one cycle before the add. It is taken against the exponent
that the accumulator will hold after the add then in S7, that is the larger of
Ea and that term's exponent, or the S7 term's own exponent when that term
starts a row. A row never overflows the accumulator: every term's magnitude is
below 2^29 in the accumulator's frame, and a row has at most 512 terms.

Raw result. When a row's last term has been added the lane emits a 64-bit raw
result word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39:0
     - A, two's complement
   * - 51:40
     - Ea, two's complement
   * - 52
     - NaN flag
   * - 53
     - +Inf flag
   * - 54
     - -Inf flag
   * - 63:55
     - zero

BF16 conversion. The drain converts each raw result to BF16:

* NaN flag, or both infinity flags: 0x7FC0;
* +Inf flag alone: 0x7F80; -Inf flag alone: 0xFF80;
* A = 0: 0x0000;
* otherwise the sign of A and abs(A) x 2^Ea rounded to nearest, ties to even, to
  8 significant bits (fewer in the subnormal range, down to 2^-133). A value
  that rounds to 2^128 or more becomes the signed infinity, and one that rounds
  to zero becomes a zero of the same sign.

Job model
---------

A job is set up over APB with the format, the row length K in words (1 to 256),
the row count R and the vector count V, and is started by writing ``START``.
Weights must be loaded before ``START``. Activation vectors may be loaded
before and during the job.

Each vector is processed in R passes. Pass r computes row r of every lane
against the vector. Pass 0 consumes the vector as it is broadcast from the top
and records it, with its scales, into each tile's activation bank. Passes 1 to
R-1 replay it from the activation bank, so the broadcast wires toggle once per
vector. In INT8 a word holds eight elements and the pool forms four INT8
products per cycle, so every word takes two cycles (low four elements, then high
four), the broadcast sends a word every second cycle and the weight bank is read
every second cycle. A pass takes K cycles, or 2K in INT8.

The weight word of lane l for row r and word w is at address r x K + w of lane
l's weight bank. Weight scales of row r start at entry r x E of the lane's
scale store.

A row's last word closes the accumulator, and the next row's first word starts
it in the next cycle, with no bubble. Every lane then has one raw result. Each
tile sends lane j's result in the j-th cycle after the close, so row closes must
lie at least ``LANES`` cycles apart. The sequencer inserts idle cycles between
passes shorter than that.

The job ends after V x R passes, when the last result has been written to a
result buffer. ``STATUS.busy`` then falls. Only then can weights and weight
scales be loaded again.

Results
-------

The drain converts the four tiles' results of one cycle to BF16 and writes them
as one 64-bit word to the filling result buffer: tile t's result in bits
``[16t+15:16t]``. A result word therefore holds (vector v, row r, lane l) for
tiles 0 to 3, and words leave in the order v, r, l. Each result buffer holds 256
words (1,024 results). The two buffers share the two result SRAMs, and the
words of each buffer alternate between them, so that a fill at one word a cycle
leaves one SRAM free for a read in every cycle. A read yields to a write.

Before each pass the sequencer reserves ``LANES`` words in the filling buffer,
counting words still in flight. When the filling buffer cannot take another
pass, or the job has ended, it is closed and handed to the stream, which sends
the closed buffers in turn, the next from the cycle after the last read of the
one before. The next fill may begin in a buffer that is still being sent once
the stream has read past the words that it reserves; otherwise the sequencer
waits at the pass boundary. ``res_ready`` low therefore stops the sequencer at a pass boundary
once both buffers are full, and never loses a result. A job with any number of
rows runs, since the buffers swap at pass boundaries.

The stream sends a closed buffer one 128-bit beat for every two words: the
earlier word in bits 63:0. A buffer with an odd word count is padded with a zero
word. ``res_last`` marks the final beat of a job.

Loads
-----

The load stream carries 256-bit beats. A load descriptor, written to
``LD_DESC``, names the target, the tile, the lane, the start address and the beat
count. ``ld_ready`` is high only while a descriptor is armed and its target can
take a beat. A descriptor ends after its beat count or at a beat with
``ld_last``, whichever comes first; ending at ``ld_last`` early, or reaching the
count without ``ld_last``, sets ``STATUS.ld_error``.

.. list-table::
   :header-rows: 1

   * - target
     - beat contents
     - address
     - rate
   * - 0 weights
     - word w (bits 64w+63:64w) to lane lane+w of the tile, w = 0 to 3, lanes
       beyond ``LANES`` - 1 ignored
     - word address, advancing by one a beat
     - one beat a cycle
   * - 1 weight scales
     - 32 scales, byte b to entry addr+b of the named lane
     - entry 0 or 32, advancing by 32 a beat
     - one beat a cycle
   * - 2 activation data
     - four words, word w to address addr+w of the filling buffer
     - word address, advancing by four a beat
     - one beat every four cycles
   * - 3 activation scales
     - 32 scales to the filling buffer's scale store
     - entry 0 or 32, advancing by 32 a beat
     - one beat a cycle

Weight and weight-scale descriptors are refused with ``apb_pslverr`` while a job
still has vectors to receive, so that a stream in which the next weights stand
ahead of the running job's vectors cannot hang. A weight descriptor written once
all vectors have arrived is armed, and its beats wait with ``ld_ready`` low
until the job ends.

An activation vector is complete when both its data descriptor and its scale
descriptor have ended, in either order. The filling buffer and its scale store
then become full together and the other buffer, once empty, starts to fill.
A vector is broadcast only for a started job that still needs vectors, when it
is complete, the tiles are at a pass boundary and the filling result buffer has
room. Vectors that arrive before ``START`` wait in the buffers.

Registers
---------

The registers are 32 bits wide at word addresses in a 4 KiB window. Accesses
to other addresses read zero and are refused with ``apb_pslverr``. Fields not
listed read zero. A write to a read-only register is ignored without an error,
and ``CTRL`` reads zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4D58_0001
   * - 0x004
     - CTRL
     - WO
     - bit 0 START, bit 1 CLEAR_ERR
   * - 0x008
     - STATUS
     - RO
     - bit 0 busy, bit 1 done (since START), bit 2 ld_active, bit 3 ld_error,
       bit 4 cfg_error, bits 15:8 vectors buffered (0 to 2)
   * - 0x00C
     - JOB_FMT
     - RW
     - bits 2:0 format code
   * - 0x010
     - JOB_K
     - RW
     - bits 8:0 words per row, 1 to 256
   * - 0x014
     - JOB_R
     - RW
     - bits 8:0 rows, 1 to 256
   * - 0x018
     - JOB_V
     - RW
     - bits 15:0 vectors, 1 to 65,535
   * - 0x020
     - LD_DESC
     - RW
     - bits 1:0 target, bits 3:2 tile, bits 6:4 lane, bits 15:8 address,
       bits 24:16 beat count minus one
   * - 0x024
     - RES_COUNT
     - RO
     - result words sent since START

A write to JOB_* or a START while ``busy`` is refused with ``apb_pslverr`` and
changes nothing. An ``LD_DESC`` write while a descriptor is armed is refused.
A START with K or R or V zero, or breaking the bounds under Scales, is refused
and sets ``cfg_error``. A refused ``CTRL`` write leaves CLEAR_ERR undone, and an
error raised in the same cycle as CLEAR_ERR stays set. ``RES_COUNT`` is cleared
by START and counts every result word sent after it, padding words excluded.

Reset
-----

``rst_n``, ``presetn`` and ``trst_n`` are asynchronous active-low inputs.
``rst_n`` and ``presetn`` are synchronised by two-flop synchronisers, and the
core and APB logic resets synchronously, because no scan flop of the kit has an
asynchronous reset. Only the TAP uses asynchronous reset flops. Each clock runs
while its reset is asserted. At power-up all three resets are asserted together,
and ``rst_n`` stays asserted for at least 8 ``pclk`` cycles and 24 ``clk``
cycles, so that the APB bridge has settled before the core reset is taken.

Core reset alone clears jobs, loads, buffers, results and registers, and stops
a running MBIST without setting done. While it
is asserted ``ld_ready`` and ``res_valid`` are low, and an APB access waits with
``apb_pready`` low until the reset has ended and then takes effect once on the
reset state. An access that the core side has already performed when the reset
asserts finishes its handshake first, and the internal core reset waits for it.

APB reset alone clears the bridge's ``pclk`` side. An access cut off by it takes
effect once or not at all.

TAP reset alone returns the TAP to Test-Logic-Reset with IDCODE in the
instruction register and clears TESTSETUP, which ends scan mode. A running
MBIST finishes.

The pass-through stages have no reset and pass data through every reset.

Pass-through bus
----------------

``pt_in_valid`` and ``pt_in_data`` reach ``pt_out_valid`` and ``pt_out_data``
through two flop stages, stage A near the west edge and stage B near the east
edge, so the latency is exactly two cycles on every bit in every state of the
cluster except scan shift.

Test
----

Scan. Every flop except those clocked by ``tck`` is a mux-D scan flop on one of
16 chains. Chain c runs from ``scan_in[c]`` through a placement-ordered segment
of the top, then segment c mod 4 of tile c/4, to ``scan_out[c]``. In shift mode
the tester drives ``clk`` and ``pclk`` at 10 ns in phase. A lockup latch sits
wherever a chain crosses from one clock tree branch or domain to another.

Test setup. The TESTSETUP register drives ``scan_mode``, which holds every SRAM
chip enable low and stops the APB bridge from passing an access to the core or
answering one. Clock gates' test enables are tied to ``scan_en``.

MBIST. One March C- controller drives every SRAM, 4(L+1) + 4 of them with
L = ``LANES`` (24 with four lanes), in parallel through a broadcast command bus,
with a compare stage and sticky fail flag beside each SRAM. The sequence is
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0) over 256
addresses, with all-zero and all-one words. It starts once the
cluster is idle (no job, no armed descriptor, no result waiting to be sent).
Which START and ``LD_DESC`` writes are refused while a run waits or runs is
given once, in the *MXU cluster interface*, section *Where requests meet*.
SRAM contents, buffered vectors included, are undefined afterwards.

.. list-table:: MBIST fail flags
   :header-rows: 1

   * - flag, with L = ``LANES``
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

TAP. IEEE 1149.1 with a 4-bit instruction register that captures 0101 and
resets to IDCODE. The instruction and the data registers' parallel outputs
(TESTSETUP and the MBIST start bit) update on the falling edge of ``tck`` in
Update-IR and Update-DR, and TDO changes on the falling edge. There is no
boundary-scan register, because the cluster has no pads.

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
     - 8 bits, bit 0 ``scan_mode``
   * - MBIST
     - 0011
     - F + 2 bits, F = 4(L+1) + 4 SRAMs (26 bits with four lanes): update
       bit 0 start; capture bit 0 done, bit 1 running, bits F+1:2 fail flags
   * - BYPASS
     - 1111 and every unused code
     - 1 bit

An MBIST run starts when bit 0 is updated from 0 to 1, through a four-phase
level handshake into the ``clk`` domain.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
   * - core clock and reset
     - north, centre
     - ``clk``, ``rst_n``
   * - load stream
     - north
     - ``ld_valid``, ``ld_ready``, ``ld_data[255:0]``, ``ld_last``
   * - result stream
     - north
     - ``res_valid``, ``res_ready``, ``res_data[127:0]``, ``res_last``
   * - pass-through in
     - west
     - ``pt_in_valid``, ``pt_in_data[255:0]``
   * - pass-through out
     - east
     - ``pt_out_valid``, ``pt_out_data[255:0]``
   * - APB
     - south
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
       ``apb_pready``, ``apb_pslverr``
   * - JTAG
     - south
     - ``tck``, ``trst_n``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
   * - scan
     - south
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

Both streams are valid/ready: a beat passes in a cycle where valid and ready
are both high, and valid, once high, stays high with its data stable until the
beat passes. Every functional output is driven from a flop. ``jtag_tdo`` is low
outside the Shift-IR and Shift-DR states.

Structure
---------

``LANES`` (lanes per tile) is a parameter of the package ``mxu_pkg``, planned
at 4 and allowed from 3 to 5. It is never overridden at an instance.

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - bank address, broadcast word registered at the tile boundary
   * - S1
     - SRAM read data registered next to the SRAM pins
   * - S2
     - input organizer (unpack by format, select scales) and primitive
       generator (64 products of 2-bit slices)
   * - S3
     - concatenate-shift tree, exponent add (elements and both scales), first
       two levels of the maximum-exponent tree
   * - S4
     - last levels of the maximum, shift amounts, alignment of each product
   * - S5
     - lane adder (carry-save tree and final adder)
   * - S6
     - normalize, and the registered exponent difference against the
       accumulator's next exponent
   * - S7
     - accumulate: shift of the smaller term, 40-bit add
   * - S8
     - raw result register

The pool is 64 primitives of 2 by 2 bits in 16 groups of four. A group forms
one 4-by-4-bit product from two slices of each operand (FP8, FP6 and INT4 use
one group per product; FP4 uses one primitive of each group). In INT8, four
groups join into one 8-by-8-bit product through one more level of the
concatenate-shift tree.

The lane module ``mxu_lane`` has these ports. Its inputs are the S1 registers;
its result is an S8 register.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``in_valid``
     - 1
     - a word (or an INT8 half word) enters S2
   * - ``in_fmt``
     - 3
     - format code, stable during a job
   * - ``in_half``
     - 1
     - INT8: 0 takes elements 0 to 3, 1 takes elements 4 to 7
   * - ``in_first``, ``in_last``
     - 1 each
     - the word opens or closes a row (in INT8 on the first half and the last
       half)
   * - ``in_weight``, ``in_act``
     - 64 each
     - the weight and activation words
   * - ``in_wscale_lo``, ``in_wscale_hi``
     - 8 each
     - weight low and high scales of the word
   * - ``in_ascale_lo``, ``in_ascale_hi``
     - 8 each
     - activation low and high scales of the word
   * - ``in_split``
     - 5
     - elements 0 to in_split-1 use the low scales, the rest the high ones
   * - ``out_valid``
     - 1
     - one cycle, with the row's raw result
   * - ``out_result``
     - 64
     - raw result word

Tile
~~~~

A tile holds ``LANES`` lanes, one weight bank (``sram_256x64``) and one weight
scale store per lane, one activation bank and its scale store, the tile
controller and the boundary registers. Every tile input lands on a flop and
every tile output leaves from a flop.

.. list-table:: ``mxu_tile`` ports
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``clk``
     - 1
     - core clock
   * - ``rst_n``
     - 1
     - synchronous reset, active low, from the top's reset tree
   * - ``wr_valid``
     - 1
     - a load beat for this tile
   * - ``wr_target``
     - 1
     - 0 weight words, 1 weight scales
   * - ``wr_lane``
     - 3
     - first lane (weights) or the lane (scales)
   * - ``wr_addr``
     - 8
     - word address, or first scale entry
   * - ``wr_data``
     - 256
     - the beat
   * - ``act_valid``
     - 1
     - a broadcast word
   * - ``act_data``
     - 64
     - the word
   * - ``act_scale_lo``, ``act_scale_hi``
     - 8 each
     - the word's low and high activation scales
   * - ``job_fmt``
     - 3
     - format code
   * - ``job_k``
     - 9
     - words per row
   * - ``job_entries``
     - 7
     - scale entries per row, E
   * - ``job_go``
     - 1
     - start a pass in this cycle
   * - ``job_first``
     - 1
     - with ``job_go``: pass 0 of a vector, which also resets the bank pointers
   * - ``out_valid``
     - 1
     - a raw result
   * - ``out_data``
     - 64
     - raw result of lane j in the j-th cycle after a row closes
   * - ``mbist_run``
     - 1
     - the SRAMs follow the command bus
   * - ``mbist_clear``
     - 1
     - clear the fail flags
   * - ``mbist_read``, ``mbist_write``
     - 1 each
     - read or write at ``mbist_addr``
   * - ``mbist_addr``
     - 8
     - address
   * - ``mbist_data``
     - 1
     - data background of a write (all zero or all one)
   * - ``mbist_expect``
     - 1
     - expected background of a read, given with the read
   * - ``mbist_fail``
     - LANES+1
     - sticky fail flags, weight banks then activation bank
   * - ``scan_en``, ``scan_mode``
     - 1 each
     - scan shift enable, test setup
   * - ``scan_in``, ``scan_out``
     - 4 each
     - the tile's four chain segments

A pass starts with ``job_go`` at the tile pins. In pass 0 (``job_first``) the
top drives ``act_valid`` with word 0 in the same cycle as ``job_go`` and the
following words at one a cycle (every second cycle in INT8), and the tile takes
a word on each ``act_valid``. In later passes the tile reads its activation bank
at the same rate. The top never starts a pass before the previous one has
taken all its words, nor less than ``LANES`` cycles after it.

Top level
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``u_load``
     - load descriptor, beat routing, ``ld_ready``
   * - ``u_act_buf``
     - activation ping-pong pair (two SRAMs) and their scale stores
   * - ``u_seq``
     - job sequencer and broadcast pipeline
   * - ``u_drain``
     - result collection, four BF16 converters, the two result-buffer SRAMs
       and the result stream
   * - ``u_regs``
     - APB bridge and the register file in the ``clk`` domain
   * - ``u_tap``
     - TAP controller, IR, IDCODE, BYPASS, TESTSETUP and MBIST registers
   * - ``u_mbist``
     - March C- controller
   * - ``u_passthru``
     - the two pipeline stages of the neighbor bus
   * - ``u_rst``
     - reset synchronisers and the tiles' reset pipeline

The APB bridge uses a four-phase level handshake. The ``pclk`` side raises a
request and holds it, with APB holding address and data stable. The ``clk``
side acts only on a request with its acknowledge low, raises the acknowledge,
and drops it once the request has fallen. While ``scan_mode`` is set, the
``clk`` side takes no request and the ``pclk`` side gives no answer, and both
levels keep their state, so an access caught by scan mode is performed and
answered once. The MBIST start from the TAP uses the
same handshake. Only these two handshakes, the MBIST done flag and the fail
flags (one per SRAM) cross between clock domains.

SRAMs sit behind one wrapper ``sram_256x64`` around the kit's ``fakeram_256x64``
(16.72 x 42 um, pins on one edge on M4, typical view only). The wrapper holds
the read-data register (S1), the MBIST multiplexer and the compare stage with
its sticky fail flag. Clock gates (``clock_gate``, the kit's ICG cell) and
two-flop synchronisers (``sync_2ff``) have one wrapper each.
