Duplicate flops merged in the RTL
=================================

Synthesis holds every flop with ``keep`` so that the netlist's registers pair one to one with the
RTL's, so registers that always equal another register stay as flops of their own. *Closure of run
R3's misses* (section RTL comparison) estimated about 152 of them. Release 2.0 merges them in the
RTL for power and for the area that pays for the spare cells.

Search
------

We read the RTL as ``flow/synth.tcl`` does (``read_slang`` of ``rtl/*.sv``, ``proc``, ``memory
-nordff -nowiden``, ``flatten``) but without the hold, mapped every flop to single bits and grouped
the flops that hold equal or inverted values in every cycle after reset. The groups started from a
random simulation from reset and were then refined until every member's next state agreed under the
grouping: exactly (all input patterns) for cones of at most eight inputs, by structure for larger
ones. A sign copy that holds only because of value ranges (the negated parts of the inverse
rotations, for example) is therefore not a group, and was not merged.

Against the netlist of the commit before this change, 405 of its 17,173 flops had a partner, far
more than the estimate. Almost all of them are the second lane of each transform, which repeated
the first lane's control and twiddle registers.

Merged registers
----------------

The two lanes of each transform now run on one control. The stage modules (``fft_memory_butterfly``,
``fft_butterfly``, ``fft_rotate``, ``fft_twiddle_multiply``) and the lane modules take a ``LANES``
parameter, keep one position count, start pipeline and twiddle register, and repeat only the data
path for each lane. Both delay memories of a transform take the same addresses. The twiddle register
moved from the multipliers' b input into ``fft_twiddle_multiply`` (``complex_multiplier`` parameter
``B_HELD``), and its bits that equal a lower bit in every entry of the generated table read that bit.
The other merges are sign copies held as wires after the register.

==============================  =====================================================  ======  =====
File                            Register                                               Copies  Saved
==============================  =====================================================  ======  =====
fft_memory_butterfly.sv         start pipeline, second lane (forward)                  33      33
fft_memory_butterfly.sv         position and memory pointer, second lane               22      22
fft_butterfly.sv                start pipelines, second lane                           66      66
fft_butterfly.sv                positions, second lane                                 30      30
fft_rotate.sv                   positions and start flops, second lane                 30      30
fft_rotate.sv                   sign copy of the part that is only moved               8       8
fft_twiddle_multiply.sv         positions and start pipelines, second lane             40      40
fft_twiddle_multiply.sv         twiddle register, second lane                          128     128
fft_twiddle_multiply.sv         equal twiddle bits within the register                 23      23
fft_forward.sv                  radix twiddle bit 31 (equals bit 30)                   1       1
correction.sv                   sign copy of each multiplier's bin operand             8       8
update_engine.sv                ``term_real`` sign copy, ``capture_stage[0]``          2       2
**Total**                                                                              391     391
==============================  =====================================================  ======  =====

The function is unchanged: every merged flop had the same next state as its partner from the first
cycle after reset. Module ports of the units that ``iqpc_slice`` instantiates are unchanged, and the
delay memories keep their instance names (``u_lane0_delay``, ``u_lane1_delay``).

Not merged
----------

.. list-table::
   :header-rows: 1
   :widths: 50 8 42

   * - Registers
     - Bits
     - Reason
   * - Memory pointers of the forward and inverse transforms
     - 5
     - One pointer for both needs a port through ``iqpc_slice``
   * - ``overlap_buffer``: ``read_address[3:0]`` equals ``read_count[3:0]``
     - 4
     - File outside this change
   * - ``bin_buffer``: ``x_read_address[0]`` and ``y_read_address[0]`` equal bit 0 of the pair and
       position
     - 2
     - File outside this change
   * - ``coefficient_store``: ``fill_active`` is the inverse of ``fill_done``
     - 1
     - File outside this change
   * - ``ring_target``: ``ref_request`` equals ``ref_state[0]``
     - 1
     - File outside this change
   * - One carry-save bit of the inverse 16-point twiddle multipliers
     - 1
     - It depends on the shared twiddle alone, and a merge would split the multiplier

The OCC's pulse counter, gate and done flops are constant in functional mode only and serve the
capture mode, so they are not duplicates.

Synthesis
---------

Both columns are ``make synth`` with ``THREADS=4`` (flat netlist). The before column is the commit
before this change, whose counts equal the reference netlist of release 2.0.

=====================================  ===========  ===========
Figure                                 Before       After
=====================================  ===========  ===========
Cells (13 macros aside)                112,741      110,037
Flops                                  17,173       16,782
Cell and macro area (um2, ``stat``)     18,289.8     17,865.8
Flops in ``u_fft_forward``             4,614        4,409
Flops in ``u_fft_inverse``             6,184        6,008
Flops in ``u_correction``              1,960        1,952
Flops in ``u_update_engine``           2,501        2,499
=====================================  ===========  ===========

Sharing the lane control also removed the second copy of each position count's adder and compare
and of each twiddle table, so the cell count fell by 2,704 and the area by 424 um2. A synthesis of
the checkout with other release 2.0 changes in progress gave 110,031 cells and the same 16,782 flops.

Function
--------

``signoff run signoff/iqpc_slice.toml --only lock,design,bench,coverage,mutants -j 4`` on that
checkout:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        18 of 18 items passed, 298 s
   PASS  coverage     3 of 3 items passed, 303 s
           note: lines: 99.5% by the design's own bench alone, which is what binds at a release
           note: branches: 97.8% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 1002 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 1 (all): rtl/complex_multiplier.sv:223: u_fft_forward.u_lanes.u_twiddle_4.g_lane[0].u_multiplier.g_tree[1].g_level[3].result[60] stuck at 1 (Yosys's $xor, pin Y, bit 29 of 31)
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   figures: bench_samples_per_cycle=1.5 bench_latency_cycles=333 ...

Throughput and latency stay at 1.5 samples per cycle and 333 cycles. The mutant draw moved with the
edited text, and 27 of 30 are caught (28 before). The new survivor sits in a carry-save bit of a
16-point twiddle multiplier, whose b operand takes only the table's values. It is not yet explained
in *Verification*, section Coverage and mutants.

We also compared the old and new RTL of each changed unit with Yosys (``equiv_make``,
``equiv_simple``, ``equiv_induct``), which shows that the two cannot diverge once they agree. The
correction (61,084 points) and the update engine (18,624 points) were proved whole. The forward
transform was proved except for two points, the second-lane pairing of one start pipeline bit whose
neighbours in the same shift register were proved. The inverse transform's run did not finish within
50 minutes and is not counted.

Not run
-------

The sign-off's ``rtl`` and ``equiv`` checks compare the final netlist, so they need the layout of
release 2.0 and were not run. No layout, timing or power run was made, so the saving in power is not
measured. The shared lane control now drives both lanes, whose delay memories the floorplan places
about 90 um apart, and the position counts and twiddle registers have twice the fanout. The first
placed run of release 2.0 should check those paths.
