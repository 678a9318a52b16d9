Test checks on the netlist
==========================

Three scripts simulate the scan-inserted netlist in Icarus Verilog with the kit's cell models and
the project's own macro models. The scan shift check moves a pattern through all eleven chains, the OCC
check counts the capture pulses at both clock controllers and checks every other clock gate against
its enable, and the reset check shows that no control output is unknown after reset when the
simulation starts from an all-X state. Each script runs from the repository root with one command
and exits non-zero on a failure.

=======================================  ===================================================
Command                                  Check
=======================================  ===================================================
``python3 scripts/scan_shift/run.py``    every chain shifts a random pattern at its length
``python3 scripts/occ_pulses/run.py``    pulses per capture and in shift at both OCCs, and
                                         every other clock gate against its enable
``python3 scripts/reset_xcheck/run.py``  no unknown control output after reset
=======================================  ===================================================

Each takes the placed database or a Verilog netlist as its argument (or ``NETLIST``), by default
``build/iqpc_slice/place.odb``, and works in a folder beside it (``--work`` moves it). The scan
shift check reads ``scan_chains.rpt`` beside the database unless ``--report`` names another.
Icarus runs on one thread, so the three can run side by side. The scan shift check took 18 to
19 minutes on the routed netlists of runs R1 and R3, and the reset check 195 s on a synthesized
netlist (section Reset from an all-X start) and 14 to 16 minutes on those routed netlists with
the longer reset it held then. That is too long for the continuous integration run, so they
belong with the full sign-off build.

Netlist and models
------------------

From a database the scripts write the netlist with OpenROAD's ``write_verilog``. The kit ships
behavioural models for its RVT cells only, so the simulated copy of the netlist names each LVT cell
by its RVT twin, which has the same function. The models are read from
``$FLOW_HOME/platforms/asap7/verilog/stdcell`` at run time (the five library files and
``empty.v``). The kit's ``dff.v`` is left out, because it is a two-state stand-in that defines
the same flop names as the four-state models. The SRAM macros use the models in ``tb/macros``.

Icarus runs the models without delays and ignores their timing checks. Every flop and latch
starts unknown, and so do the macro arrays, which is the all-X start that the reset check needs.
The flops are the kit's table-defined primitives, which keep an unknown unless a clean clock edge
loads a known value.

Netlists synthesized up to run R1 have single-bit top-level ports (``scan_out[3]``), later ones
the vectors of the interface. The scripts accept both and gather single bits back into vectors for
the testbenches.

Scan shift
----------

The chains are first traced in the netlist. From each ``scan_in`` pin the trace follows SI pins
through buffers, hold delay cells (HB) and inverters to the next SDFH and ends at the matching
``scan_out`` pin. A stage with no successor or with two fails, and so does a chain that ends on the
wrong pin. Every SDFH of the netlist must lie on one of chains 0 to 9. The traced lengths must
equal those of the stitcher's report. Chain 10 is the OCC program register, counted as the plain
flops of ``u_occ_program``, and it does not invert.

SDFH has only QN, so a chain inverts when its length is odd. The eight dsp_clk chains and the
mon_clk chain have even lengths and pass the pattern unchanged, and the ring_clk chain inverts it.

The testbench holds ``test_mode`` and ``scan_en`` at 1 and runs dsp_clk, mon_clk and ring_clk at
their functional periods, because the OCC control logic runs on the fast clocks. It drives a
random 11-bit word on ``scan_in`` at each falling edge of the 10 ns scan_clk, for the longest
chain plus 256 cycles. With scan_clk low it compares each ``scan_out`` bit with the bit that
entered the chain its length earlier, inverted if the chain inverts. Before that point the output
must still be unknown, which holds the chain to its exact length from the all-X start.

The run below is on the database after detailed placement with 17,115 scan flops and 16 plain
flops (the OCC control and program registers).

=====  =========  ======  ========  ============  ===========  ==========================
Chain  Domain     Length  Inverts   Bits checked  Mismatches   Known before its length
=====  =========  ======  ========  ============  ===========  ==========================
0-7    dsp_clk    2,040   no        257 each      0            0
8      mon_clk    186     no        2,111         0            0
9      ring_clk   609     yes       1,688         0            0
10     scan_clk   4       no        2,293         0            0
=====  =========  ======  ========  ============  ===========  ==========================

The run shifted 2,296 cycles (23 us of simulated time). It took 720 s, of which 14 s were the
Icarus build and 703 s the simulation. An earlier run of the same check took 816 s.

OCC pulses
----------

The OCC outputs are the nets behind the output pins of ``u_occ_dsp.u_clock_mux.u_mux`` and
``u_occ_mon.u_clock_mux.u_mux``. The script finds them by instance name, because the flow names
the nets after their loads (``u_bin_buffer.clk`` and ``u_capture_control.mon_clk`` in this run).

The testbench follows the sequence of the OCC programming note. Each capture shifts eight
scan_clk cycles with the two counts in the last four bits of chain 10, lowers ``scan_en`` with
scan_clk low, waits 40 ns with dsp_clk at 1.0 ns and mon_clk at 1.25 ns, and raises ``scan_en``
again. It asserts:

- exactly the programmed number of rising edges at each OCC output in the capture window
- consecutive capture pulses one fast period apart
- in shift, one OCC edge for each scan_clk edge and no OCC edge without a scan_clk edge
- no unknown value at either OCC output in shift or capture
- the first four bits unloaded on ``scan_out[10]`` equal the counts loaded for the previous capture

=======  ====================  ===========  ====================  ===========
Capture  dsp_clk programmed    dsp pulses   mon_clk programmed    mon pulses
=======  ====================  ===========  ====================  ===========
0        1                     1            4                     4
1        2                     2            3                     3
2        3                     3            2                     2
3        4                     4            1                     1
4        1                     1            1                     1
5        2                     2            2                     2
6        3                     3            3                     3
7        4                     4            4                     4
=======  ====================  ===========  ====================  ===========

Each shift gave 8 scan_clk edges at both OCC outputs and no fast edge. The run took 39 s, of
which 13 s were the build and 22 s the simulation.

Clock gates
-----------

Release 2.0 adds kit clock gates (ICG cells inside ``clock_gate``) on the macro ports that are idle
in most cycles and on idle register groups. The OCC script also checks every ICG of the netlist
apart from the OCCs' own. It finds them by cell name, so a gate added later needs no change to the
script. A gate whose GCLK reaches exactly one macro clock pin, directly or through clock tree
buffers, is a port gate. The script fails when it finds no gate other than the OCCs' and the
engine's, since the netlist is then not release 2.0's or the search is broken. It also fails when
a gate's GCLK drives no clock pin.

For every gate the testbench asserts:

- in shift, one CLK rise for each scan_clk pulse, and every rise passes to GCLK
- in capture, GCLK rises at a CLK rise exactly when ENA or SE was 1 just before that rise, and
  never at another time
- in capture, SE is 0
- at a port gate, ENA equals the enable that the macro samples at the same edge (``wen_in``,
  ``ren_in`` or ``ce_in``) before every capture edge, and the macro clock pin rises as often as GCLK
- no unknown value at CLK or GCLK in shift or capture, and no unknown enable at a capture edge

The value just before a rise is the one at the end of the previous time step, which is what the
cell's latch holds. In a zero-delay simulation the flops clocked by the same edge change the enable
within the edge's own time step, so the value at the edge itself would be wrong.

The enables must be known in capture, and eight shift cycles leave most flops unknown. The last
shift edge of each pattern therefore loads every scan flop in parallel. The testbench forces the
internal data net of each flop model (``int_fwire_d``, the output of its scan multiplexer) to a
random bit for that one edge, and gives the data inputs random values. A serial load through
chains of some 2,040 flops would take as long as the scan shift check, for every pattern. The OCC
control and program flops are plain flops and keep their own values, so the OCC counts are
unaffected. The script fails when a scan flop's model has no such net. Each capture window also
gets the ring domain's single scan_clk pulse after the fast bursts, as the OCC programming note
allows, so that gates on ring_clk see a capture edge. The script fails on a netlist without scan
flops, such as the synthesized one, because the enables would stay unknown there.

The run below is on a scan database of the release 2.0 RTL with five port gates and three unit
gates (17,157 scan flops), eight patterns from seed 1. Each gate saw 64 shift pulses at CLK and
passed all 64. No pulse was extra, lost or unknown, SE was 0 at every capture edge, and every port
gate's ENA matched its macro's enable.

=============================================  =======  ============  ======  =======
Gate                                           Clock    Capture CLK   Passed  Blocked
=============================================  =======  ============  ======  =======
``u_capture_control.u_clock_gate``             mon_clk  20            11      9
``u_capture_memory.g_read_gate``               dsp_clk  20            4       16
``u_capture_memory.g_write_gate``              mon_clk  20            3       17
``u_coefficient_store.u_c_high.g_write_gate``  dsp_clk  20            14      6
``u_coefficient_store.u_c_low.g_write_gate``   dsp_clk  20            14      6
``u_overlap_buffer.u_ram.g_write_gate``        dsp_clk  20            5       15
``u_ring_port.u_clock_gate``                   dsp_clk  20            14      6
``u_ring_target.u_clock_gate``                 dsp_clk  20            16      4
``u_update_engine.u_clock_gate``               dsp_clk  20            16      4
=============================================  =======  ============  ======  =======

The OCC lines were the same as those of the OCC check alone on that database. The run took 102 s,
of which 21 s were the build and 75 s the simulation, against 72 s for the OCC check alone, with
other jobs on the machine. No gate of this RTL is on ring_clk, so the ring_clk pulse was tried with
a 40-flop gate added by hand to a copy of an earlier netlist, which passed with 8 capture edges, 1
of them passed. On a routed database built before the port gates, the script stops with the
missing-gate failure. With that test taken out of a copy of the script, the engine's gate, resized
to ICGx4DC by the clock tree stage and with 2,502 clock pins behind tree buffers, passed in 134 s,
against 93 s for the OCC check alone.

Reset from an all-X start
-------------------------

The testbench starts in functional mode (``test_mode`` and ``scan_en`` at 0, ``scan_in`` at 0)
with every data input at 0 and the three resets low. dsp_clk, mon_clk and ring_clk run at their
functional periods. The three resets are released together after 30 ns, the power-up reset of
*Integration notes* (section Resets), which is three cycles of the slowest clock (ring_clk). From
the release on, ``samp_ready`` and ``dac_valid`` are sampled on every falling dsp_clk edge and
``ring_out_valid`` on every falling ring_clk edge, and none may be unknown. ``samp_ready`` must
also rise within 400 dsp_clk cycles, after the identity fill.

Each reset is then applied alone in mid-run for three cycles of its own clock, the minimum in
*IQPC slice interface* (section Resets), while the sampling goes on. The resets are 300 ns apart,
and the sampling stops 300 ns after the last one.

==============  ========  ========
Reset           Clock     Held low
==============  ========  ========
``dsp_rst_n``   dsp_clk   3 ns
``mon_rst_n``   mon_clk   3.75 ns
``ring_rst_n``  ring_clk  30 ns
==============  ========  ========

The ring node clears the valid bits of its delay line while the synchronized ring reset is high,
so ``ring_out_valid`` is known from the release on.

On a netlist with scan flops the testbench then enters shift and shifts zeros. The data path and
delay-line flops have no reset, so a chain's output may stay unknown until the zeros have passed
all of its flops. From that point on every ``scan_out`` bit must be known. By default the shift
runs for the longest chain plus four cycles (``--shift-cycles`` shortens it). A netlist without
scan flops skips this part.

The run below is on the synthesized netlist of the current RTL
(``python3 scripts/reset_xcheck/run.py build/iqpc_slice/synth.v``). That netlist has no scan
flops, so the shift part is not run there and the table holds the functional part only. The shift
part's figures on a placed netlist come from the sign-off build (``make dft-check``).

=============================================  ==========================================
Item                                           Result
=============================================  ==========================================
``samp_ready`` samples (dsp_clk)               1,304, none unknown, 1,169 high
``dac_valid`` samples (dsp_clk)                1,304, none unknown, none high
``ring_out_valid`` samples (ring_clk)          131, none unknown, none high
``samp_ready`` first high after the release    67th falling dsp_clk edge
=============================================  ==========================================

``samp_ready`` is first sampled high at the 67th falling dsp_clk edge after the release, so the
first beat can be transferred at the 68th rising edge. The run took 195 s, of which 18 s were the
Icarus build and 175 s the simulation.

The check's bad input is a netlist synthesized from the previous RTL, in which the valid bits of
the ring node's delay line have no reset. On it the check fails with ``ring_out_valid`` unknown at
13 of 131 samples, from the release to the sample at 150 ns, after which the 0 on
``ring_in_valid`` has passed all 16 stages of the line. The first error line is
``ERROR 30000 ring_out_valid unknown`` (the time is in ps), and the other figures are those of the
table.

Failure runs
------------

Each check was run once on a bad input made from the same netlist, and failed with exit code 1.
The clock gate inputs were made from a scan netlist with the five port gates and no unit gate.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result
   * - Chain 3 skips one flop (stage 502 takes its SI from stage 500)
     - the trace stops with two successors after stage 500
   * - The chain report states 187 flops for chain 8
     - chain 8 holds 186 flops, against the report
   * - One flop of chain 5 with SE tied low
     - chain 5 unknown at all 257 checked bits, the other ten chains pass
   * - An added flop holds the dsp_clk gate enable one cycle longer
     - 8 of 8 captures fail, with 2, 3, 4 and 5 dsp_clk pulses for counts 1 to 4
   * - The ``samp_ready`` flop of the overlap buffer loads its own output, so reset never reaches it
     - ``samp_ready`` unknown at 1,667 of 1,689 samples and never high (a run with the earlier
       200 ns power-up reset)
   * - ENA of the capture memory's write gate tied to 1
     - the gate passes all 20 capture pulses, and its ENA differs from the macro's ``wen_in`` at
       17 of them
   * - SE of the C-high write gate tied to 1
     - SE high at all 20 capture edges
   * - SE of the engine's gate tied to 0
     - 12 of 64 shift pulses lost and 8 unknown at that gate, and the capture memory's read
       enable, which comes from flops behind it, unknown in capture
   * - GCLK of the overlap buffer's write gate connected to its CLK net
     - no edge on the dsp_clk tree, so both OCC checks fail on dsp_clk and the five dsp_clk gates
       see 0 of 64 shift pulses
   * - C-low's write clock pin taken from the ungated clock
     - the script stops before the simulation because the gate drives no clock pin
   * - A ring_clk gate of 40 flops added by hand with SE tied to 0
     - 30 of 64 shift pulses lost and 8 unknown at that gate

The flop with SE tied low is a synchronizer's second stage, so in shift it loads the unknown first
stage and passes an unknown down the rest of the chain. The chain trace cannot see this fault,
because its SI connection is intact.

Not checked
-----------

- Delays. The simulation is zero-delay, so shift hold times, clock skew between chain segments,
  the glitch-free switch of the OCC multiplexers and the clock gating checks at the gates are left
  to static timing.
- The enable of a unit gate and of the engine's gate. The netlist holds no second copy of such an
  enable, so the check only holds GCLK to the gate's own ENA pin, and a wrong or tied ENA there
  passes. A tied-high ENA costs only power, and a wrong enable is left to the bench.
- Enable values that the eight random patterns did not give. A gate whose enable stayed 0 or 1 at
  every capture edge is checked in one direction only, which the passed and blocked counts show.
- Capture of functional data into the chains and its unload. Only shift and the OCC pulses are
  simulated, and no pattern from a test generator is applied.
- What the ring domain's single scan_clk capture pulse captures. The pulse is given, but only the
  ring_clk gates are checked on it.
- Metastability in the OCC ``scan_en`` synchronizers, so the late first pulse of the programming
  note is never simulated. The time of the first pulse after the fall of ``scan_en`` is not
  checked.
- Reset behaviour beyond the three control outputs. Data outputs may hold unknowns from the
  unreset data path and are not checked.
- Delay-annotated simulation of the routed netlist. All three checks passed zero-delay on the
  routed netlist of run R1 (``make dft-check DFT_ODB=`` its final database): the scan shift
  check on all eleven chains in 2,296 shift cycles (1,090 s), the OCC check on eight captures
  with 1 to 4 pulses at both controllers and none in shift (82 s), and the reset check with no
  control output unknown (838 s). On run R3 they passed again inside ``make signoff``: 2,276
  shift cycles (1,153 s), eight captures (93 s) and the reset check (940 s). The scan shift check
  could not build R3's netlist until the final stage gave the clock tree nets names apart from
  their buffers' names.
