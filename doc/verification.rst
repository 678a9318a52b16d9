Verification
============

The slice is verified by one self-checking testbench, ``iqpc_slice_tb`` in ``tb/iqpc_slice_tb.sv``.
It was written from the port and register behaviour in *IQPC slice interface* and its *Ring map*,
from the update engine's sequence in the specification (section Update engine) and from the design
review findings. It drives and observes the slice only at its ports, so the same runs apply to the
RTL and to every netlist. The expected data path output and the expected coefficients after an
update come from the bit-exact reference model through the vectors in ``tests/cases``.

Each run is selected by ``+test=NAME``. It prints ``BENCH PASS`` or ``BENCH FAIL`` as its last
line, and a watchdog ends a run that hangs with ``BENCH FAIL``. The bench writes no file and uses no
DPI.

Bench
-----

The clocks run at their functional periods (dsp_clk 1.0 ns, mon_clk 1.25 ns, ring_clk 10 ns,
scan_clk 10 ns), scaled together by ``+period_ns``. Their first edges are offset so that no edge of
one domain meets an edge of another. Every input is driven at the falling edge of its own clock and
every output is sampled there. All bench variables are set at time zero, because netlist runs start
them at random values.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Function
   * - Input player
     - Plays a stream of beats on ``samp_valid`` and ``samp_data`` at full rate (valid in every
       cycle) or in random bursts and gaps. A stream is a vector file, blocks of zeros, or a vector
       file repeated with two zero blocks between copies.
   * - DAC checker
     - Compares every ``dac_valid`` beat with the expected beat of the same block. Each block must
       come out as 48 consecutive beats. With the reset coefficients it measures the latency from
       each input beat to the output beat eight beats later, which carries its samples.
   * - Ring driver
     - Sends one word in every ring cycle. Tasks queue the requests for this slice. The other slots
       carry random words that must leave unchanged, among them invalid words, requests for slices
       one bit away from ``slice_id`` and responses of any slice. Every word is checked 16 cycles
       after it entered, and a request for this slice must come back as its response. The ring run
       straps ``slice_id`` to 26 and the others to 37, so every strap bit is seen at 0 and at 1.
   * - Capture driver
     - Sends random monitor beats with ``cap_valid`` high in three cycles of four when no capture is
       wanted, and the 64 beats of an engine case when one is.
   * - Pass-through
     - Drives a new random ``rx_in`` in every dsp_clk cycle and checks that ``rx_out`` equals the
       value of two cycles earlier, in every cycle of every run, resets included.
   * - Reset checks
     - While ``dsp_rst_n`` is low (from the fourth cycle) ``samp_ready`` and ``dac_valid`` must be
       low, and ``samp_ready`` must stay low for 64 cycles after release.

The engine reads its coefficient slope before it asks for the capture (885 cycles with the input
idle), so the bench sends the beats of a capture 3 us after START. An update takes about 156,000
dsp_clk cycles, and the bench polls ``STATUS`` every 18 ring cycles until ``BUSY`` falls.

Assertions
----------

The RTL carries immediate assertions for simulation only. A failing one reports ``$error``, which
fails the run. Synthesis removes them, together with the registers that feed only them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Checks in every cycle
   * - ``bin_buffer``
     - Forward bins arrive in bit-reversed order. No X or Y position is rewritten before its last
       read or read before it was written.
   * - ``sram_1r1w_64x64``, ``sram_1r1w_32x46``
     - No read and write of one word in one cycle, where both ports share one clock
   * - ``ring_target``
     - A ``STATUS`` word in which ``BUSY`` has just fallen also shows ``CAPTURE_TIMEOUT``,
       ``CAPTURE_ABORTED``, ``FROZEN`` or a changed ``UPDATE_COUNT``

The check in ``sram_1r1w_64x64`` arms in the first cycle in which both enables are low, so the
meaningless accesses of a simulation that starts with arbitrary flop values, before the first
dsp_clk reset, do not fire it. From such a start the coefficient store arms at the end of its
identity fill and the other instances in reset. The check in ``sram_1r1w_32x46`` is always armed,
because its only users are the transform delay lines, whose enables are tied high and whose read
address runs three words ahead of the write address. The ``bin_buffer`` checks arm at the first
dsp_clk reset, since their occupancy flags mean nothing before it. From an all-ones start, the
workload, stalls and resets runs pass with both rules in place.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - workload
     - ``workload_input.hex`` at full rate, random ring words for other slices, random monitor
       beats
     - Every DAC beat against ``workload_output.hex``. ``FIGURE samples_per_cycle`` over blocks 4 to
       47 (must be at least 1.5), ``FIGURE latency_cycles`` (worst, must be at most 420),
       ``FIGURE steady_start_ns`` and ``FIGURE steady_end_ns`` bound the power window.
     - Throughput, latency, O5, activity for power
   * - stalls
     - The same input in random bursts of up to 120 beats and gaps of up to 90 cycles, and one
       pause of 700 cycles, with a valid beat held until it is taken
     - The same output values in order, each block in 48 consecutive DAC cycles, nothing extra
     - Valid/ready, framing
   * - loaded
     - All 512 coefficient fields of ``loaded_coefficients.hex`` written while zero blocks flow at
       full rate, then ``loaded_input.hex`` repeated while every field is read back
     - Zero output during the load, every beat against ``loaded_output.hex``, every field
     - Coefficient writes and reads while blocks flow
   * - ring
     - Every register read and written with the input at full rate, then again with it idle, then
       an update that waits for its capture until FREEZE abandons it
     - Response words, reset values, unused bits, read-only registers, coefficient and reference
       field isolation (bins 5 and 123 share a word pair, bins 0 and 1 a reference word),
       ``BAD_ADDRESS``, ``BUSY`` for a request in the next cycle and 15 cycles later but not 16,
       ``REFUSED`` for coefficient reads and writes and reference writes while busy,
       ``WRITE_REFUSED`` for writes only, reference reads while busy, START ignored while busy or
       frozen, ``CLEAR_ERRORS``, field writes accepted while frozen, and every DAC beat during the
       first part
     - O4, L1, back-to-back requests
   * - update
     - Engine case ``offset0``: reference, STEP 3, ``WAIT_MARKER`` 0, ``CAPTURE_DELAY`` 1023 with
       monitor beats for 1,780 ns after the response to START, the capture with gaps, then zero blocks
     - ``STATUS``, ``DELAY_ESTIMATE`` and every coefficient bit-exact after both passes, reference
       bins unchanged, zero DAC output while both sweeps follow the correction
     - O1, gradient centred on tap 16
   * - capture
     - Engine case ``fraction`` (capture late by 1.37 samples, coefficients from two earlier
       updates): ``WAIT_MARKER`` 1 and ``CAPTURE_DELAY`` 700, monitor beats while no block flows
       and for 725 ns after the first block
     - As update
     - O3, marker and delay
   * - freeze
     - Engine case ``offset0`` with the input idle. FREEZE after ``PASS_B`` is seen, inside the
       pass A sweep, and during pass A before its sweep
     - Coefficients after pass A bit-exact (every seventh bin in the first case, the A half of
       every bin in the second) and unchanged in the third, ``STATUS`` in each
     - Freeze rules, O1 after each pass
   * - resets
     - The workload stream repeated at full rate with each reset alone in mid-traffic, and the
       cases below
     - See the reset table
     - L2, L3, requirement on resets
   * - passthrough
     - dsp_clk resets of 3.3 ns and 57 ns in mid-traffic
     - ``rx_out`` in every cycle, DAC beats after each restart
     - L4
   * - occ
     - ``test_mode`` 1: program chain 10, five captures with dsp_clk counts 1, 3, 2, 0 and 1, a
       long capture with the ring domain on scan_clk, then functional mode again
     - Unloaded counts, dsp_clk pulses per capture, no dsp_clk edge in shift without a scan_clk
       edge, ring words pass on scan_clk, workload output after the return
     - L5 (dsp_clk controller and program chain)
   * - stalls, seed 7
     - As stalls with another random pattern
     - As stalls
     - Valid/ready

The pass-through, the ring words of other slices and the reset checks run in every run.

On a scan-inserted netlist the ring node's delay line is part of scan chain 9, so every shift
clock loads it with chain data, as the interface's test ports and the controller programming note
state. A ring word that was in the node at a rising ring-domain edge with ``test_mode`` and
``scan_en`` both 1 is therefore not compared when it leaves. In the occ test these are the 15 words
that entered during the last shift, and no request is in flight during any shift. Before this
rule the occ test failed on run R3's final netlist from every initial state with those 15 words,
and passed on the RTL and the synthesized netlist, which have no scan multiplexers. An error forced
on ``ring_out_data`` is still reported in the capture window and on the first word after the shift.

Resets
------

Each reset is applied alone while the other domains keep working. The first access after each
reset is made in the first cycle in which the port can take it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Check
   * - ``dsp_rst_n`` for 25 ns with the input at full rate and a ring read during it
     - ``samp_ready`` and ``dac_valid`` low, read answered ``NOT_READY``, the stream restarts at
       its first beat in the first cycle ``samp_ready`` is high and matches the vectors from there
   * - 3.4 ns ``dsp_rst_n`` pulses 0, 7 and 16 ns after a write to ``CAPTURE_DELAY`` enters, and
       2, 6 and 9 ns before, so that the write reaches the dsp_clk side during the fill
     - Answered ``NOT_READY``, register back at its reset value, so no request was replayed
   * - Coefficient write 0 to 140 ns after ``dsp_rst_n`` rises (15 resets)
     - ``NOT_READY`` and the identity value read back, or ``RESPONSE_OK`` and the written value,
       never acknowledged and then overwritten by the fill
   * - ``mon_rst_n`` in mid-traffic, a monitor beat in the first cycle after it
     - Data path and ring undisturbed, ``STATUS`` idle
   * - ``mon_rst_n`` while an update waits for its capture
     - ``BUSY`` falls with ``CAPTURE_ABORTED``, coefficients unchanged, ``CLEAR_ERRORS`` clears it
   * - No monitor beat after START, with the input idle
     - A ``STATUS`` read entering 6,654 ring cycles after START sees ``BUSY``, and one entering 16
       cycles later sees ``CAPTURE_TIMEOUT`` with ``BUSY`` low. ``CLEAR_ERRORS`` clears it, the next
       update takes its capture and reaches pass B, and FREEZE and its release leave it idle
   * - ``ring_rst_n`` pulses of 3 and 12 cycles, and a request of this slice held in reset
     - Every word leaves 16 cycles after it entered, the held request included. It leaves unchanged,
       or with ``ring_out_valid`` low when the node's reset acted while it was in the node
   * - ``ring_rst_n`` two cycles after a write enters
     - The write leaves unchanged or invalid, and the dsp_clk side completes it
   * - Read of ID entering 14 to 17 cycles after ``ring_rst_n`` rises
     - Unchanged up to 15, executed from 17 (the node holds its reset 15 cycles after the
       synchronized reset falls)
   * - ``ring_rst_n`` after one, two and three requests, with a ``dsp_rst_n`` before it to clear
       the last written register
     - The register keeps its reset value, so no false request reached it

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Finding
     - Covered by
   * - O1
     - update, capture (after both passes) and freeze (after pass A), every coefficient bit-exact
   * - O2
     - The reset coefficients give a delay of exactly 16 samples in every traffic run. Convergence
       on a skewed DAC over repeated updates is not run by the bench.
   * - O3
     - capture, a capture late by 1.37 samples with ``DELAY_ESTIMATE`` and all coefficients exact
   * - O4, L1
     - ring (every register with the input idle and at full rate), update (slope read and capture
       with the input idle, sweeps with blocks flowing), freeze (whole updates with the input idle)
   * - O5
     - Back-to-back blocks in workload, loaded, ring and resets exercise the bin buffer assertions,
       and workload measures the latency
   * - L2
     - resets, writes during the fill and short resets during a request
   * - L3
     - resets, each reset alone in mid-traffic and in an update, first access after each
   * - L4
     - ``rx_out`` checked in every cycle of every run, through dsp_clk resets of 3.3 to 57 ns
   * - L5
     - occ for the dsp_clk controller and the program chain, the netlist scan and OCC scripts for
       the rest
   * - B1 to B3
     - Not a bench matter

Results
-------

Measured by ``signoff run signoff/iqpc_slice.toml --only lock,design,bench`` with Verilator 5.046,
one thread per run. The compile takes about two minutes and is not counted. All runs pass and take
14.2 seconds together (``rtl_simulation_s``). The figure depends on the load of the machine, and an
earlier run of the same bench gave 19.7 seconds.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Run
     - dsp_clk cycles
     - Seconds
     - Result
   * - workload
     - 3,777
     - 0.06
     - pass, 1.5000 samples per cycle, worst latency 333 cycles
   * - stalls
     - 5,869
     - 0.08
     - pass
   * - stalls, seed 7
     - 7,131
     - 0.09
     - pass
   * - loaded
     - 230,967
     - 1.98
     - pass
   * - ring
     - 95,528
     - 0.75
     - pass
   * - update
     - 353,006
     - 2.78
     - pass
   * - capture
     - 464,358
     - 3.72
     - pass
   * - freeze
     - 375,398
     - 3.25
     - pass
   * - resets
     - 179,018
     - 1.41
     - pass
   * - passthrough
     - 5,142
     - 0.04
     - pass
   * - occ
     - 5,573
     - 0.07
     - pass

The run times above were measured on the RTL in which each level of the multiplier's carry-save
tree has its own rows. An earlier form held every level in one array, which Verilator took for a
combinational loop, and all runs then took 628 seconds together.

Coverage and mutants
--------------------

``signoff run signoff/iqpc_slice.toml --only coverage,mutants`` gave 99.6% of lines (1,752 of 1,759)
and 97.9% of branches (878 of 897) over all runs. It caught 28 of 30 mutants over all modules
(93.3%) and 19 of 20 in control logic (95.0%), with 3 others in control logic proved equivalent.
Three survivors remain. Each was read in the RTL and run in scratch runs, and none of them
changes what a port shows after the resets of power-up. Release 2.0 adds a fourth, which a proof
shows to change no output of its stage (last row of the table).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Why no port-level test catches it
   * - ``update_engine``: bit 3 of the capture time-out counter read inverted
     - The counter is cleared at the capture request and compared with 0xFFFF, and nothing else
       reads it. With bit 3 read inverted, each group of 16 counts visits the same 16 values in
       another order and reaches the value 15 modulo 16 on the same count, so the compare still
       matches after exactly 65,535 increments. The time-out comes in the same cycle. A scratch
       run that delayed the ring clock in 1 ns steps around the time-out read the same ``STATUS``
       at every step with and without the mutant. Proving this takes 65,536 steps, more than the
       equivalence check tries.
   * - ``synchronizer``: first stage of the toggle synchronizer in the ring node's response crossing
       inverted
     - The destination compares the synchronized toggle with its previous value, which it reloads
       from the same output in every cycle, so an inverted level gives the same changes and the same
       events. Only the first comparison after power-up, before the chain has been clocked through,
       can differ. That happens while ``ring_rst_n`` is still low from power-up, and the node
       executes nothing until 15 cycles after the reset ends. The resets run also covers a ring
       reset after odd and even numbers of accesses and reads entering 14 to 17 cycles after it.
   * - ``event_synchronizer``: ``source_reset_pending`` of the capture done crossing stuck at 0
     - A mon_clk reset raises the source flag directly while it is asserted. The pending bit only
       remembers a reset that starts and ends while the acknowledge of the previous handshake is
       still high, about four mon_clk cycles after an earlier reset. The toggle is then already 0,
       and ``capture_control`` has just been reset, so it cannot send a done event before a new
       capture request and 64 beats, long after the skipped handshake would have ended. The engine
       learns of that reset through its own synchronized copy. The destination therefore sees the
       same events with and without the mutant.
   * - ``complex_multiplier``: bit 29 of a carry-save sum stuck at 1, in lane 0 of the forward
       transform's 16-point twiddle stage (imaginary part, level 3, group 1, the input of the
       carry-save register), drawn in release 2.0
     - The tree and the final additions are exact modulo 2^31 and carry only upward, so the stuck
       bit adds 2^29 to the imaginary product and changes only its bits 29 and 30. The stage
       rounds bits 13 to 28 of each part, so its output is the same for every operand, whether or
       not b comes from the table. With a = 0 and the twiddle 16384 + 0j the multiplier gives 2^29
       in place of 0, so the bit itself is not constant. A Yosys proof by temporal induction on the
       whole stage with both lanes, the original against a mutated copy with the same control
       registers, shows that ``start_out`` and ``data_out`` never differ. The same proof fails
       with bit 28 stuck at 1, which reaches the rounded output.
       ``python3 scripts/multiplier_mutant/run.py`` repeats the three proofs in about 30 s, and
       ``--bit 28`` gives the failing case.

In release 2.0 the two lanes of each transform share their control and twiddle registers, and the
mutant draw moved with the edited text. The checks then caught 27 of 30 (90.0%) and 19 of 20 in
control (95.0%), coverage 99.5% of lines and 97.8% of branches. The fourth survivor, in the
forward transform's twiddle multiplier, is the last row of the table above.

Checks seen to fail
-------------------

Each check was run once against a bad input, either a changed vector file or a fault put into a
scratch copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad input
     - Failing run and first message
   * - One bit of one beat of ``workload_output.hex``
     - workload, stalls, ring: DAC beat 1000 differs
   * - A_I of bin 77 in ``loaded_coefficients.hex``
     - loaded: DAC beats of the loaded blocks differ
   * - One bit of ``engine_offset0_after_a.hex``
     - freeze: bin 40 differs after both freezes
   * - ``rx_out`` after one stage
     - every run: ``rx_out`` differs from ``rx_in`` two cycles earlier
   * - One extra dsp_clk pulse per capture
     - occ: pulse count differs for every count
   * - Ring node hold-off two cycles short
     - resets: read of ID 15 cycles after a ring reset executed
   * - Invalid ring words cleared in the node
     - every run: ring word left changed
   * - A false request event after a ring reset
     - resets: ``CAPTURE_DELAY`` and ``STEP`` read the replayed values
   * - No access ever outstanding
     - ring: responses ``TIMEOUT``
   * - ``samp_ready`` not held low during the fill
     - resets: ``samp_ready`` high 49 cycles after release
   * - ``CAPTURE_DELAY`` ignored
     - update and capture: ``DELAY_ESTIMATE`` and coefficients differ
   * - ID 0x1C03
     - ring, resets: ID reads 1c03
   * - Latency bound lowered to 330 in a scratch bench
     - workload: input beat 88 reached the DAC after 333 cycles
   * - Input offered in two cycles of three in a scratch bench
     - workload: 1.3333 samples per cycle is below 1.5
   * - Time-out compare at 0xFFF7 in a scratch copy of ``update_engine``, eight cycles early
     - resets: ``STATUS`` just before the capture time-out is a5020021
   * - Both time-out polls 16 ring cycles earlier in a scratch bench, as for a time-out 160 cycles
       late
     - resets: ``STATUS`` just after the capture time-out is a5020003
   * - ``BUSY`` in ``STATUS`` taken from the engine alone, in a scratch copy of ``ring_target``
     - resets (mon_clk reset during an update, then the capture time-out), update and capture:
       ``STATUS 0001 shows BUSY fallen without the update's outcome``
   * - Collision check armed from the start, with every flop started at 1
       (``+verilator+rand+reset+1``)
     - workload and resets: ``u_coefficient_store.u_c_low`` read and write of word 63 in one
       cycle, at 1 ns
   * - Bin order check armed at reset, compared against the next count instead of the current one,
       in a scratch copy of ``bin_buffer``
     - workload from an all-ones start: ``forward bin 32 out of bit-reversed order`` at 265 ns

Not covered
-----------

The mon_clk controller's pulses cannot be seen at the ports in capture mode, so the bench does not
count them. The bench reads ``STATUS`` too rarely to meet the one cycle in which ``BUSY`` and
the outcome of an update change, so the ``ring_target`` assertion checks that cycle. The engine case ``offset2`` and a freeze
inside the pass B sweep are not run, to keep all runs within 40 seconds. Convergence over repeated
updates on a skewed DAC is not run. No run meets a mon_clk reset with a capture done event in flight
and then checks a further update bit-exact.

Release 1.1
-----------

Release 1.1 adds ``DAC_CLIPS`` at ring address 0x0F. The bench changes for it are kept in
``eco/dac_clips/tb.patch``, which ``make dac-clips-source`` applies together with the RTL patch to a
copy of the checkout, so release 1.0's bench and its runs stay as they were.

The model gives the clips of every output beat, that is the number of components that
sat8((y + 32) >>> 6) saturates, in ``slice_model.run_clips``. ``model/generate_cases.py`` writes them
beside the vectors of each case as ``workload_clips.hex``, ``loaded_clips.hex`` and
``clipping_clips.hex``, one count per output beat, followed by the counts of the two zero blocks that
the bench plays between repeated copies of a case. The first of those blocks still carries the last
samples of the case. The same generator writes the clipping case (``clipping_input.hex``,
``clipping_output.hex``, ``clipping_coefficients.hex``). Its coefficients are the reset values with
A of bin 0 raised to 0x7FFF, a gain just below 2, and its input is the constant sample (300, -300).
Every beat after its first block then clips on all four components, positive on I and negative on
Q, which is three clips per cycle at the full input rate. The generator checks that longer streams
of the same input repeat the last block exactly, so the bench extends the case with copies of that
block.

Clip checker
~~~~~~~~~~~~

The DAC checker adds up the model's clips of every beat that it sees since the last dsp_clk reset.
A beat with no count from the model counts as 0 to 4, so the sum is a range, but every run that
reads ``DAC_CLIPS`` plays only beats with a count. The bench takes the lag rule of the ring map as
a window. A read entering the node at ring_clk edge E returns the clips of the beats launched up to
a cut that lies after the second dsp_clk rising edge after E and before the fifth. The bench keeps
the range of clips that reads have already returned and narrows it with each read. A clip that is
lost or counted twice therefore shows at the latest once the traffic stops, when the window closes
and the reads must add up to the model's total. A read of 0xFFFF is accepted only where the count
can have reached it. A read lost to a ring reset moves the range to its cut without a value.

Clips run
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Phase
     - Drives
     - Checks
   * - Gain above one
     - A of bin 0 written over the ring with the input idle
     - The field reads back, and ``DAC_CLIPS`` reads 0
   * - Back-to-back reads
     - The clipping stream at full rate, 20 reads of ``DAC_CLIPS`` entering 16 ring cycles apart
     - Each read inside its window (448 to 512 clips each after the first)
   * - Writes
     - 0x0000 and 0xFFFF written to ``DAC_CLIPS`` at full clipping
     - ``RESPONSE_OK`` with the written value, and the next read shows that nothing was restarted
   * - Ring reset
     - ``ring_rst_n`` for 5 cycles at full clipping, then a read entering in every ring cycle from 12
       cycles after the release
     - Reads pass unchanged while the node holds its reset, the first executed one returns every
       clip since the read before the reset, and the next 15 are ``BUSY``
   * - Total
     - The stream ends at a block boundary
     - The reads add up to the model's 15,136 clips
   * - Lost read
     - One copy of the case (352 clips), a read of ``DAC_CLIPS`` and ``ring_rst_n`` two cycles after
       it entered
     - The read leaves unchanged or invalid, and the next read returns 0
   * - Saturation
     - The clipping stream until the model's count since the last read passes 71,535, about 2,000
       cycles after the count reaches 0xFFFF
     - 0xFFFF, then the clips after that read
   * - dsp_clk reset
     - ``dsp_rst_n`` for 25 ns at full clipping with the input stopped, a read entering in every ring
       cycle from 5 cycles after the reset began
     - ``NOT_READY`` until the node sees the end of the identity fill, 0x0000 from the first executed
       read, ``BUSY`` for the next 15, and bin 0 back at its reset value

The other runs check the count too.

* workload reads ``DAC_CLIPS`` after the stream and expects the model's 1,149 clips, all of them
  positive.
* loaded reads it after the coefficient load (0), after every eighth bin of the read-back and after
  the stream. The reads add up to the model's 45,639 clips of 33 copies, positive and negative.
* ring reads it, writes 0xFFFF and 0x0000 to it and reads it again in both register passes. The
  ``BAD_ADDRESS`` cases use 0x10 and 0x1F where release 1.0 used 0x0F and 0x10.
* freeze covers finding E1. After the freeze in the pass A sweep it reads ``DAC_CLIPS``, then
  ``STATUS`` reads exactly ``READY`` and ``FROZEN`` both before and after the coefficient read-back,
  so ``UPDATE_COUNT`` stays 0 and no pass B starts. A of every bin is the model's pass A value and
  B of every fourth bin still holds its starting value. Pass B of this case rewrites B in every bin.

Finding E4 is covered by the back-to-back reads, the saturation phase and the first read after each
reset of the clips run.

Release 1.1 results
~~~~~~~~~~~~~~~~~~~

Measured by ``make dac-clips-function SIGNOFF_THREADS=3``, which runs ``signoff run
signoff/iqpc_slice_dac_clips.toml --only lock,design,bench,coverage,mutants -j 3`` on the patched
copy. Every check passed. The 12 runs took 28.8 seconds together (``rtl_simulation_s``) while
other builds kept the machine's load average between 4 and 12. Release 1.0's own check,
``make function-check SIGNOFF_THREADS=3`` on the unpatched checkout, passed just before under a
load of about 13 and gave 31.1 seconds for its 11 runs, so the figure follows the load. An earlier
run of the release 1.1 check, which read B of every bin in the freeze run, gave 35.5 seconds.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Run
     - dsp_clk cycles
     - Seconds
     - Result
   * - workload
     - 3,958
     - 0.06
     - pass
   * - stalls
     - 5,869
     - 0.13
     - pass
   * - stalls, seed 7
     - 7,131
     - 0.19
     - pass
   * - loaded
     - 234,208
     - 3.44
     - pass
   * - ring
     - 99,448
     - 1.60
     - pass
   * - update
     - 353,006
     - 5.43
     - pass
   * - capture
     - 464,358
     - 8.70
     - pass
   * - freeze
     - 387,458
     - 6.63
     - pass
   * - resets
     - 179,018
     - 2.47
     - pass
   * - passthrough
     - 5,142
     - 0.11
     - pass
   * - occ
     - 5,573
     - 0.08
     - pass
   * - clips
     - 36,058
     - 0.51
     - pass

Coverage reached 99.6% of lines (1,787 of 1,794) and 97.9% of branches (891 of 910). The mutants
check caught 28 of 30 over all modules (93.3%) and 19 of 20 in control logic (95.0%), with 3 others
in control logic proved equivalent. The three survivors are those of release 1.0, explained under
Coverage and mutants above. One drawn mutant sits in the new logic, bit 2 of the beat's clip count
stuck at 1 on its way into the first transit stage, and the workload run catches it.

In a scratch copy of ``ring_target`` that printed the cycle of each ``DAC_CLIPS`` read, every read of
the clips run was taken in the dsp_clk cycle that begins at the fifth rising edge after its ring_clk
entry edge, 4.2 ns after that edge with this bench's clock offsets. Every read returned the low end
of its window, that is the beats launched up to the second rising edge after the entry edge.

Each new check was also run once against a fault in a scratch copy of the RTL or a changed vector
file.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad input
     - Failing run and first message
   * - A read restarts the count from 0, dropping the clips that arrive in its cycle
     - clips: back-to-back read 1 reads 01fc, the model gives 512 to 520. ring: the second pass
       reads one clip short
   * - A read leaves the count as it is
     - clips: back-to-back read 1 reads 05d0
   * - The count wraps instead of stopping at 0xFFFF
     - clips: the read after the count reached 0xFFFF reads 17d0
   * - A write restarts the count like a read
     - clips: the read after two writes reads 0210. ring: the read after two writes reads 004f
   * - One more transit stage, a lag of four cycles
     - clips: back-to-back read 0 reads 03cc, the model gives 976 to 984
   * - No reset of the count
     - clips: the first read executed after the dsp_clk reset reads 0800
   * - Clips counted in the overlap positions
     - clips, workload and loaded: the first read after clipped beats differs
   * - Negative clips not counted
     - clips and loaded: the first read after clipped beats differs. workload has no negative clip
       and passes
   * - A ``DAC_CLIPS`` read clears ``FREEZE``
     - freeze: ``STATUS`` reads 0001 after the read, expected 0005
   * - One clip count in ``workload_clips.hex`` raised by 1
     - workload: reads 047d, the model gives 1150. ring fails too
   * - One beat of the last block of ``clipping_clips.hex`` lowered by 1
     - clips: back-to-back read 2 reads 01c0, the model gives 438 to 446

One transit stage less, a lag of two cycles, passes every run. The read window cannot tell it
from a lag of three, because where a read cuts the stream depends on the request crossing, whose
first synchronizer stage can resolve a cycle late. No run covers a metastable crossing, and the
gate-level runs of release 1.1 have not been made yet.

Power-up reset
~~~~~~~~~~~~~~

The bench checks that ``samp_ready`` and ``dac_valid`` are low from the fourth dsp_clk cycle of a
reset. From a random start the OCC's gate register and the clock gate's latch can both be 0, so the
first dsp_clk edge after power-up does not reach the logic and the reset acts one edge later. Run
D2's final netlist failed 12 of sign-off's 24 netlist runs on this, from random starts 2 and 3:
``ERROR at 3.000 ns: dac_valid is high while dsp_rst_n is low``. A scratch build of that netlist
simulation that printed the OCC's states showed the gate register at 0 until the edge at 0.5 ns,
the first pulse held back, and ``dac_valid`` low from the edge at 3.5 ns. Release 1.1's bench
therefore starts both checks one cycle later in a reset held from power-up, and keeps four cycles
for every later reset. The same scratch build with the changed bench passed workload, clips and
resets from starts 2 and 3.

Release 1.0's bench keeps the four-cycle check, because release 1.0 is frozen. Its netlist runs
passed in R10 from the random starts drawn there, but another netlist, or other starts, can fail
them in the same way.

Release 2.0: reset with closed clock gates
------------------------------------------

Release 2.0 puts register groups that are idle in the steady stream behind clock gates of their own
(specification, section Unit clock gates). The logic resets synchronously, so a reset reaches a
gated flop only if the domain's synchronized reset opens the gate. Release 1.1's bench stays as it
is, so the tests for this are in a bench file of their own, ``iqpc_slice_gates_tb`` in
``tb/iqpc_slice_gates_tb.sv``, which the sign-off runs beside it as an extra bench for coverage and
mutants. It drives the slice only at its ports, with the clock offsets, ring driver and DAC checker
of the main bench, and writes no file.

Every run first moves the state of a domain away from its reset values through normal traffic and
then leaves the slice idle, so that the gates of that domain close. The reset pin of that domain
alone is then held low for exactly three cycles of its clock, the minimum in *IQPC slice
interface* (section Resets), while the other clocks run and their resets stay high. The expected
values come from the ring map, from the reset table of the interface and from the model's vectors
(``workload_*`` and ``engine_offset0_*`` in ``tests/cases``).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - State before the reset, and the reset
     - Checks
   * - ``dsp_reset``
     - Ten workload blocks and 20 beats of an eleventh, which stay in the overlap buffer. The
       offset0 update to its end, with a refused reference write during it. Writes to every
       writable register, a reference bin and a coefficient word. After 30 idle ring cycles
       dsp_rst_n is low between two ring_clk edges, and DAC_CLIPS reads enter in 24 consecutive
       ring cycles from the first one after the reset. The input offers a beat from the first
       cycle after the reset. A second reset follows with ``FREEZE`` set.
     - The first read is answered ``NOT_READY`` and the first executed one returns 0.
       ``samp_ready`` is low for 64 cycles after the release. Every register reads its reset
       value, with ``DELAY_ESTIMATE`` and ``UPDATE_COUNT`` at 0 and ``STATUS`` at 0x0001, and the
       reference bins keep their values. Coefficients read the identity fill. Eight workload blocks
       after the reset give the model's output and its 358 clips. ``rx_out`` follows ``rx_in`` and
       ring words of other slices pass throughout.
   * - ``mon_reset``
     - Updates abandoned by ``FREEZE`` after 37 and after 64 capture beats, which leave capture
       control idle. Register writes. With the workload flowing and a ring read in flight,
       mon_rst_n is low while monitor beats are offered from reset entry to 16 cycles after it.
       A second reset comes while an update waits for its capture.
     - After the first reset nothing is aborted, and every register, reference bin and coefficient
       keeps its value. After the second ``STATUS`` reads ``CAPTURE_ABORTED`` once ``BUSY`` falls.
       The DAC output matches the model throughout, and one ``DAC_CLIPS`` read at the end returns
       all 1,149 clips of the stream.
   * - ``ring_reset``
     - Register writes and ``FREEZE``, then a ``DAC_CLIPS`` read as the last executed request while
       clipped blocks flow. The ring carries no valid word for 40 cycles. A ``STEP`` write enters
       in the last ring cycle of the reset and another in the first cycle after it, followed by
       ``STEP`` reads in every cycle. A second reset comes while a ``CAPTURE_DELAY`` write is in
       the node.
     - Both writes and every read entering within 16 cycles of the release pass unchanged, or
       leave invalid when the node's reset acted while they were in the node. The
       first executed read enters by the 20th cycle and returns the written value, and each holds
       off the next 15 as ``BUSY``. Registers keep their values. The write caught by the second
       reset leaves unchanged or invalid and takes effect. The reads of ``DAC_CLIPS`` add up to the model's
       total, so no read was replayed.
   * - ``mon_capture``
     - The offset0 reference bins. An update abandoned after its 64 capture beats, and one whose
       capture a dsp_clk reset drops after 37 beats, which leaves capture control idle with its
       write position part way. The monitor then idles for 200 cycles, and mon_rst_n is low with
       beats offered from reset entry to 16 cycles after it.
     - The next update takes the offset0 capture and must end as from power-up: ``UPDATE_COUNT``
       1, ``DELAY_ESTIMATE`` 0x0010 and the coefficients of 34 bins as in
       ``engine_offset0_after_b.hex``. A capture stored rotated changes the delay estimate and the
       coefficients.
   * - ``power_up``
     - All three resets low for the documented 30 ns from time 0. A ``FREEZE`` write to
       ``CONTROL`` of this slice and a write to another slice enter during the node's hold-off,
       which executes nothing, so they stand in the delay line as power-up contents would. All
       three resets then go low together for exactly 30 ns with the two words in stages 9 and 4.
       From reset entry to 40 ring cycles after the release every word that leaves enters again,
       as if the other nodes of a ring passed it on.
     - No valid word leaves from the third ring edge after reset entry until a word has entered,
       and the first request leaves as its response exactly 16 cycles after it entered.
       ``CONTROL`` reads 0x0000 and ``STATUS`` 0x0001, so no word was executed.

The ``power_up`` run loads the delay line through the ring, because a deposit by hierarchical
reference does not compile on the flattened netlist that the mutants check simulates. On the
previous RTL, whose delay line valid bits had no reset, it fails with ``word 1:69010002 left in
ring cycle 8 before any word entered``, and ``CONTROL`` then reads 0x0002. The other runs accept a
word that leaves invalid when the node's reset acted while it was in the node.

On the RTL of this release the first four runs take 8 to 11 s of wall time together. They pass on RTL
with the unit gates of ``ring_target``, ``ring_port`` and ``capture_control`` and on the RTL before
them. In a sign-off run of lock, design, bench, coverage and mutants every check passed, and the
four runs passed on the unmutated design. Every mutant drawn in that run was caught first by a run
of the main bench.

Each run was seen to fail on a scratch copy of the RTL with a fault. The copies were built with
Verilator outside the sign-off, and the real RTL was not changed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Failing run and first message
   * - Reset term removed from the ``ring_target`` gate enable
     - dsp_reset: register 03 reads 02a5, expected 0000. ``CAPTURE_MODE``, ``STEP``, ``COEF_INDEX``
       and ``REF_INDEX`` also keep their values, and after the second reset ``CONTROL`` keeps
       ``FREEZE``
   * - Reset term removed from the update engine's gate enable
     - dsp_reset: register 0e reads 0010, expected 0000
   * - Overlap buffer write address behind a gate opened only by its write enable
     - dsp_reset: DAC beat 8 is fc13011d, expected 0a0cff0f, and 288 more errors
   * - Capture write position restarted only by the mon_clk reset, as in the case of review
       finding P1, and the reset term removed from the capture gate enable
     - mon_capture: register 0e reads 9410, expected 0010, and 31 of the 34 bins differ
   * - Ring node hold-off counter behind a gate opened only while it counts
     - ring_reset: the read entering 3 cycles after the reset is executed and answered
       ``TIMEOUT``, and the next ones ``BUSY``
   * - Update engine ignores a mon_clk reset while it waits for its capture
     - mon_reset: ``STATUS`` stays 0003 after the reset

Three faults pass every run, and we found no port where they show. The capture write position of
the previous fault with the reset term kept passes, which shows that the run detects the missing
reset term. The reset term removed from the ``capture_control`` gate alone passes, because every
capture request restarts the capture state and position. The reset term removed from the
``ring_port`` gate alone passes too, because every accepted request clears its service count and
the gate is open while a request is served.

A few points are not fixed by the specification, and the bench takes the reading stated here. A
request that meets both an open access and a dsp_clk domain that is not ready may be answered
``BUSY`` or ``NOT_READY``, and the bench accepts either. Whether a mon_clk reset aborts an update
that has not yet asked for its capture is read differently in *IQPC slice interface* (a running
update) and in the specification's section Update engine (an update awaiting its capture), so the
bench resets mon_clk only with the engine idle or waiting for its capture. The bench expects the
reference memory, which has no reset, to keep its bins through a dsp_clk reset, as the main bench
does. The capture after the mon_clk reset starts about 3 us after it, when the engine asks for it,
because nothing else starts a capture. The gates stay closed until then. The extra bench is not
part of the sign-off's netlist simulation, so these runs have not been made on a netlist.
