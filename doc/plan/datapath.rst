Data path
=========

The data path takes input beats into an overlap buffer, hands 64-word blocks to the forward
transform, keeps the bins of each block in a banked bin buffer, corrects every bin together with
its mirror bin, and hands the corrected bins to the inverse transform in bit-reversed order. The
DAC stage rounds the time samples to 8 bits and drops the overlap. The transforms are described in
*Transforms*, and the arithmetic and word lengths in *Number formats*. Every unit here runs on
dsp_clk with the synchronous reset ``rst`` of that domain.

=====================  =========================  =============================================
Instance               Module                     Memories
=====================  =========================  =============================================
u_overlap_buffer       ``overlap_buffer``         ``u_ram``
u_bin_buffer           ``bin_buffer``             ``u_x_low``, ``u_x_high``, ``u_y_low``, ``u_y_high``
u_mirror_crossbar      ``mirror_crossbar``        none
u_correction           ``correction``             none
u_coefficient_store    ``coefficient_store``      ``u_c_low``, ``u_c_high``
u_dac_output           ``dac_output``             none
u_rx_passthrough       ``rx_passthrough``         none
=====================  =========================  =============================================

Every memory is an ``sram_1r1w_64x64`` with both ports on dsp_clk. Read data appears in the cycle
after the read and a write is visible to a read in the next cycle, so a word can be read one cycle
after it is written at the earliest. A read and a write of one word in the same cycle is a fault,
and the wrapper asserts against it.

Overlap buffer
--------------

Input beat b (two samples) is stored at word b mod 64 of ``u_ram``, bits 39:0. Block n reads the 64
beats 48n - 16 to 48n + 47 in order, one word per cycle, and its reads of words 0 to 47 are the last
reads of those beats. Words 48 to 63 are read again as the overlap of block n + 1. A word is
released in the cycle of its last read.

The buffer counts held words, which are accepted beats not yet released. ``samp_ready`` is a flop
that is high when ``accept_enable`` is high and a word will be free in the next cycle. Both
outcomes of a transfer are prepared from registered counts, so ``samp_valid`` passes one gate and
a multiplexer before it reaches a flop. A block starts when its 48 new beats have been accepted and
the previous block has issued its last read, and it reads its word 0 in the same cycle. Its last
beat is written in the cycle after its transfer and read 63 cycles after the start. The block
words come straight from the macro output, because the forward transform registers them on entry.
``block_valid``, ``block_first`` and ``launch`` are flops, and ``launch`` equals ``block_first``.

With continuous input a block starts every 64 cycles and the buffer takes 48 beats in each 64
cycles. The 48 new beats of the next block are all accepted within 49 cycles of a block's start,
about 15 cycles before the next start, and ``samp_ready`` is low for the rest of the block.

After reset the 16 overlap words of the first block count as held and are never read. The buffer
supplies zeros for words 0 to 15 of that block, so the first 16 new beats wait for those words
exactly as later beats wait for real overlap.

Bin buffer
----------

Word packing
~~~~~~~~~~~~

Each bank holds two blocks, block n in the address half n mod 2 (address bit 5). A position p of a
bank is bin p of X-low and Y-low, and bin p + 64 of X-high and Y-high. Positions p and 64 - p share
a word, and so do positions 0 and 32. Position p is in word p for p below 32 and in word
(64 - p) mod 32 above, in bits 31:0 below 32 and bits 63:32 from 32 up. Every write uses the mask
of its half, one bin per bank per cycle.

This packing puts bin k and bin 128 - k at one address in both X banks, because X-low position k
and X-high position 64 - k map to the same word. The crossbar picks the halves. The split packing
(p with p + 32) was evaluated as well and costs one cycle more of correction lag.

Schedule
~~~~~~~~

The forward transform writes X-low and X-high position bitrev6(t) in cycle t of a block. The
correction reads one pair per cycle. Pair k is X-low position k and X-high position 64 - k (bins
k and 128 - k), and pair 0 is bins 0 and 64. It writes Y[k] to Y-low position k and Y[128 - k] to
Y-high position 64 - k. The inverse reads Y-low and Y-high position bitrev6(u) in cycle u of its
sweep. The correction reads the pairs in the order in which the forward transform completes them,
from a 64-entry table (``bin_order_table``). Pairs that complete in one cycle keep ascending k.

===========  =============================  =============================
Slots        Pairs                          Ready cycle
===========  =============================  =============================
0 to 7       0 32 16 48 24 40 8 56          1 2 4 4 7 7 8 8
8 to 15      12 52 20 44 28 36 4 60         13 13 14 14 15 15 16 16
16 to 23     6 58 26 38 22 42 10 54         25 25 26 26 27 27 28 28
24 to 31     14 50 18 46 30 34 2 62         29 29 30 30 31 31 32 32
32 to 39     3 61 29 35 19 45 13 51         49 49 50 50 51 51 52 52
40 to 47     11 53 21 43 27 37 5 59         53 53 54 54 55 55 56 56
48 to 55     7 57 25 39 23 41 9 55          57 57 58 58 59 59 60 60
56 to 63     15 49 17 47 31 33 1 63         61 61 62 62 63 63 64 64
===========  =============================  =============================

The ready cycle is the first cycle in which both bins of the pair can be read. All even pairs
complete in the first half of the block and all odd pairs in the second, two per cycle, so the
correction cannot read faster than one pair per cycle from slot 32 on. Slot 32 holds a pair ready
in cycle 49, which sets the correction lag to 17.

``model/bin_schedule.py`` computes the order, searches the smallest lags and checks them over
blocks back to back, with fixed gaps of 1 to 100 cycles and with random gaps. It checks that every
bin is read at least one cycle after its write, that no bank reads and writes one word in a cycle
(a write to the other half of the word counts), and that no bin is rewritten before its read. It
writes ``rtl/bin_order_table.sv`` (``--write``) and checks the table and the two lags in
``rtl/bin_buffer.sv`` (``--check``).

=================================  ======  =========================================================
Result                             Cycles  Meaning
=================================  ======  =========================================================
Correction lag                     17      first X write to first correction read
Inverse lag                        32      first Y write to first inverse read
Read margin, X and Y               0       a read one cycle earlier would find a bin not yet written
Word conflict margin, X and Y      0       some reads are one cycle from a write to the same word
Occupancy margin, back to back     79      last read of a word to its rewrite two blocks later
=================================  ======  =========================================================

Both lags are minimal, so the read and word margins are zero by construction. Gaps between blocks
only add to the occupancy margin. The inverse lag is counted from the first Y write, so it does not
depend on the correction pipeline.

Sequencing
~~~~~~~~~~

The X banks and the Y banks each have a block parity flop, which toggles at the first write of a
block and selects half 0 for the first block after reset. A saturating age counter starts at the first X write of a block. At the correction
lag it starts a slot counter, which looks up the order table into registers that drive the read
ports of both X banks and, as ``sweep_read`` and ``sweep_index``, the coefficient read port. The Y
side repeats this with its own counter from the first Y write and reads position bitrev6(u). Blocks
are at least 64 cycles apart and both lags are below 64, so at most one sweep of each kind is
pending at a time.

Occupancy rule
~~~~~~~~~~~~~~

Every bin of block n must be read before block n + 2 rewrites it. The bin buffer carries one flag
per bin and address half in each bank. A write sets the flag and asserts that it was clear, and a
read clears it and asserts that it was set. The flags feed only these immediate assertions and are
removed with them in synthesis.

Correction
----------

The crossbar selects the half of each X word and presents four operands. For pair k it gives bin
B[k] with mirror B[128 - k] for Y-low and the reverse for Y-high. In slot 0 each of bins 0 and 64 is
its own mirror.

The correction computes Y[k] = sat16((A[k] B[k] + Bc[k] conj(Xm) + 2^13) >>> 14), with Xm the
mirror bin, in four complex multipliers (``complex_multiplier``, 17 by 16 bits). Bc conj(Xm) equals
-j times Bc (Xm_Q + j Xm_I), so the image multiplier takes the mirror bin with its components
swapped and the sum stage adds its product rotated by -j. This keeps a negation off the macro read path. The bins enter the
multipliers as 17 bits, so no product can wrap and every sum is exact in 34 bits. The sum stage
adds the direct product, the rotated image product and the rounding constant. The saturation
after the sum register is combinational and drives the Y write data.

Coefficient store
-----------------

Word k of ``u_c_low`` holds the coefficients of bin k, and word k of ``u_c_high`` those of bin
128 - k (word 0 holds bin 64). A word is A_I in bits 15:0, A_Q in 31:16, B_I in 47:32 and B_Q in
63:48. The correction reads word k of both banks in the cycle in which it reads pair k from the X
banks, and the macro outputs go straight to the multiplier input registers.

After reset the store writes the identity fill, a delay of 16 samples. Word k of both banks is
written in cycle k of the fill, with A = W128^(16k) and B = 0, and ``fill_done`` rises after the
last word. The phase of C-high word k is -k mod 8, which
covers bin 64 in word 0.

Access port
~~~~~~~~~~~

The access port serves one request at a time, held until ``coef_done``. A request that is high in
the cycle after ``coef_done`` starts a new access. Requests wait for ``fill_done``.

==================  ======================================================  ============================
Request             Issued in                                               coef_done
==================  ======================================================  ============================
Read, no sweep      the first cycle with no correction read                 next cycle
Read during sweep   the cycle in which the correction reads the same word   next cycle
Write               the first cycle in which the correction does not read   next cycle
                    the same word
==================  ======================================================  ============================

A read returns the macro output in the cycle of ``coef_done``, so the data is valid only in that
cycle. The correction reads each word once per block in a fixed order, so a read that arrives
just after the correction has read its word, with blocks back to back, gets ``coef_done`` 64
cycles after it arrives. A write waits at most one cycle. A request that arrives in the first
cycle after reset waits for the fill and gets ``coef_done`` 65 cycles later, which is the worst
case. A write and a correction read of the same word never share a cycle, and a write in one
cycle is seen by a correction read in the next.

DAC output and pass-through
---------------------------

``dac_output`` registers sat8((y + 32) >>> 6) of the four 23-bit components and drops positions 0
to 15 of every block, so ``dac_valid`` is high for 48 of the 64 cycles of a block. ``rx_passthrough``
has two 256-bit register stages without reset, ``north_stage`` and ``south_stage``.

Reset
-----

A dsp_clk reset clears every control flop of these units. Blocks in flight are discarded, the DAC
output stops and the parity of every bin buffer bank returns to half 0. ``samp_ready`` is the AND of
a flop with synchronous reset and the reset flop itself, so it is low in every cycle in which
``rst`` is high and no beat is taken while the buffer is in reset. ``samp_ready`` stays low
until ``accept_enable`` is high, which the top level holds low until ``fill_done``. The identity
fill takes 64 cycles after reset. The first block after reset uses zeros for its overlap. Data
registers other than the DAC outputs have no reset, and the pass-through continues through the
reset.

Timing
------

Macro addresses and enables come from flops through at most a compare and a multiplexer. A few
paths pass a macro output through light logic before a flop, because the next unit registers its
inputs and an extra register would only add latency.

==========================================  =============================================
Path                                        Logic
==========================================  =============================================
X macros to the multiplier input registers  half select and pair select, two multiplexers
C macros to the multiplier input registers  none
Y macros to the inverse input register      half select
``u_ram`` to the forward input register     zero select of the first block
Sum register to the Y macro write data      saturation, a 5-bit compare and a multiplexer
``samp_valid`` to ``samp_ready``            one gate and a multiplexer
==========================================  =============================================

Latency
-------

These are the entries of the data path units for the latency table of the specification. The
forward and inverse transforms are in *Transforms*, section Latency.

=================================================  ======  ==========================================
Entry                                              Cycles  Made up of
=================================================  ======  ==========================================
Last new beat transferred to ``launch``            2       count register 1, macro read 1
Correction lag                                     17      first X write to first correction read
Correction pipeline                                6       macro read 1, multiplier 4, sum 1
Inverse lag                                        32      first Y write to first inverse read
Inverse read                                       1       macro read to ``spec_first``
DAC stage                                          1       output register
=================================================  ======  ==========================================

From the first X write to ``spec_first`` a block takes 56 cycles. At sustained input the 48 new
beats of a block arrive in about 63 cycles, so a block is launched about 65 cycles after its first
new sample. That sample reaches its DAC beat 25 cycles after ``time_first`` (16 dropped positions,
8 of centre tap and the DAC stage). Its input-to-output latency is therefore about 146 cycles plus
the latencies of the forward and the inverse transform, against the limit of 420.

Ports
-----

``overlap_buffer``

=================  =====  =====  ===============================================
Port               Dir    Bits   Function
=================  =====  =====  ===============================================
clk, rst           in     1      dsp_clk, synchronous reset
accept_enable      in     1      low holds ``samp_ready`` low
samp_valid         in     1      input beat valid
samp_data          in     40     input beat
samp_ready         out    1      flop and reset flop
block_valid        out    1      64 consecutive cycles per block
block_first        out    1      word 0 of a block
block_data         out    40     word m of the block
launch             out    1      equals ``block_first``
=================  =====  =====  ===============================================

``bin_buffer``

=================  =====  =====  ===============================================
Port               Dir    Bits   Function
=================  =====  =====  ===============================================
clk, rst           in     1      dsp_clk, synchronous reset
bin_valid          in     1      forward transform output
bin_first          in     1
bin_index          in     6      k, in order bitrev6(t)
bin_low            in     32     B[k]
bin_high           in     32     B[k + 64]
sweep_read         out    1      correction read of the coefficient words
sweep_index        out    6      pair k
x_valid            out    1      X words of pair ``x_index``, one cycle after the read
x_first            out    1
x_index            out    6
x_low_word         out    64     X-low macro output
x_high_word        out    64     X-high macro output
y_valid            in     1      correction output
y_first            in     1
y_index            in     6      pair k
y_low              in     32     Y[k]
y_high             in     32     Y[128 - k], Y[64] for pair 0
spec_valid         out    1      inverse transform input
spec_first         out    1
spec_index         out    6      k, in order bitrev6(u)
spec_low           out    32     Y[k]
spec_high          out    32     Y[k + 64]
=================  =====  =====  ===============================================

``mirror_crossbar`` is combinational. It takes ``in_valid``, ``in_first``, ``in_index`` (6),
``low_word`` (64) and ``high_word`` (64) and gives ``out_valid``, ``out_first``, ``out_index`` (6),
``bin_low``, ``mirror_low``, ``bin_high`` and ``mirror_high`` (32 each).

``correction`` takes ``clk``, ``rst``, ``in_valid``, ``in_first``, ``in_index`` (6), ``bin_low``,
``mirror_low``, ``bin_high``, ``mirror_high`` (32 each), ``coef_low`` and ``coef_high`` (64 each),
and gives ``out_valid``, ``out_first``, ``out_index`` (6), ``y_low`` and ``y_high`` (32 each) five
cycles later.

``coefficient_store``

=====================  =====  =====  ===============================================
Port                   Dir    Bits   Function
=====================  =====  =====  ===============================================
clk, rst               in     1      dsp_clk, synchronous reset
fill_done              out    1      identity fill complete
sweep_read             in     1      correction read in this cycle
sweep_index            in     6      word pair read by the correction
coef_low               out    64     C-low macro output
coef_high              out    64     C-high macro output
coef_request           in     1      held until ``coef_done``
coef_write             in     1      1 write, 0 read
coef_index             in     6      word pair k
coef_write_data_low    in     64
coef_write_mask_low    in     64
coef_write_data_high   in     64
coef_write_mask_high   in     64
coef_done              out    1      one-cycle pulse
coef_read_data_low     out    64     valid with ``coef_done`` for reads
coef_read_data_high    out    64     valid with ``coef_done`` for reads
=====================  =====  =====  ===============================================

``dac_output`` takes ``clk``, ``rst``, ``time_valid``, ``time_first``, ``time_index`` (6) and
``time_data`` (92), and gives ``dac_valid`` and ``dac_data`` (32). ``rx_passthrough`` takes
``clk`` and ``rx_in`` (256) and gives ``rx_out`` (256).
