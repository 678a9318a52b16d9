IQPC slice specification
========================

The IQPC slice corrects the I/Q skew and imbalance of one transmitter's DAC path in the frequency
domain. It sits ahead of the DACs in a 200G coherent pluggable DSP that interleaves whole FFT blocks
across 24 slices per polarization, 48 on the die. Each slice takes two 10-bit complex samples per
beat, transforms overlapping blocks of 128 samples, corrects every bin together with the conjugate
of its mirror bin, transforms back and sends two 8-bit complex samples per beat to the DAC
interface. Because skew and imbalance drift slowly with temperature and aging, the coefficients are
adapted between long frozen intervals by a slow update engine that compares a captured block of
the monitor receiver with reference bins that firmware supplies.

The correction follows the widely linear model of *Partial Freezing for MIMO Adaptive Equalizers:
Precise Demodulation in Dynamic Environments* (section II). For bin k the corrected bin is

.. code-block:: text

   Y[k] = A[k] X[k] + B[k] conj(X[128 - k])

where A[k] is the direct response and B[k] the image response, each a 32-tap filter in time. The
same paper argues for freezing slow transmitter corrections between updates, which is what the
engine's freeze control does.

The block is hardened flat as one level, ``iqpc_slice``, on ASAP7 at 1.0 GHz. It has 13 SRAM
macros. The ports, the register ring and the outcome of concurrent requests are specified in
*IQPC slice interface*.

Block diagram
-------------

.. code-block:: text

   samp_* --> overlap_buffer --> fft_forward --> bin_buffer (X-low, X-high)
   (west)     64x64              2 lanes, 2x32x46       |
                                                   mirror_crossbar
                                                         |
                              coefficient_store --> correction (4 complex multipliers)
                              C-low, C-high              |
                                    ^               bin_buffer (Y-low, Y-high)
                                    |                    |
   ring_* --> ring_node --> ring_port --> ring_target   fft_inverse --> dac_output --> dac_*
   (north)    ring_clk       bridge         |           2 lanes,        8-bit          (east)
                                            v           2x32x46
   cap_* ---> capture_control --> capture memory --> update_engine (scratch 128x64)
   (north)    mon_clk                64x64

   rx_in (north) --> rx_passthrough, two stages --> rx_out (south)

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Module
     - Function
     - Memories
   * - ``overlap_buffer``
     - Forms 128-sample blocks with 32 samples of overlap from the input beats
     - one 64x64
   * - ``fft_forward``
     - Two 64-point radix-2^2 SDF lanes (even and odd samples) and a final radix-2 stage
     - two 32x46
   * - ``bin_buffer``
     - X-low, X-high, Y-low and Y-high banks, two blocks each
     - four 64x64
   * - ``mirror_crossbar``
     - Presents each bin with its mirror bin every cycle
     -
   * - ``correction``
     - Applies A and B to a bin pair and its mirror pair
     -
   * - ``coefficient_store``
     - Holds A and B of every bin, identity fill after reset, ring and engine access
     - two 64x64
   * - ``fft_inverse``
     - Radix-2 split and two 64-point radix-2^2 SDF lanes, drops nothing
     - two 32x46
   * - ``dac_output``
     - Rounds to 8 bits, drops the 32-sample overlap
     -
   * - ``rx_passthrough``
     - Two register stages of the 256-bit receive bus
     -
   * - ``update_engine``
     - Transform of the capture, delay estimate, gradient, tap constraint, apply sweep
     - one 128x64 single port
   * - ``capture_control``
     - Stores 64 monitor beats after the block-start marker
     - one 64x64 (written on mon_clk)
   * - ``ring_node``, ``ring_port``, ``ring_target``
     - Register ring node, clock-domain bridge and register map
     -
   * - ``occ``, ``occ_program``, ``clock_mux``
     - On-chip clock controllers, their program chain and the ring test clock
     -

Throughput and size
-------------------

A block carries 96 new samples and takes 64 cycles through each transform at two points per cycle,
so the slice sustains 1.5 samples per cycle. The transforms are built with POINTS = 2. One point per
cycle would halve the rate to 0.75 samples per cycle, which is below the 1.5 samples per cycle that
the specification requires of the slice, so POINTS = 1 is not a candidate whatever its cell count.
The cell count by unit of the first synthesis of the whole RTL is recorded in the run table.

The statement of work planned about 53,000 placed instances before any synthesis. The first whole
synthesis at POINTS = 2 gave 112,033 cells, and the fifteen complex multipliers (five in each
transform, four in the correction and one in the update engine) make up most of it. The planned size
is therefore corrected to 112,000 cells, which is the cell limit of the sign-off. The size is an
estimate, not a target, so the function is neither cut nor padded to meet it.

RTL freeze
----------

The RTL is frozen at commit 4ad0f5d. Its netlist has 112,033 cells, and the outline derived from it
at 52% starting utilization is a core of 169.884 x 220.860 um in a die of 174.204 x 225.180 um (see
Floorplan). The outline is fixed at these figures in the floorplan script and no longer follows the
netlist, and its die area of 39,228 um2 is a goal of the sign-off. From the freeze on, an RTL change
needs a reason from a report, a review finding or a failing test, and is recorded with that reason
in the run records.

Latency
-------

The link framer allows 420 dsp_clk cycles from a sample's input beat to the output beat that carries
it at sustained input. The worst sample is the first new sample of a block. Every register stage
is booked here.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Entry
     - Cycles
     - Source
   * - First new sample to the block's last new beat
     - 63
     - 48 beats at 1.5 samples per cycle
   * - Last new beat to launch
     - 2
     - *Data path*, Latency
   * - Forward transform, first word to first bin
     - 87
     - *Transforms*, Latency
   * - Correction lag and pipeline
     - 23
     - *Data path*, Latency
   * - Inverse lag and read
     - 33
     - *Data path*, Latency
   * - Inverse transform, first bin to first sample pair
     - 86
     - *Transforms*, Latency
   * - Dropped overlap positions
     - 16
     - 32 samples at two per cycle
   * - Centre tap of the correction filter
     - 8
     - 16 samples at two per cycle
   * - DAC stage
     - 1
     - *Data path*, Latency
   * - Total
     - 319
     - limit 420

The bench measures the latency of every sample in its workload run and checks it against 420. The
run measured 333 cycles for the worst sample. The table's first entry assumes that the 48 new beats
arrive evenly spread, and the 14 cycles between the table and the measurement have not been broken
down further.

.. include:: plan/numbers.rst

.. include:: plan/transforms.rst

.. include:: plan/datapath.rst

.. include:: plan/engine.rst

.. include:: plan/ring.rst

.. include:: plan/clocking.rst

.. include:: plan/floorplan.rst

.. include:: plan/clock_tree.rst

.. include:: plan/dft_checks.rst

.. include:: plan/release_1_1.rst

.. include:: plan/release_2_0.rst
