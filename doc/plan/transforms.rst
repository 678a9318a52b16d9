Transforms
==========

The forward transform ``fft_forward`` turns a 128-sample block into 128 bins, and the inverse
``fft_inverse`` turns 128 corrected bins back into 128 time samples. Both take two points per cycle
and finish a block in 64 cycles. Each splits the block into an even and an odd half of 64 points,
runs the halves through two identical 64-point lanes side by side, and joins them with one radix-2
step. The arithmetic is bit exact to the reference model (``model/transforms.py``) and its word
lengths are those of *Number formats*, section Word lengths.

Every lane is a radix-2^2 single-path delay feedback (SDF) pipeline. Each radix-2 stage holds one
delay line as long as its span D. In the first D cycles of every group of 2D values the stage
stores its input and sends out the differences that it stored for the previous group. In the
second D cycles it adds each input to the stored value, sends the sum at once and stores the
difference. A stage therefore takes its values in natural position order and delivers them in
natural position order, D + 1 cycles later including its output register. A butterfly that feeds a
twiddle multiplier leaves out its output register, because the multiplier registers its inputs,
and takes D cycles. A lane of six stages in this form computes the 64-point transform of its input
with the output in bit-reversed order.

Forward transform
-----------------

Lane 0 takes the even samples x[2m] and lane 1 the odd samples x[2m+1] in natural order, one each
per cycle. Each lane runs six decimation-in-frequency stages with spans 32 down to 1. The twiddles
between stages are either a rotation by -j at the selected positions or a full product from a
table. The lanes deliver E[k] and O[k] together, with k = bitrev6(t) in cycle t of the block. The
radix-2 step multiplies O[k] by W128^k, adds the result to E[k] and subtracts it, and rounds both
sums to 16-bit bins. The unit sends B[k] and B[k+64] as one pair per cycle in the same order.

==========  ======  ====================================  =========  =======
Unit        Span    Operation                             I/Q bits   Cycles
==========  ======  ====================================  =========  =======
Input       ..      sample register                       10         1
Stage 1     32      butterfly on the delay memory         11         33
\           ..      -j where position bits 5, 4 are set   12         1
Stage 2     16      butterfly, flop delay                 13         16
\           ..      product with the W64 table, round     13         5
Stage 3     8       butterfly                             14         9
\           ..      -j where position bits 3, 2 are set   14         1
Stage 4     4       butterfly                             15         4
\           ..      product with the W16 table, round     15         5
Stage 5     2       butterfly                             16         3
\           ..      -j where position bits 1, 0 are set   16         1
Stage 6     1       butterfly                             17         2
Radix-2     ..      O[k] W128^k, round to 17 bits         17         5
\           ..      E[k] ± t, add 2, drop two bits        16         1
==========  ======  ====================================  =========  =======

Inverse transform
-----------------

The inverse receives Y[k] and Y[k+64] together, with k = bitrev6(u) in cycle u of the block. The
split step forms a[k] = (Y[k] + Y[k+64] + 1) / 2 for lane 0, and b[k], the difference
Y[k] - Y[k+64] turned by the conjugate twiddle W128^-k and rounded at 15 fractional bits, for
lane 1. The twiddle is looked up by ``spec_index``. Each lane is the transpose of a forward lane. It
runs decimation-in-time stages with spans 1 up to 32, and each stage applies the conjugate twiddle
of the same positions (+j in place of -j) before its butterfly. The lanes deliver z[m] in natural
order, so the unit sends y[2m] from lane 0 and y[2m+1] from lane 1 in cycle m of the block.

==========  ======  ====================================  =========  =======
Unit        Span    Operation                             I/Q bits   Cycles
==========  ======  ====================================  =========  =======
Input       ..      bin pair register                     16         1
Split       ..      sum half, difference times W128^-k    17         5
Stage 6     1       butterfly                             18         2
Stage 5     ..      +j where position bits 1, 0 are set   19         1
\           2       butterfly                             19         2
Stage 4     ..      product with the conjugate W16 table  20         5
\           4       butterfly                             20         5
Stage 3     ..      +j where position bits 3, 2 are set   21         1
\           8       butterfly                             21         8
Stage 2     ..      product with the conjugate W64 table  22         5
\           16      butterfly                             22         17
Stage 1     ..      +j where position bits 5, 4 are set   23         1
\           32      butterfly on the delay memory         23         33
==========  ======  ====================================  =========  =======

A rotation or twiddle ahead of a butterfly may leave a value one bit wider than the stage that
follows, because the butterfly wraps its result to the stated width and the wrap is modular. The
rotation and twiddle units therefore produce exactly that width.

Latency
-------

Latency counts from the cycle in which the first word of a block is presented with its first
flag to the cycle in which the unit raises its own first flag. These are the entries for the
latency table of the specification.

=================  ==========  ==============================================
Unit               Cycles      Made up of
=================  ==========  ==============================================
``fft_forward``    87          input register 1, lanes 80, radix-2 step 6
``fft_inverse``    86          input register and split 6, lanes 80
=================  ==========  ==============================================

Block framing
-------------

Each unit of a lane keeps its own position counter. A start marker runs along the lane one cycle
ahead of position 0 of the block, delayed by each unit's latency, and clears each counter as it
passes. Between markers the counters run free. A stage therefore drains the last block through
its delay line even when no block follows, and a block that arrives after a gap simply restarts
the counters of each unit as it reaches them. Blocks must arrive as 64 consecutive words and at
least 64 cycles apart, which keeps every unit's previous block out of the way of the next.

The output flags come from the marker at the end of the lanes. The valid output stays high for
exactly 64 cycles after the first flag. Outside a block the data outputs carry whatever the
pipeline holds and must be ignored.

Reset clears the counters, the markers, the delay memory pointers and the output flags, and
leaves the data registers and memories as they are. A block that is in flight when reset is
asserted is dropped, or cut short if its output has started, and the first block presented after
reset is transformed normally.

Delay memories
--------------

The span 32 stage of each lane keeps its delay line in a 32-word by 46-bit register file
(``sram_1r1w_32x46``). The forward transform uses it in stage 1 and the inverse in its last stage,
as the instances ``u_lane0_delay`` and ``u_lane1_delay`` of each unit. A word holds one complex
value with I in bits 22:0 and Q in bits 45:23, each zero-extended from the stage width (11 bits in
the forward transform and 23 bits in the inverse).

Both ports run every cycle on ``clk`` with the full write mask. A write pointer advances by one per
cycle. The word formed in cycle c is registered and written in cycle c + 1 at the pointer, and the
read address runs three words ahead of the pointer. The read data is registered before the
butterfly, so the word returns in cycle c + 32, exactly the span. Because the read address is
always three words ahead, a read and a write never meet at one address. The pointer is free
running and is not touched by the start marker.

Twiddles and multipliers
------------------------

Twiddles are 16 bits with 14 fractional bits. Three tables are written by
``model/generate_twiddles.py`` as case tables (``twiddle_table_128``, ``twiddle_table_64`` and
``twiddle_table_16``). The W64 and W16 tables are indexed by the lane position and already hold
the exponent pattern of their stage. The W128 table is indexed by the bin k. A table stores the
rounded cosine and sine, and its ``INVERSE`` parameter picks the conjugate. The generator stops if
any entry is a rounding tie, so the negated sine always equals the rounded negative sine.

Every product goes through ``complex_multiplier``. It registers its inputs and cuts the wider
operand (b when both are equal) into three unsigned slices and a signed top slice of about a
quarter of its width. The second stage forms the 16 products of the slices with the other
operand's components, the third adds the slice products in pairs and the fourth adds the two pair
sums. Its latency is 4 cycles. No stage holds more than one product of the narrower operand by a
slice, or a four-operand sum, so the carry chains stay short.

=========  =====  =====================================  =====================================
Port       Dir    Width                                  Content
=========  =====  =====================================  =====================================
clk        in     1
a          in     2 A_WIDTH                              {Q, I}, two's complement
b          in     2 B_WIDTH                              {Q, I}, two's complement
product    out    2 (A_WIDTH + B_WIDTH)                  {Q, I}, a b of the inputs 4 cycles ago
=========  =====  =====================================  =====================================

Each component of the product is exact, with one exception. When all four input components are at
their most negative value the imaginary part is 2^(A_WIDTH + B_WIDTH - 1) and wraps. No twiddle
reaches that value.

A product is rounded to 14 fractional bits by adding bit 13 to bits 14 and up in a register stage
after the multiplier, and is then wrapped to the width of its unit.

Ports
-----

=============  =====  =====  ================================================================
Port           Dir    Width  Content
=============  =====  =====  ================================================================
clk            in     1      dsp_clk
rst            in     1      synchronous, active high
in_valid       in     1      word m of a block, 64 consecutive cycles
in_first       in     1      with in_valid, word 0 of a block
in_data        in     40     [19:0] x[2m], [39:20] x[2m+1], each {Q, I} of 10 bits
bin_valid      out    1      bin pair t of a block, 64 consecutive cycles
bin_first      out    1      bin pair 0 of a block
bin_index      out    6      k = bitrev6(t)
bin_low        out    32     B[k], {Q, I} of 16 bits
bin_high       out    32     B[k+64], {Q, I} of 16 bits
=============  =====  =====  ================================================================

=============  =====  =====  ================================================================
Port           Dir    Width  Content
=============  =====  =====  ================================================================
clk            in     1      dsp_clk
rst            in     1      synchronous, active high
spec_valid     in     1      bin pair u of a block, 64 consecutive cycles
spec_first     in     1      with spec_valid, bin pair 0 of a block
spec_index     in     6      k = bitrev6(u)
spec_low       in     32     Y[k], {Q, I} of 16 bits
spec_high      in     32     Y[k+64], {Q, I} of 16 bits
time_valid     out    1      sample pair m of a block, 64 consecutive cycles
time_first     out    1      sample pair 0 of a block
time_index     out    6      m
time_data      out    92     [45:0] y[2m], [91:46] y[2m+1], each {Q, I} of 23 bits
=============  =====  =====  ================================================================
