IQPC slice interface
====================

The slice has five functional interfaces and a test interface. Each functional interface belongs to
one clock, and every port is sampled or launched by that clock's rising edge. Complex values are
packed with the in-phase part in the low half and the quadrature part in the high half, in two's
complement. Of two samples in one beat, sample 0 is the earlier one.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``dsp_clk``
     - in
     - 1
     -
     - Data path clock, 1.0 GHz, from the chip PLL. West edge.
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - Reset of the dsp_clk domain, active low. West edge.
   * - ``samp_valid``
     - in
     - 1
     - dsp_clk
     - A sample beat is offered.
   * - ``samp_data``
     - in
     - 40
     - dsp_clk
     - Two 10-bit complex samples: [9:0] sample 0 I, [19:10] sample 0 Q, [29:20] sample 1 I,
       [39:30] sample 1 Q.
   * - ``samp_ready``
     - out
     - 1
     - dsp_clk
     - The slice accepts a beat. Driven from two flops, with no path from ``samp_valid``.
   * - ``dac_valid``
     - out
     - 1
     - dsp_clk
     - A DAC beat is presented. East edge.
   * - ``dac_data``
     - out
     - 32
     - dsp_clk
     - Two 8-bit complex samples: [7:0] sample 0 I, [15:8] sample 0 Q, [23:16] sample 1 I,
       [31:24] sample 1 Q.
   * - ``mon_clk``
     - in
     - 1
     -
     - Monitor ADC clock, 800 MHz, asynchronous to dsp_clk. North edge.
   * - ``mon_rst_n``
     - in
     - 1
     - async
     - Reset of the mon_clk domain, active low.
   * - ``cap_valid``
     - in
     - 1
     - mon_clk
     - A monitor beat is presented.
   * - ``cap_data``
     - in
     - 64
     - mon_clk
     - Two 16-bit complex monitor samples: [15:0] sample 0 I, [31:16] sample 0 Q, [47:32] sample 1 I,
       [63:48] sample 1 Q.
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 100 MHz, asynchronous. North edge.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Reset of the ring_clk domain, active low.
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring_clk
     - Ring word from the previous node.
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring_clk
     - Ring word to the next node, exactly 16 ring_clk cycles after it entered.
   * - ``slice_id``
     - in
     - 6
     - static
     - Strap compared with the slice field of ring requests.
   * - ``rx_in``
     - in
     - 256
     - dsp_clk
     - Equalized-symbol bus of the receive path, north edge.
   * - ``rx_out``
     - out
     - 256
     - dsp_clk
     - ``rx_in`` delayed by exactly two dsp_clk cycles, south edge.
   * - ``scan_clk``
     - in
     - 1
     -
     - Test clock, 100 MHz. South edge.
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in both test modes.
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 in scan shift, 0 in capture.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11, 11
     - scan_clk
     - Chains 0 to 7 on dsp_clk, 8 on mon_clk, 9 on ring_clk, 10 the clock controller program.

Sample input
------------

A beat is transferred on a dsp_clk edge at which ``samp_valid`` and ``samp_ready`` are both high.
``samp_valid`` may rise or fall in any cycle, and ``samp_data`` is only read when a beat is
transferred. ``samp_ready`` comes from flops and does not depend on ``samp_valid`` in the same cycle.
It is low while the dsp_clk domain is in reset and during the identity fill of the coefficients that
follows every dsp_clk reset. At sustained input the slice takes 48 beats in every 64 cycles, which is
1.5 samples per cycle. ``samp_ready`` falls when the overlap buffer has no free word. A source that
offers beats faster than this sees ``samp_ready`` low for the difference.

The input stream is cut into blocks of 128 samples that overlap by 32. Block n holds input samples
96n - 32 to 96n + 95, where samples before the first sample after reset are zero. A block is
launched once its 96 new samples are in, so the last 96 samples of the stream are held until more
input completes the block.

DAC output
----------

``dac_valid`` marks a beat on ``dac_data``. The DAC side has no ready and never stalls the slice. Each
block gives 48 beats, one per cycle for 48 consecutive cycles, so at sustained input the output
matches the input rate. The output stream is the input stream filtered by the correction, sample for
sample, with no gaps and no repeats between blocks. With the reset coefficients the output is the
input delayed by 16 samples and divided by four with rounding (10-bit input to 8-bit output).

The latency from a sample's input beat to the output beat that carries it is at most 420 dsp_clk
cycles at sustained input. The latency table in the specification (section Latency) books each stage.

Each component is rounded as sat8((y + 32) >>> 6) from its 23-bit value y. From release 1.1 on, the
slice counts every component that this saturates in a beat that it sends, and firmware reads the
count in ``DAC_CLIPS`` (ring map). A full-scale clipped value and an exact full-scale value look
alike at the port, so only the count tells them apart.

Monitor capture
---------------

The monitor receiver presents beats on ``cap_data`` with ``cap_valid`` at up to one beat per mon_clk
cycle. Beats are stored only during a capture that the update engine has requested. A capture starts
at the first block-start marker after the request when ``CAPTURE_MODE.WAIT_MARKER`` is set, or at
once when it is clear, waits ``CAPTURE_DELAY`` mon_clk cycles, and then stores the next 64 beats with
``cap_valid`` high. Beats outside a capture are ignored. While the mon_clk domain is in reset no beat
is stored.

With ``WAIT_MARKER`` set, the marker is the start of a block in the overlap buffer. A block starts
at the dsp_clk edge after the one that transfers its last new input beat, or 64 dsp_clk cycles
after the previous block started if that is later, which at full input rate is 16 cycles after
the last new beat. The first beat that can be stored is the one sampled CAPTURE_DELAY + 5.8 to
CAPTURE_DELAY + 6.8 mon_clk cycles after the block starts. For a block that starts right after its
last new beat, that is CAPTURE_DELAY + 6.6 to CAPTURE_DELAY + 7.6 mon_clk cycles, about
CAPTURE_DELAY + 7, after the dsp_clk edge that transfers that beat. The range covers every phase
of the two clocks at their nominal rates. A synchronizer that resolves late adds one mon_clk cycle.

Register ring
-------------

The ring word, the opcodes, the error codes and the register map are given in the ring map below.
Outside a ring reset, a ring word entering at ``ring_in`` leaves at ``ring_out`` 16 ring_clk cycles
later, whether or not this slice executes it. During a ring reset, words in the node leave invalid
(Access rules below).

When an update completes, times out or loses its capture to a mon_clk reset, ``STATUS.BUSY``
reads 1 for one more dsp_clk cycle, until ``UPDATE_COUNT``, ``CAPTURE_TIMEOUT`` or
``CAPTURE_ABORTED`` shows the result. An update abandoned by ``FREEZE`` shows ``FROZEN`` in the cycle
in which ``BUSY`` falls. A read that finds ``BUSY`` at 0 after an update therefore always finds how
it ended. The refusal of field accesses and the hold of ``CAPTURE_DELAY``, ``CAPTURE_MODE`` and
``STEP`` follow the engine itself, one cycle ahead of ``BUSY`` at the end of an update.

.. include:: ring_map.rst
   :start-line: 2

Receive pass-through
--------------------

From the third dsp_clk edge after power-up on, ``rx_out`` equals ``rx_in`` of two dsp_clk cycles
earlier in every state of the slice, including while the dsp_clk domain is in reset, because the
two register stages have no reset. The third edge is needed because the clock controller can hold
back the first dsp_clk edge from a random power-up state. The slice owns both stages and adds no
logic between them.

Test ports
----------

``test_mode`` selects the test clocking and is held static in each mode. In functional mode
``scan_en`` and every bit of ``scan_in`` must be held at 0, and ``scan_out`` carries no meaning. In shift mode
(``test_mode`` = 1, ``scan_en`` = 1) every domain is clocked by ``scan_clk`` and the eleven chains
shift from ``scan_in`` to ``scan_out``. In capture mode (``test_mode`` = 1, ``scan_en`` = 0) the
clock controllers on dsp_clk and mon_clk give their programmed number of functional clock pulses,
and the ring domain takes ``scan_clk``. The ring node's delay line is on scan chain 9, so every
shift loads its 16 words with chain data and a ring word that is in the node during a shift is
lost. The controller programming note gives the chain order, the program bits and the tester
sequence.

Resets
------

Each clock domain has its own reset pin. The pin is asynchronous and is synchronized in its own
domain, and all logic behind it uses synchronous reset, so a reset acts on the clock edges of its
domain and must be held for at least three cycles of that clock. No port accepts a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``dsp_rst_n``
     - The data path, the update engine and the dsp side of the ring bridge return to their reset
       state. Blocks in flight are discarded and the DAC output stops. ``samp_ready`` is low from reset
       entry until the identity fill has written every coefficient word (68 dsp_clk cycles after
       ``dsp_rst_n`` rises, 69 when its synchronizer resolves late).
       The first block after reset uses zeros for its overlap. The pass-through is not affected. Ring
       requests that overlap the reset or the fill complete with ``RESPONSE_ERROR`` ``NOT_READY``.
       A running update ends without writing further coefficient words.
   * - ``mon_rst_n``
     - Capture control and the mon_clk side of the capture crossing return to idle. An update that
       waits for or is taking its capture is aborted to idle with ``STATUS.CAPTURE_ABORTED``. One
       whose capture has completed is not affected. The capture counts as completed once its done
       has crossed to dsp_clk, about eight dsp_clk cycles after its last beat is sampled at
       ``cap_data``. The data path, the coefficients and the ring are not affected.
   * - ``ring_rst_n``
     - While the node's reset is asserted, words in the node leave invalid. From its release on,
       words pass unchanged, and the node executes nothing for 15 more ring_clk cycles (ring map,
       Access rules). An access in flight is abandoned in the ring domain. The dsp_clk domain
       completes or drops it without side effects beyond that access, and a ring reset alone never
       creates a request in the dsp_clk domain. Registers in the dsp_clk domain keep their values.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Ring coefficient read while blocks flow
     - The read takes the value that the correction reads for its own use from the same word, within
       one block (64 cycles). With no block in flight the read is direct.
   * - Ring coefficient write while blocks flow
     - The word is written in a cycle in which the correction does not read it. A block in flight
       sees either the old or the new 16-bit field, never a mixture within the field.
   * - Ring coefficient or reference write while the engine is busy
     - Refused with ``RESPONSE_ERROR`` ``REFUSED``, and ``STATUS.WRITE_REFUSED`` is set. Nothing is
       written.
   * - Ring coefficient read while the engine is busy
     - Refused with ``RESPONSE_ERROR`` ``REFUSED``, because a read queued behind the engine's own
       coefficient access could not finish within the node's fixed latency.
       ``STATUS.WRITE_REFUSED`` is not set.
   * - Ring reference read while the engine uses the scratch memory
     - The ring is served first, within four cycles. The engine waits.
   * - Ring write completed just before a dsp_clk reset
     - Acknowledged with ``RESPONSE_OK``, then returned to its reset value by the identity fill like
       every coefficient. A write is never executed during the fill.
   * - Freeze during an apply sweep
     - The sweep completes, then the engine stops and shows ``FROZEN``. Freeze between sweeps abandons
       the update without writing coefficients.
   * - Start while busy or frozen
     - Ignored.
   * - Two ring requests to the slice, the second before the first has left
     - The second leaves as ``RESPONSE_ERROR`` ``BUSY``. The first completes normally.
   * - Ring request while the dsp_clk domain is in reset or in the identity fill
     - ``RESPONSE_ERROR`` ``NOT_READY``. Nothing is executed.
   * - Capture request during a mon_clk reset
     - The engine aborts to idle with ``STATUS.CAPTURE_ABORTED``.
   * - No capture within 65,536 dsp_clk cycles of the request
     - The engine aborts to idle with ``STATUS.CAPTURE_TIMEOUT``.
