Number formats
==============

The data path carries 10-bit complex samples in, 16-bit bins through the correction and 8-bit
samples out. Every word length between them is fixed by the bit-exact reference model in
``model/transforms.py``, which the RTL must match bit for bit. This note shows that those
word lengths never wrap and that the noise they add stays well below the quantization noise of the
8-bit output. It also gives the block timing that the model fixes, the closed-loop result of the
update engine on a skewed DAC, and the test vectors that the model writes.

Word lengths
------------

All values are two's complement, I and Q alike. Twiddles and coefficients have 14 fractional bits.

=================================  ======  ============================================
Node                               Bits    Scaling
=================================  ======  ============================================
Input sample                       10      integer
Forward lane after stage s         11 + s  partial DFT sum, no scaling (12 to 17 bits)
Forward final twiddle product      17      as the lane output
Forward final sum X                18      full 128-point DFT
Bin B                              16      X / 4, rounded
Coefficients A and B               16      Q2.14, range -2 to 2 - 2^-14
Corrected bin Y                    16      saturated
Inverse split                      17      (Y[k] ± Y[k+64]) / 2
Inverse lane after butterfly n     17 + n  18 to 23 bits
Time sample y                      23      64 x inverse DFT of Y
DAC sample                         8       y / 64, rounded and saturated
=================================  ======  ============================================

With identity coefficients the chain gives y = 16 x, so the DAC sample is x / 4 and a full-scale
input reaches the full 8-bit range.

Headroom
--------

After s butterflies every lane value is a sum of 2^s input samples turned by unit twiddles, so its
complex magnitude is at most 2^s times the largest input magnitude. A 10-bit input has magnitude at
most 724, and each width above holds 1024 times 2^s. Every node therefore runs at no more than
0.707 of its range, apart from the rounding of a few twiddle products. The same argument holds for
the inverse, where a saturated 16-bit bin has magnitude at most 46341.

The model was driven with full-scale corners, clipped full-scale tones and, for the inverse, spectra
turned towards a single output sample with every bin at the 16-bit limit, and recorded the largest
component at each node (``python3 model/transforms.py``).

=========================  ==========  ======  ==========
Node                       Peak        Bits    Of range
=========================  ==========  ======  ==========
Forward stage 1            1024        12      0.500
Forward stage 2            2891        13      0.706
Forward stage 3            4937        14      0.603
Forward stage 4            9565        15      0.584
Forward stage 5            18989       16      0.579
Forward stage 6            37908       17      0.578
Forward final product      46249       17      0.706
Forward final sum          78985       18      0.603
Bins                       19746       16      0.603
Inverse split              46339       17      0.707
Inverse butterfly 1        92678       18      0.707
Inverse butterfly 2        158214      19      0.604
Inverse butterfly 3        306454      20      0.585
Inverse butterfly 4        608255      21      0.580
Inverse butterfly 5        1482858     22      0.707
Inverse butterfly 6        2531418     23      0.604
=========================  ==========  ======  ==========

No wrap occurs at any stated width. Every peak is above half its range, so one bit less would
wrap at every node on these inputs. The same script compares both transforms with numpy.fft in
floating point. The forward transform is within 2.4 LSB of the bins at worst (0.44 LSB rms), and the
inverse within 36 (4.0 rms) in units of y, where one DAC step is 64.

Transform noise
---------------

The signal to quantization noise ratio of the bit-exact data path against the same
overlap-save computed in floating point with the same Q2.14 coefficients was measured
(``python3 model/slice_model.py``). The input is 4608 samples of band-limited complex noise
(-0.3 to 0.4 of the sample rate) rounded to 10 bits with its largest component at the stated peak.
The loaded coefficients have a gain of up to 1.69, so their input is 1.5 times lower to keep the
output off the DAC limit.

============  =====  ========  =========  ==============  =============  ===============
Case          Peak   Output    Bins       y before        DAC output     Ideal 8-bit
                     dBFS      SQNR dB    rounding dB     SQNR dB        rounding dB
============  =====  ========  =========  ==============  =============  ===============
identity      362    -12.48    53.97      51.33           36.96          36.97
loaded        241    -12.05    50.42      49.30           37.61          37.91
identity      181    -17.09    49.53      46.66           32.30          32.30
loaded        120    -16.69    45.79      44.64           32.97          33.28
============  =====  ========  =========  ==============  =============  ===============

The ideal 8-bit column rounds the floating-point output to 8 bits, which is the best any data path
can deliver. The transform noise before the output rounding is 11 to 15 dB below the 8-bit
quantization noise, so the output SQNR is within 0.31 dB of the ideal in every case. The forward
transform and the inverse contribute about equally, as the bins column shows. Nothing here makes a case for
a wider word anywhere in the chain.

With identity coefficients the ideal output x / 4 falls exactly halfway between two 8-bit values for
a quarter of the samples. The transform noise decides those ties, so the DAC output differs from
round(x / 4) by one step on some samples, and never by more.

Block timing
------------

Block n consists of input samples 96n - 32 to 96n + 95, with zeros before the first sample. In
beats of two samples, its new samples are input beats 48n to 48n + 47 and its overlap is beats
48n - 16 to 48n - 1. Block n has no output until input beat 48n + 47 has been accepted, so the
last block of a stream is sent only once all its 96 new samples are in. Its output is DAC beats 48n
to 48n + 47, which carry output samples 96n to 96n + 95, and the output stream is the filtered
input stream without gaps or repeats.

The reset coefficients A[k] = W128^(16k) and B[k] = 0 delay the stream by 16 samples, so DAC beat j
carries the input samples of beat j - 8 and the first 8 DAC beats after reset are zero. The model
fixes these latency entries.

===============================  =====================================================
Entry                            Value
===============================  =====================================================
Block fill                       48 input beats, 64 cycles at 1.5 samples per cycle
Dropped overlap                  16 inverse output positions (32 samples) per block
Centre tap                       16 samples, 8 DAC beats, 8 cycles within a block
Worst sample                     first new sample of a block, sent in the ninth of
                                 the block's 48 DAC beats
===============================  =====================================================

Closed loop
-----------

``model/impairment.py`` models the DAC and the monitor receiver. The 8-bit DAC samples are
interpolated by a 129-tap Kaiser-windowed sinc (error below -74 dB in the band in use). Q has a
gain of 0.9 and lags I by a skew, and both may lag by a common delay. The monitor capture samples
this signal at the DAC rate, 128 samples from a chosen start, scaled by 256 and rounded to 16 bits.
Its image of a tone matches the closed form of a gain and skew error within 0.01 dB in the
three cases that its self-check runs.

The training input repeats one 128-sample period of flat tones on bins 1 to 48 and -48 to -1
with fixed random phases and a peak of 362, so any 128-sample capture is a circular shift of the
same period. The reference bins are the capture of an ideal DAC, with the 16-sample delay and
aligned to the period, scaled by 1/128 as the engine scales its transform. They are 904 rms on the
96 training bins.

``model/closed_loop.py`` runs the bit-exact slice on the training input, captures the impaired
DAC output at 512 samples plus an offset, and calls the engine model's update for both passes.
After each update it measures the image rejection with one-sided test multitones on bins 1 to 48
and on bins -48 to -1. That figure is the power on the test bins over the power on their mirror
bins, for the worse of the two sides. The gain column is the Q to I amplitude ratio of the whole
chain for a tone on bin 1. The script requires at least 30 dB of image rejection from update 12 on at STEP 1,
and the script exits with an error otherwise. In the gain-only cases it also requires tap 16 of A
or B to move by at least 0.02, and taps 0 of A and B to stay below 0.004.

Results at STEP 1 after 16 updates, with a skew of 0.25 samples where stated.

========================  ==========  ===========  ========  ========  =======  =======
Case                      Image dB    Worst bin    Q / I     30 dB at  A tap    B tap
                                      dB                     update    16       16
========================  ==========  ===========  ========  ========  =======  =======
skew, offset 0            35.85       24.99        0.9827    8         1.0328   0.0393
skew, offset 1            35.58       25.40        0.9871    8         1.0320   0.0394
skew, offset 2            36.18       25.83        0.9845    7         1.0319   0.0395
skew, offset 1.37         35.83       25.29        0.9824    8         1.0320   0.0391
skew, offset 0 to 2       35.48       25.83        0.9824    8         1.0318   0.0396
gain only, offset 0       40.45       33.74        0.9881    2         1.0410   0.0402
gain only, offset 1.5     39.98       33.37        0.9934    2         1.0415   0.0402
========================  ==========  ===========  ========  ========  =======  =======

Before the first update the image rejection is 14.8 dB with the skew and 25.3 dB for the gain
alone. The least-squares 32-tap widely linear corrector in floating point cancels the skewed
impairment over the training band to better than 120 dB at every bin, so the limit seen is the
8-bit DAC noise in the capture and not the filter length. The worst bins are the band edges at
±48. The taps 0 stayed below 0.0031 in every case.

100 updates were also run at STEP 1 (``--updates 100``) with the skew at offset 0, and without it.
From update 20 on the image rejection stayed at 36 dB or more, but the delay estimate walked by 88
register steps (0.17 samples) with the skew and by 62 without it, and the taps next to the main tap
grew with it (0.11 at tap 15 in the gain-only case). A run of many updates therefore moves the common delay of the slice slowly.

The loop gain per update grows with the square of the reference level and halves with each STEP.
At the model's reference level the skewed cases first reach 30 dB at update 4 with STEP 0, 7 or 8 with
STEP 1, 15 or 16 with STEP 2 and 31 or 32 with STEP 3. With STEP 4, the reset value, they reach
only 25.8 to 25.9 dB after 40 updates. A training signal at this level therefore needs STEP 1 or 2
written before the first update.

Test vectors
------------

``python3 model/generate_cases.py`` writes the vectors below into ``tests/cases``. It seeds every
random draw, so its files are the same on every run, and it checks them by reading them back and
replaying them through the model. Each file holds one lower-case hex value per line.

==========================  =====  ==========================================================
File                        Lines  Content
==========================  =====  ==========================================================
workload_input.hex          2304   ``samp_data`` per beat, 48 blocks
workload_output.hex         2304   ``dac_data`` per beat with reset coefficients
loaded_coefficients.hex     128    coefficient word of bin 0 to 127
loaded_input.hex            1152   ``samp_data`` per beat, 24 blocks
loaded_output.hex           1152   ``dac_data`` per beat with the loaded coefficients
==========================  =====  ==========================================================

The workload input is band-limited complex noise with a peak of 362 (-3 dBFS of the 10-bit
range), 24 isolated full-scale samples at the four corners, and six full-scale bursts of 224
samples. Four bursts are constant at each corner and two are tones on bins 1 and 47. Each burst
covers at least one whole block, and 1149 output components reach the DAC limit.

The loaded coefficients are the DFT of 32 taps, with A at tap 16 equal to 1.5 e^(0.8j), small A taps
at 14, 15, 17 and 18, and B taps at 15, 16, 17 and 19. The loaded input has the same structure with
a peak of 240. Its constant bursts drive the corrected bin 0 to the 16-bit limit once in each
direction of I and Q, and 1383 output components reach the DAC limit.
