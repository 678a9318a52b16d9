Update engine
=============

The update engine adapts the correction coefficients from one captured block of the monitor
receiver. Firmware writes the reference bins R[k] (the spectrum that the monitor should see),
sets STEP and writes START. The engine measures the delay slope of the A coefficients, asks
``capture_control`` for 128 monitor samples, and then runs two passes over the capture. Pass A
adapts A, pass B adapts B. Each pass transforms the capture again, estimates the capture delay,
derotates the measured spectrum M[k], forms the error E[k] = R[k] - M'[k] and the gradient,
constrains the gradient to taps 0 to 31 and adds it to its half of every coefficient word in one
sweep. Blocks that run between the two sweeps use the new A with the old B.

The engine runs on dsp_clk behind its own clock gate and is slow by design. It has one complex
multiplier, one iterative CORDIC and one single-port 128 x 64 memory (``u_scratch``) for the
reference bins and the scratch vector. The bit-exact reference is ``model/engine.py``; its
function ``update`` returns the coefficients after each pass and the DELAY_ESTIMATE value, and the
RTL matches it bit for bit.

Sequence
--------

The cycle counts below were measured in simulation with a coefficient port that answers in the
next cycle and no ring traffic. The capture wait depends on the marker, CAPTURE_DELAY and the
monitor beats, and is not part of the budget.

===========================  ===========  ============================================================
Step                         Cycles       Work
===========================  ===========  ============================================================
Coefficient slope            885          read A of bins 0..63, phase of sum A[k] conj(A[k-1])
Capture                      (external)   request, wait for done with the matching sequence bit
Per pass: load               256          copy capture words 0..63 to scratch words 64..127
Per pass: forward transform  18,061       128-point DIF, natural in, bit-reversed out, 1/2 per stage
Per pass: delay estimate     11,233       coarse (lag 1) and fine (lag 16) phase slopes of M conj(R)
Per pass: gradient           10,752       derotate M, E = R - M', gradient into scratch
Per pass: inverse transform  18,061       128-point DIT, bit-reversed in, natural out, 1/2 per stage
Per pass: tap window         176          keep taps -16..15 and move them to 0..31
Per pass: forward transform  18,061       128-point DIF, unscaled, saturating
Per pass: apply sweep        832          read-modify-write of 64 word pairs
Angles (five)                333          normalize and CORDIC vectoring
Whole update                 156,234      both passes, 156 us at 1.0 GHz
===========================  ===========  ============================================================

A butterfly reads two scratch words, multiplies once, rounds and writes back in about 26 cycles,
most of them the multiplier wait. Each CORDIC result takes about 52 cycles. The 20-bit CORDIC
and phase sums and the 40-bit slope sums are split into chunks of at most 14 bits over successive
cycles, so that they meet 1 ns at the slow corner with ripple-carry adders. The engine does no overlap
between steps because its rate is set by the update interval, not by the block rate.

Number formats
--------------

Complex values are {Q, I} with I in the low half. All arithmetic is two's complement.
round(x, s) is (x + 2^(s-1)) >> s with an arithmetic shift, and sat16 and sat17 saturate.

=====================  ========  ==============================================================
Value                  Bits      Scaling
=====================  ========  ==============================================================
Capture sample         16        monitor word as received
Reference bin R        16        same scale as M, so DFT / 128 of the expected monitor samples
Spectrum M             16        DFT / 128 of the capture, rounded once per stage
Twiddle, rotation      16        14 fractional bits, from the CORDIC
Product                33        exact, from ``complex_multiplier`` (17 x 16 bits)
Correlation Z          16        sat16(round(M conj(R), 10))
Slope sum              40        cannot wrap with 16-bit values over 127 terms
Phase                  20        2 pi = 2^20
Error E                17        R - M', never -65536
Gradient G             16        sat16(round(E conj(R), 6)) in pass A, sat16(round(E R[-k], 6)) in pass B
Taps and increment     16        inverse DFT of G, then DFT of the kept taps (no scaling)
Coefficient            16        Q2.14, sat16(A + round(increment, STEP))
=====================  ========  ==============================================================

With an rms reference bin of 1024 the step is mu = 2^-STEP per bin, because a change dA moves M
by dA R / 2^14 and the gradient carries the squared magnitude of R divided by 2^6. Firmware scales R to the monitor level and
keeps the rms bin near 1024, or changes STEP to suit.

Arithmetic
----------

Forward transform (capture and constraint). For stage s = 0..6 the span is h = 64 >> s and there
are G = 2^s groups. Butterfly n = 0..63 pairs positions p = (n mod G) 2h + n div G and p + h and
uses W = exp(-j 2 pi e / 128) with e = (n div G) G. With a = x[p], b = x[p + h] and d = a - b:

* scaled (capture): x[p] = round(a + b, 1), x[p + h] = sat16(round(d W, 15))
* unscaled (constraint): x[p] = sat16(a + b), x[p + h] = sat16(round(d W, 14))

Inverse transform. For stage s = 0..6 the span is h = 1 << s and G = 64 >> s, with the same
positions and exponent and W = exp(+j 2 pi e / 128). With t = sat17(round(b W, 14)):
x[p] = sat16(round(a + t, 1)) and x[p + h] = sat16(round(a - t, 1)).

A new twiddle is made by the CORDIC whenever n mod G is 0, so a stage makes h twiddles.

Delay estimate. Z[k] = sat16(round(M[k] conj(R[k]), 10)) is recomputed for each term. In signed
bin order (bin k - 128 for k >= 64) the coarse sum is the sum of Z[k] conj(Z[k-1]) for k = -63..63
and the fine sum is the sum of Z[k] conj(Z[k-16]) for k = -48..63. Each sum is shifted left until
bit 39 and bit 38 differ in I or in Q (at most 39 shifts), and bits 39:24 go to CORDIC vectoring,
which gives the phases c (coarse) and f (fine). The measured step is c + (f - 16c) >>> 4, where
f - 16c is wrapped to 20 bits, so the fine phase sets the value and the coarse phase resolves its
ambiguity of 1/16 turn. The coarse value must lie within 4 samples of the true delay, and its own
range is 64 samples either way.

Coefficient slope. Before the capture the engine reads A[0..63] and takes the phase a of the sum
of A[k] conj(A[k-1]) for k = 1..63 in the same way. The reset identity A[k] = W128^(16k) gives
a = -pi/4. The derotation step is d = measured - a + (-pi/4), which removes the capture delay but
keeps any drift of the delay of A itself in the error, so the loop holds A at its centre tap.
DELAY_ESTIMATE is bits 19:4 of -d, the capture delay in units of 1/512 sample.

Gradient. Bin k gets M'[k] = sat16(round(M[k] r, 14)) where r is the CORDIC unit vector at phase
-d k_s and k_s is the signed bin. Then E[k] = R[k] - M'[k] and G[k] as in the table. The factor
W128^(16k) that centres the gradient on tap 16 is applied after the inverse transform as a
circular shift by 16 taps, which is the same operation.

Tap window. After the inverse transform the scratch holds taps c[0..127] in natural order. Taps
c[0..15] move to 16..31, taps c[112..127] move to 0..15 and taps 32..127 are cleared. The forward
transform of the result is the constrained increment in bit-reversed order.

Apply. Word pair k (k = 0..63) of the coefficient store holds bin k in its low word and bin 128 - k
(bin 64 for k = 0) in its high word. Pass A adds round(increment, STEP) to A_I and A_Q of both bins
with saturation and writes the low 32 bits (mask 0x00000000FFFFFFFF); pass B does the same for B_I
and B_Q (mask 0xFFFFFFFF00000000). STEP = 0 adds the increment unchanged.

CORDIC. Sixteen iterations on 20-bit x, y and z, three cycles each (shift, low ten bits, high ten
bits). Iteration i
uses the angle round(atan(2^-i) 2^20 / 2 pi) and turns counterclockwise when y < 0 (vectoring) or
z >= 0 (rotation). Rotation starts from (39797, 0) turned to the quadrant of the phase, with z the
phase inside the quadrant, and returns round(x, 2) and round(y, 2). Vectoring starts from (4u, 4v),
negated with z = pi when u < 0, and returns z.

Scratch memory
--------------

``u_scratch`` is an ``sram_1p_128x64``. The ring is served first, and an engine access waits in
its state until the port is free.

=========  =====================================================================================
Words      Content
=========  =====================================================================================
0..63      reference, word j holds R[2j] in bits 31:0 and R[2j+1] in bits 63:32
64..127    scratch vector, word 64 + i holds positions 2i (bits 31:0) and 2i+1 (bits 63:32)
=========  =====================================================================================

The capture is loaded in sample order, so position n is sample n. After a forward transform
position p holds bin bitrev7(p), so word 64 + i holds bins bitrev6(i) and bitrev6(i) + 64. The
gradient step works one such word at a time and writes G in the same places. After the inverse
transform position n holds tap n.

Freeze, abort and errors
------------------------

================================  ===========================================================
Event                             Behaviour
================================  ===========================================================
START while busy or frozen        ignored
FREEZE rises in an apply sweep    the sweep finishes; after sweep B update_done pulses; then frozen
FREEZE falls within the sweep     no effect; the update goes on
FREEZE rises elsewhere            the update is abandoned at once with no coefficient write
FREEZE rises while idle           frozen at once, also when START comes in the same cycle
FREEZE falls                      idle; no automatic restart
mon_clk reset awaiting capture    ``engine_aborted`` pulses and the engine returns to idle
mon_clk reset after capture done  no effect
No capture in 65,536 cycles       ``engine_timeout`` pulses and the engine returns to idle
dsp_clk reset                     the engine returns to idle; ``capture_control`` drops its capture
================================  ===========================================================

While frozen ``engine_frozen`` is 1 and ``engine_busy`` is 0. An abandoned or aborted update writes
nothing, and an update abandoned after sweep A leaves the new A with the old B. A freeze request is
taken only while no coefficient request is outstanding, so the coefficient port handshake always
completes. ``engine_pass_b`` is 1 while pass B runs.

The capture request carries a sequence bit that toggles with every request, and the engine accepts
a capture done only with the same bit. A capture that finishes after its update was abandoned is
therefore ignored by the next update.

Capture
-------

``capture_control`` runs on mon_clk. On a request it samples the sequence bit, CAPTURE_DELAY and
WAIT_MARKER, which the engine holds from START. With WAIT_MARKER set it waits for the next
block-start marker (the data path's ``launch`` pulse, carried by an event synchronizer), then waits
CAPTURE_DELAY cycles, then stores the next 64 beats with ``cap_valid`` set into words 0..63 of
``u_capture_memory``. The marker's toggle follows ``launch`` by one dsp_clk cycle, and the
synchronized marker rises at the fourth mon_clk edge after the toggle, or at the fifth when the
first synchronizer stage resolves late. The first beat that can be stored is the one presented
CAPTURE_DELAY + 1 cycles after the synchronized marker. A new request restarts a capture in
progress. After beat 63 the done event and its sequence bit cross to dsp_clk. A mon_clk reset
clears the capture, and the engine learns of it through a synchronized copy of the reset
(``monitor_in_reset``). A dsp_clk reset, seen through a synchronizer, also clears it.

The engine reads the capture memory only after the done event has crossed, and it reads it again
for pass B. The memory holds its read data, so the engine writes the word into scratch straight
from the read port.

Ports
-----

``update_engine`` (dsp_clk):

============================  =====  =====  ===================================================
Port                          Dir    Bits   Use
============================  =====  =====  ===================================================
clk                           in     1      dsp_clk
rst                           in     1      synchronous reset, active high
test_enable                   in     1      clock gate test enable (scan_en)
engine_start                  in     1      pulse, ignored while busy or frozen
engine_freeze                 in     1      level
capture_delay                 in     10     mon_clk cycles, held at START
capture_wait_marker           in     1      held at START
step                          in     4      STEP, held at START
engine_busy                   out    1      update in progress
engine_frozen                 out    1      frozen
engine_pass_b                 out    1      pass B in progress
engine_aborted                out    1      pulse, mon_clk reset seen
engine_timeout                out    1      pulse, no capture in 65,536 cycles
update_done                   out    1      pulse, both sweeps written
delay_estimate                out    16     DELAY_ESTIMATE
ref_request                   in     1      held until ref_done
ref_write                     in     1
ref_word_index                in     6      reference word j (bins 2j and 2j+1)
ref_write_data                in     64
ref_done                      out    1      pulse, 3 cycles after ref_request rises
ref_read_data                 out    64     valid with ref_done, held after it
engine_coef_request           out    1      held until engine_coef_done
engine_coef_write             out    1
engine_coef_index             out    6      word pair k
engine_coef_write_data_low    out    64     new field in both halves
engine_coef_write_mask_low    out    64     half of the pass
engine_coef_write_data_high   out    64
engine_coef_write_mask_high   out    64
engine_coef_done              in     1      pulse
engine_coef_read_data_low     in     64     valid with engine_coef_done
engine_coef_read_data_high    in     64     valid with engine_coef_done
capture_request               out    1      pulse to ``capture_control``
capture_sequence              out    1      toggles with each request
capture_delay_held            out    10
capture_wait_marker_held      out    1
capture_done                  in     1      pulse from ``capture_control``
capture_done_sequence         in     1      valid with capture_done
monitor_in_reset              in     1      synchronized mon_clk reset
capture_read_enable           out    1      to ``u_capture_memory``
capture_read_address          out    6
capture_read_data             in     64
============================  =====  =====  ===================================================

``capture_control`` (dsp_clk and mon_clk):

============================  =====  =====  =======  ==========================================
Port                          Dir    Bits   Clock    Use
============================  =====  =====  =======  ==========================================
dsp_clk                       in     1
dsp_rst                       in     1      dsp_clk  synchronous reset, active high
mon_clk                       in     1
mon_rst                       in     1      mon_clk  synchronous reset, active high
capture_request               in     1      dsp_clk  from the engine
capture_sequence              in     1      dsp_clk  sampled when the request arrives
capture_delay_held            in     10     dsp_clk  sampled when the request arrives
capture_wait_marker_held      in     1      dsp_clk  sampled when the request arrives
launch                        in     1      dsp_clk  block-start marker
capture_done                  out    1      dsp_clk  pulse
capture_done_sequence         out    1      dsp_clk  valid with capture_done
monitor_in_reset              out    1      dsp_clk  synchronized mon_rst
cap_valid                     in     1      mon_clk  port, registered first
cap_data                      in     64     mon_clk  port, registered first
capture_write_enable          out    1      mon_clk  to ``u_capture_memory``
capture_write_address         out    6      mon_clk
capture_write_data            out    64     mon_clk
capture_write_mask            out    64     mon_clk  all ones
============================  =====  =====  =======  ==========================================

The request, the done and the marker cross in ``event_synchronizer`` instances
(``u_request_synchronizer``, ``u_done_synchronizer``, ``u_marker_synchronizer``). The request
fields and the done sequence bit are registers that settle one source cycle before their event
toggles and are sampled when the event arrives, so they need no synchronizer of their own.

Test vectors
------------

``model/generate_engine_cases.py`` writes ``tests/cases/engine_<case>_*.hex`` for three cases,
``offset0``, ``offset2`` and ``fraction`` (capture offsets of 0, 2 and 1.37 samples on a DAC with
6% gain imbalance and 0.08 sample of skew on Q, the last two after a few earlier updates). Every
file holds lower-case hex, one value per line.

==================  =====  ======  ===============================================================
File                Lines  Digits  Content
==================  =====  ======  ===============================================================
_capture.hex        64     16      beat b as on ``cap_data`` (samples 2b and 2b+1)
_reference.hex      128    8       R[k] as {Q, I}, natural order
_before.hex         128    16      coefficient word {B_Q, B_I, A_Q, A_I} of bin k before START
_after_a.hex        128    16      the same after the pass A sweep
_after_b.hex        128    16      the same after the pass B sweep
_registers.hex      2      4       STEP, then the expected DELAY_ESTIMATE
==================  =====  ======  ===============================================================
