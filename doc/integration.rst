Integration notes
=================

The slice is hardened flat as ``iqpc_slice`` and placed 24 times per polarization, 48 times on
the die. These notes give what the chip needs to place, supply, clock, connect and test the
slices. The figures come from run R10, the release run of release 1.0 (run record *Closure of run
R3's misses*, section Release run R10). R10 built commit 12153a1 once from a clean clone, ECO
included, ran the sign-off on the result and built the hand-off views in the same clone. It ended
in SIGNOFF PASS, and what stays open is listed at the end.

R10's databases, from the synthesized netlist to the final database, are byte for byte those of the
earlier release run R9, and its GDS differs from R9's only in time stamps. Its sign-off report gives
R9's figures throughout, apart from the run time of the RTL simulation. Its hand-off build ran the
same scripts as R9's, because commit 12153a1 differs from R9's last commit (12f668f) only in
documents. Where R10's record gives a check's result but not its figures, the figures are marked R9.
They come from R9's hand-off files and arrival report, from its clock, congestion, corridor and
netlist checks and from the detail of its sign-off reports, and they hold for R10 because the
databases are the same. The outline, the pins and the M7 supply straps are taken from the hand-off
abstract, which matches the floorplan, and the flow moves no pin or strap after placement. Only the
bad-input tests of the read-backs (R3) and the few figures marked R6, which the reports of the
release runs do not give, are older. A figure that rests on the SRAMs' typical-only views is marked
as an estimate. Times are in ps and capacitances in fF, as in the kit's libraries and in the
constraints.

Views
-----

``make handoff`` writes the views into ``build/iqpc_slice/handoff/`` from the final database and
the GDS, and reads each of them back once with the tool that the chip flow would use. A read-back
that fails stops the target, and the make log holds every read-back's result lines. Nothing in
that folder is committed.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - File
     - Content
     - Read back by
   * - ``iqpc_slice.gds``
     - The routed and filled layout with the standard cells' layout merged, as the sign-off reads
       it. The SRAMs are empty cells (see SRAM views).
     - KLayout: one top cell, the die outline, every component of the DEF placed as its master
   * - ``iqpc_slice.lef``
     - Abstract: outline, signal pins on their edges and layers, the M7 supply straps as the
       ``VDD`` and ``VSS`` pins, and obstructions over the whole outline on M1 to M7
     - OpenROAD, against the final database: every terminal with its direction, layers and
       shapes, the supply pins shape for shape against the M7 straps, and the obstructions
   * - ``iqpc_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models in func mode, one session a corner, from the extracted database
     - OpenROAD (pins against the database) and OpenSTA (arrival at every output port against
       flat timing)
   * - ``iqpc_slice.v``
     - The scan-inserted, routed netlist
     - The scan shift simulation of ``make dft-check`` through all eleven chains
   * - ``iqpc_slice_pg.v``
     - The same netlist with ``VDD`` and ``VSS`` ports and supply pins, for LVS at the top
     - OpenROAD: every instance with its master and its supply pins on ``VDD`` and ``VSS``
   * - ``iqpc_slice_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics as extracted for sign-off
     - OpenSTA on ``iqpc_slice.v``: every driver with a load annotated
   * - ``iqpc_slice_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - The constraints of each mode, one file each
     - OpenSTA on ``iqpc_slice.v``: no warning or error while read, so no name that matches
       nothing

Fill, decap and tap cells have no signal pin and are left out of both netlists, as in the
netlists that the sign-off writes from the layout. The kit has one set of extraction rules, so the
three SPEF files hold one extraction, made in a session that never writes the database back. R9's
was compared with the sign-off's own and differed from it only in its date line.

Each constraints file stands alone and sources no other file, so it reads without the project's
build and without the sign-off installation. It is its mode file from ``constraints/`` with the
shared files put in place, and with each call of the installation's arrival helper replaced by its
result on the routed database (see Port budgets). It sets ``clock_tree_built``, so every clock is
propagated.

Outline and pins
----------------

The die is 174.204 x 225.180 um and the core 169.884 x 220.860 um, 2.16 um inside the die on
every side (R10). The outline is fixed in the floorplan and no longer follows the cell area.
Pins are 0.4 um long, sit on the die edge and lie on the routing tracks of their layer. The routed
design uses M1 to M7, and the abstract obstructs all of them over the whole outline, the
pass-through corridor included, so the chip routes over the slice on M8 and M9 only.

.. list-table::
   :header-rows: 1
   :widths: 8 8 50 34

   * - Edge
     - Layer
     - Pins, in order from south to north or from west to east
     - Centres of the pins (R9, um)
   * - west
     - M4
     - ``samp_ready``, ``samp_valid``, ``samp_data[0]`` to ``[19]``, ``dsp_clk``,
       ``dsp_rst_n``, ``samp_data[20]`` to ``[39]``, at a pitch of 0.192 um
     - y 108.348 to 116.604, ``dsp_clk`` at y 112.572
   * - east
     - M4
     - ``dac_valid``, ``dac_data[0]`` to ``[31]``, at a pitch of 0.192 um
     - y 109.500 to 115.644
   * - north
     - M5
     - ``mon_clk``, ``mon_rst_n``, ``cap_valid``, ``cap_data[0]`` to ``[63]``, at a pitch of
       0.384 um
     - x 5.580 to 30.924
   * - north
     - M5, M7
     - ``rx_in[0]`` to ``[255]``
     - x 74.796 to 99.280
   * - north
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0]`` to ``[31]``,
       ``ring_out_valid``, ``ring_out_data[0]`` to ``[31]``, ``slice_id[0]`` to ``[5]``, at a
       pitch of 0.336 um
     - x 121.068 to 145.596
   * - south
     - M5
     - ``scan_clk``, ``test_mode``, ``scan_en``, then ``scan_in[n]`` and ``scan_out[n]`` in turn
       for n = 0 to 10, at a pitch of 0.384 um
     - x 15.756 to 24.972
   * - south
     - M5, M7
     - ``rx_out[0]`` to ``[255]``
     - x 74.796 to 99.280

The pass-through bus is in bit order from west to east, ``rx_in[0]`` first, and its layers
alternate. Bit 2k is on M5 at x = 74.796 + 0.192k um and bit 2k+1 on M7 0.100 um further east,
so each layer holds 128 bits at a pitch of 0.192 um (four M5 tracks or three M7 tracks). Every
``rx_out`` bit has exactly the x and the layer of the same ``rx_in`` bit, so slices stacked north
to south line up bit for bit. The corridor of 30 um around the bus (x 72.1 to 102.1 um) holds no
M7 strap.

Supplies
--------

The supply pins are the block's M7 straps, 14 for ``VDD`` and 14 for ``VSS`` (R9). Each is
0.544 um wide and runs from y 2.151 to 223.029 um. They stand in pairs, each ``VSS`` strap
1.056 um west of its ``VDD`` strap, at a pitch of 10.8 um in a west group of seven pairs (x 2.9
to 69.3 um) and an east group of seven (x 102.8 to 169.2 um), with the corridor between them. The
chip grid lands on them from M8. Below M7 the block has its own grid: M6 and M5 straps at a pitch
of 5.4 um, M5 over every macro for its M4 supply pins, and rails on M1 and M2. Each of the four
delay RAMs has three M5 strap pairs of its own at a pitch of 2 um, in place of the core's M5
straps over the macro and its halo.

The specification allows a static drop of 3% per rail at the cells, shared between the block and
the chip grid. The sign-off measures the block's own share with the M7 pins as ideal sources at
0.7 V. What the block takes is no longer available to the chip grid down to the M7 pins.

=======  ==========  ===========================  =============================
Rail     Limit       Block's own drop (R10)       Left to the chip grid (R10)
=======  ==========  ===========================  =============================
VDD      3% (21 mV)  2.50% (17.5 mV)              0.50% (3.5 mV)
VSS      3% (21 mV)  2.55% (17.9 mV)              0.45% (3.1 mV)
=======  ==========  ===========================  =============================

R9's worst drop on ``VDD`` is at the bin buffer macro ``u_bin_buffer.u_x_high`` and on ``VSS`` at
the coefficient macro ``u_coefficient_store.u_c_low``, at x = 62.986 um and y = 62.016 and
95.472 um. The figures are estimates. The sign-off charges each SRAM the power of its typical-only
view with the workload's activity (5.5 mW for every macro but the capture memory at 5.0 mW and
the scratch memory at 0.2 mW) and adds the specification's 2 mW for each 64x64 and 128x64 macro
and 1 mW for each 32x46.

Power
-----

The slice takes 155.1 mW at TT (R10, sign-off power with the activity of the sustained workload
run). The figure is an estimate, because 87.8 mW of it is the SRAMs' power, charged as in
Supplies. Sequential cells take 26.3 mW, combinational cells 27.5 mW and the clock network
13.4 mW. Leakage is 1.8 mW of the total.

Clocks
------

Each clock enters at one pin and reaches its registers through the block's own tree. dsp_clk and
mon_clk first pass an on-chip clock controller (OCC) beside their pin, and ring_clk a test
multiplexer. scan_clk runs from its port buffer to the three clock multiplexers and the four OCC
program flops through a tree of group buffers and repeaters (four pin groups and five repeaters in
R6). In func mode it clocks only the OCC program flops.

=========  ==========================  ======  ==========================================
Clock      Pin                         Period  Registers
=========  ==========================  ======  ==========================================
dsp_clk    west, M4, y 112.572         1000    data path, engine, ring port, pass-through,
                                               12 macros, capture macro read side
mon_clk    north, M5, x 5.580          1250    capture control, capture macro write side
ring_clk   north, M5, x 121.068        10000   ring node
scan_clk   south, M5, x 15.756         10000   OCC program chain, every domain in shift
=========  ==========================  ======  ==========================================

The table below gives the clock arrival at the register clock pins, by corner, for balancing at
the chip. The rows marked hand-off come from the arrival report of R9's hand-off build, on the
extracted parasitics of the final database, and are the latencies that the timing models hold.
The mean counts every register, as the port budgets do, and the leaves leave out the OCC's own
control flops, which run on the raw clock. The rows marked clock-check are R9's ``make
clock-check`` on an extraction of the same database, a check that R10 also passed. They read 8 to
23 ps later than the hand-off rows, and that difference has not been traced.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (R9)
     - SS
     - TT
     - FF
   * - dsp_clk mean arrival, hand-off
     - 242.2
     - 194.3
     - 170.2
   * - dsp_clk leaves, earliest to latest, hand-off
     - 226.2 to 266.5
     - 179.7 to 218.7
     - 156.0 to 195.4
   * - dsp_clk skew, hand-off
     - 40.3
     - 39.0
     - 39.4
   * - mon_clk mean arrival, hand-off
     - 165.4
     - 120.9
     - 95.9
   * - mon_clk leaves, earliest to latest, hand-off
     - 164.2 to 184.6
     - 119.0 to 135.0
     - 93.4 to 107.2
   * - ring_clk mean arrival and leaves, hand-off
     - 156.4, 153.2 to 160.0
     - 113.7, 110.5 to 117.1
     - 89.7, 86.4 to 92.9
   * - scan_clk in shift, mean arrival and leaves, hand-off
     - 362.6, 59.6 to 441.3
     - 283.6, 42.3 to 327.5
     - 240.2, 32.4 to 264.1
   * - dsp_clk insertion, min, mean and max, clock-check
     - 245.0, 262.9, 289.5
     - 194.0, 210.4, 237.2
     - 168.1, 184.0, 211.6
   * - dsp_clk skew, clock-check
     - 44.5
     - 43.1
     - 43.5
   * - mon_clk insertion max and skew, clock-check
     - 201.7, 23.3
     - 147.7, 18.5
     - 117.2, 16.2

The specification limits insertion to 350 ps and skew to 80 ps in each fast domain. Both are met
at every corner, and R10's clock check passed. The worst case is 289.5 ps of dsp_clk insertion and
44.5 ps of skew at SS (R9). Clock pin slew is at most 44.7 ps at TT in R10's sign-off, against its
limit of 60 ps.

Port budgets
------------

Port budgets count from the mean clock arrival at the slice's registers, not from the clock pin.
A 550 ps output budget on ``dac_data`` means that the data is valid at the pin 450 ps after that
mean arrival. Seen from the clock pin, every budget moves by the mean arrival of its clock at that
corner (table above). Timing of a port path at the chip must therefore include the slice's clock
latency, which the timing models and the netlist with its SPEF both carry. The registers on port
paths are balanced to the mean. In R10 the sign-off finds them at most 12.5 ps from it for dsp_clk
(12.0 ps at SS) and 19.2 ps for mon_clk.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Ports
     - Input
     - Output
     - Clock
   * - ``samp_valid``, ``samp_data``
     - 450
     -
     - dsp_clk
   * - ``samp_ready``
     -
     - 550
     - dsp_clk
   * - ``dac_valid``, ``dac_data``
     -
     - 550
     - dsp_clk
   * - ``rx_in``, ``rx_out``
     - 500
     - 500
     - dsp_clk
   * - ``cap_valid``, ``cap_data``
     - 600
     -
     - mon_clk
   * - ``ring_in_*``, ``ring_out_*``
     - 4000
     - 4000
     - ring_clk, scan_clk in capture
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 2000
     - 2000
     - scan_clk

In shift every port is timed against scan_clk. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output sees 5 fF in every mode, and every -min is 0. The reset
pins and ``slice_id`` have no budget. Each is bounded by one period of its domain with
``set_max_delay -ignore_clock_latency``, the strap by one ring period.

The constraints files express the mean as a reference register. Every port delay is set with
``-reference_pin`` on the register whose arrival is nearest the mean at SS, TT and FF together.
In func mode these are, in R9's hand-off files:

=========  =================================================================  ====================
Clock      Reference register                                                 Arrival off the
                                                                              mean (SS, TT, FF)
=========  =================================================================  ====================
dsp_clk    ``u_ring_target.capture_delay[4]$_SDFFE_PN0N_``                    0.0, 0.0, 0.0
mon_clk    ``u_capture_control.capture_write_data[39]$_DFF_P_``               +0.9, 0.0, -0.7
ring_clk   ``u_ring_node.line_data[10][3]$_DFF_P_``                           0.0, 0.0, 0.0
scan_clk   ``u_occ_program.program_bits[1]$_DFFE_PP_``                        +22.6, +17.3, +14.0
=========  =================================================================  ====================

scan_clk clocks only the four OCC program flops in func mode, and their arrivals spread from 59.6
to 150.2 ps at SS, so no register lies near their mean. The shift and capture files name their
own reference registers.

The project's own constraints get their reference from the sign-off command's
``at_mean_arrival``, which picks the register nearest the mean at each corner separately. In R9 at
SS it names other registers for dsp_clk (``u_correction.u_direct_high.g_tree[0].held_row[96]``),
mon_clk (``u_capture_control.capture_write_data[56]``) and ring_clk
(``u_ring_node.line_data[13][6]``) than the hand-off files, which must read without the project's
build and name one register for all three corners. The hand-off build reports, for each clock and
corner, the register nearest the mean at that corner alone and how far the budgets counted from
it differ from this file's (``REFERENCE`` lines in the arrival report). In R9's func mode these
are the registers that sign-off's constraints took at every corner, and the budgets differ by at
most 1.2 ps (mon_clk at SS, 0.8 ps at FF; dsp_clk, ring_clk and scan_clk 0.0 ps). On R8's final
database the same report gave at most 0.9 ps.

Timing models
-------------

Each model is written by OpenSTA's ``write_timing_model`` in a session with one corner's views,
the extracted parasitics and the func constraints. Arcs from a clock pin hold the block's clock
latency as a clock tree path, which the timer adds only to a propagated clock, so the chip must
propagate its clocks into the slices. The chip should know how the models were made:

- No input driving cell. With one, every arc from the clock pin would include the driving cell's
  delay, which the chip then counts again.
- No on-chip variation derate. The chip applies its own derates to the model like any other cell.
- Output pins have 0 capacitance. ``write_timing_model`` gives each output pin the capacitance of
  the block's own port net, which its delay tables already hold, so a reader would count that net
  twice. The hand-off script sets it to 0. What the net would add was not measured.
- ``VDD`` and ``VSS`` are power and ground pins at the corner's voltage. ``write_timing_model``
  writes them as plain inputs, and the hand-off script changes them.
- Each output arc holds the latest arrival of each edge as one table over the output load, so the
  model's earliest arrival at an output lies close to its latest. Hold at the chip's capture
  registers is therefore optimistic on the models, by 64.0 ps at SS, 44.6 ps at TT and 33.9 ps
  at FF on ``samp_ready`` and by 16.7 to 22.6 ps at SS on the five other ports that the
  read-back reports (R9, earliest arrival on the model against flat timing under the read-back's
  conditions). Hold on these paths should be signed off with the netlist and its SPEF.
- Input setup and hold constraints are single values, with no index on the input slew.

The read-back compares the latest arrival at each of the 323 timed output ports on the model with
flat timing of the routed block under the same conditions (5 fF load, no driving cell, no
derate). The tolerance is 1 ps or 0.5% of the arrival, whichever is larger, to cover the linear
interpolation between the table points at 2.88 and 5.76 fF. The table gives the latest arrival of
each interface after the clock pin's edge, flat and on the model.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Output ports (R9)
     - SS
     - TT
     - FF
   * - ``dac_valid``, ``dac_data``
     - 373.2, 373.2
     - 282.9, 282.9
     - 235.1, 235.1
   * - ``samp_ready``
     - 440.0, 440.0
     - 328.5, 328.5
     - 267.2, 267.2
   * - ``rx_out``
     - 470.0, 470.0
     - 347.3, 347.4
     - 280.1, 280.1
   * - ``ring_out_valid``, ``ring_out_data``
     - 295.7, 295.8
     - 208.9, 208.9
     - 158.7, 158.7
   * - Largest difference over all ports
     - 1.1
     - 1.0
     - 1.0

In R10 every port is within its tolerance at every corner, and the largest differences are those
of the last row, as in R9. In R9 ``samp_ready`` differs by 0.0 ps.
R6's models missed the tolerance on ``samp_ready`` alone, by 2.3 ps at SS, with the model
earlier than flat timing and therefore optimistic for setup. The cause was an internal reader on
the port net, which the placement stage now moves (see Read-back checks).

No port path of the models passes through an SRAM (each model session traces the cones), so the
models do not rest on the SRAMs' typical-only views. The SRAM clock pins are leaves of the tree,
and only their pin capacitance comes from those views.

Resets
------

Each clock domain has an active-low reset pin, asynchronous at the pin and synchronized by two
flops in its own domain. All logic behind it resets synchronously, so the domain's clock must run
while the reset is low, and the reset must be held for at least three cycles of that clock. Each
domain can be reset alone and in any order. No port accepts a transfer while the logic behind it
is in reset.

==============  =========  ==============================================================
Reset           Clock      After release
==============  =========  ==============================================================
``dsp_rst_n``   dsp_clk    The coefficient store writes its identity values to every word.
                           ``samp_ready`` rises after the fill, 68 dsp_clk cycles after the
                           release in the netlist reset check of R9. Ring requests are
                           answered ``NOT_READY`` until then.
``mon_rst_n``   mon_clk    Capture control is idle. An update that waits for or is taking its
                           capture is aborted to idle with ``STATUS.CAPTURE_ABORTED``. One
                           whose capture has completed is not affected.
``ring_rst_n``  ring_clk   While the node's reset is asserted, words in the node leave
                           invalid. From its release on, words pass unchanged, and the node
                           executes none for 15 more ring_clk cycles (*Ring map*, section
                           Access rules).
==============  =========  ==============================================================

At power-up, dsp_clk, mon_clk and ring_clk must run, and scan_clk may be stopped in functional
mode, where it clocks only the clock controller program chain. All three resets should be held
low for at least three cycles of the slowest clock (30 ns). They can be released in any order.
The receive pass-through has no reset, and ``rx_out`` equals ``rx_in`` of two cycles earlier from
the third dsp_clk edge after power-up on. Firmware should read ``ID`` until it is answered
``RESPONSE_OK`` before it writes the reference bins.

Register ring
-------------

Each slice has a node on the register ring. ``ring_out_valid`` and ``ring_out_data`` of one slice
connect to ``ring_in_valid`` and ``ring_in_data`` of the next, and the ring controller closes the
loop. Both groups of pins are on the north edge, ``ring_in`` west of ``ring_out``. Every node
passes every word on exactly 16 ring_clk cycles after it entered, whether it executes it or not,
so a ring of n slices has a latency of 16n ring_clk cycles plus the controller's own. That is 384
cycles (3.84 us) for the 24 slices of one polarization and 768 cycles for all 48.

``slice_id[5:0]`` is a static strap, tied on the die, that a request's slice field must equal.
Every slice on one ring needs its own value. The strap is read on ring_clk and must not change
after power-up. Its paths are bounded by one ring period and have no hold check.

Between two slices the ring is a register-to-register path on ring_clk. In R9 at SS an output
arrives at most 295.7 ps after the clock pin's edge, and an input needs at most 619.1 ps of setup
and at most -16.9 ps of hold against that edge (flat timing and the SS model). Nearly all of the
10 ns period is therefore left to the wire and the skew between neighbours. The earliest output
arrival is 250.2 ps at SS and 137.7 ps at FF (flat timing without derates, see Timing models),
against a hold need of at most 6.9 ps at FF (FF model).

The ring word, the registers and the outcome of requests that meet are in *Ring map*.

Receive pass-through
--------------------

The receive path's 256-bit equalized-symbol bus crosses the slice from ``rx_in`` on the north
edge to ``rx_out`` on the south edge through exactly two dsp_clk register stages that the slice
owns, one beside each edge, with nothing between them. The stages have no reset, so once the
pass-through runs after power-up (section Resets) no state of the slice interrupts it, a dsp_clk
reset included. Each end has a budget of 500 ps against the mean dsp_clk arrival. A column of k
slices adds 2k cycles to the receiver's latency.

In R10 both ends meet their budgets in func and capture, as every path of the sign-off does. The
ends' own slacks at SS were last given for R6, with 37.6 ps of setup slack for the worst
``rx_in`` bit into the north stage and 235.3 ps for the worst ``rx_out`` bit against its output
budget (sign-off timing with derates). In R9 the latest arrival at the ``rx_out`` bits ranges from
351.4 to 470.0 ps after the clock pin's edge at SS (flat timing without derates), so the bits are
not aligned with each other. Every pin of both stages meets the slew limit.

Test
----

The test ports are on the south edge, west of the corridor. ``test_mode`` is 0 in func mode and 1
in both test modes, and ``scan_en`` selects shift (1) or capture (0). In func mode ``scan_en`` and
every ``scan_in`` bit must be held at 0. scan_clk runs at 100 MHz.

=====  ========  =========  ====================================================
Chain  Clock     Length     Note
=====  ========  =========  ====================================================
0-2    dsp_clk   2,042      each
3      dsp_clk   2,043      inverts
4-6    dsp_clk   2,042      each
7      dsp_clk   2,043      inverts
8      mon_clk   185        inverts
9      ring_clk  609        inverts
10     scan_clk  4          OCC pulse counts, see *OCC programming note*
=====  ========  =========  ====================================================

The lengths are R9's, from the stitcher's report and from a trace of each chain from ``scan_in``
to ``scan_out`` in the netlist of its final database, which agree. Chain 10 is a shift register
in the RTL and is not stitched. The eight dsp_clk chains differ by one flop. The scan flops have
only an inverted output, so a chain inverts from ``scan_in`` to ``scan_out`` when it holds an odd
number of inversions in all.

The modes are func, shift and capture. In shift every domain runs on scan_clk, and loading a
pattern takes 2,043 scan_clk cycles, the length of the longest chains (3 and 7). In capture the
OCCs of dsp_clk and mon_clk each give their programmed one to four pulses at the functional
frequency, and the ring domain takes scan_clk. The tester sequence, the program bits and the
hazards are in *OCC programming note*. dsp_clk and mon_clk must also run in shift, because the
OCC control logic runs on them.

``make dft-check`` simulates the routed netlist: scan shift through every chain, OCC pulses per
capture and none in shift, and no unknown control output after reset. ``make handoff`` repeats
the scan shift on the hand-off netlist. Both pass on R10, and the hand-off shift runs 2,299 shift
cycles through the eleven chains with no mismatch. In R9, on the same netlist, ``make dft-check``
gave the programmed pulses in each of 8 captures. In R10 the sign-off's own simulation passes all
11 tests on both the synthesized and the final netlist, the OCC test included.

SRAM views
----------

The slice holds 13 macros of the kit: eight ``fakeregfile_64x64``, four ``fakeregfile_32x46``
and one ``fakeram7_128x64``. The kit gives each a LEF abstract and a single typical Liberty view,
and nothing else that can be used.

- Timing at SS and FF uses the typical view with a 10% derate instead of 5%, so every path into or
  out of a macro is an estimate at those corners. No port path passes a macro.
- Their power in the R10 figures comes from the typical view and is an estimate, and so is the
  static drop that rests on it.
- They have no layout. The GDS holds them as empty cells, so DRC and LVS did not see their inside.
  The chip must merge the macros' layout once it exists.
- The kit's simulation models are unusable (the regfile models have the wrong ports, and the
  fakeram model ORs its writes), so ``tb/macros`` holds the project's own, with the pins of the LEF and
  Liberty views. Chip simulation should use them.

Read-back checks
----------------

R10's views were built and read back in R10's own clone, by one ``make handoff THREADS=3`` that
started two minutes after the GDS was written, ran beside the sign-off run and took 3,613 s. Every
read-back passed. R10's record gives the scan shift cycles and the model differences, which equal
R9's, and the other figures below are those of R9's hand-off build (2,736 s), made with the same
scripts from the same databases.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Check
     - Result (R10)
     - Figures (R9)
   * - GDS
     - pass
     - Top cell ``iqpc_slice``, 174.204 x 225.180 um, 288,295 components of 144 masters placed
       as in the DEF, the three SRAM masters as empty cells
   * - LEF
     - pass
     - 757 of 757 database terminals, 14 ``VDD`` and 14 ``VSS`` M7 straps as pin shapes,
       obstructions on M1 to M7 over the outline
   * - Liberty pins
     - pass
     - 755 pins at each of SS, TT and FF match the database terminals, with ``VDD`` and ``VSS``
       as supply pins
   * - Liberty timing
     - pass
     - 323 ports within the tolerance at each corner, the largest difference 1.1 ps at SS and
       1.0 ps at TT and FF, ``samp_ready`` at 440.0 ps on both at SS
   * - SPEF
     - pass
     - 133,666 nets at each of SS, TT and FF, 89 drivers without parasitics and none of them
       with a load, none partially annotated
   * - SDC
     - pass
     - func, shift and capture each read with no warning or error, 4 clocks
   * - Netlist, scan shift
     - pass
     - 11 chains, 2,299 shift cycles, no mismatch
   * - Netlist, LVS
     - pass
     - 132,515 instances found in the database, 265,030 supply pins checked, 757 ports

``make handoff`` therefore ended with every view written and read back. R6's models had missed
the tolerance on ``samp_ready`` at every corner (2.3 ps at SS, 1.9 ps at TT and 1.6 ps at FF).
In R6's netlist the port buffer of ``samp_ready`` also drove a gate inside the block (the input
handshake reads its own ready), so the port net carried an internal pin and its wire that the
comparison's 5 fF load leaves out. The placement stage now moves such a reader to the buffer's
input. In R8 and R9 it moved the one on ``samp_ready``, and the model and flat timing agree on
that port at every corner. R10's placement is R9's byte for byte.

Each read-back was also seen to fail once on a bad input. The bad inputs were made by hand from
R3's views and given to the same command as the make rule, with the file named in ``LEF_FILE``,
``LIBERTY_FILES``, ``LIBERTY_FILE``, ``SPEF_FILE``, ``SDC_FILE`` or ``NETLIST_FILE``, or as the
argument of the GDS and scan shift scripts. The results below are therefore R3's, and these tests
were not repeated on the views of R9 or R10.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Check
     - Bad input
     - Result
   * - GDS
     - One ``SDFHx1_ASAP7_75t_L`` instance deleted from the top cell
     - ``FAIL SDFHx1_ASAP7_75t_L: 16953 placed in the layout, 16954 in the DEF``
   * - LEF
     - Pin ``rx_out[7]`` removed
     - ``FAIL terminal rx_out[7] of the database has no pin in the LEF``
   * - LEF
     - The M7 obstruction removed
     - ``FAIL the LEF does not obstruct M7 over the outline``
   * - Liberty pins
     - Pin ``samp_ready`` removed from the SS model
     - ``FAIL terminal samp_ready of the database has no pin in`` the model
   * - Liberty timing
     - The SS model as ``write_timing_model`` wrote it, output pin capacitance kept
     - 18 ports outside the tolerance, the largest difference 8.8 ps
   * - Liberty timing
     - The TT model against SS flat timing
     - All 323 ports outside the tolerance, the largest difference 200.6 ps
   * - SPEF
     - The SS file without the net of ``dac_valid``
     - ``FAIL port_buffer_dac_valid13728/Y drives a load and has no parasitics``
   * - SDC
     - ``samp_data*`` written as ``sample_data*`` in the func file
     - ``FAIL Warning 366: ... port 'sample_data*' not found.``
   * - Netlist, scan shift
     - The scan input of one flop left open
     - ``FAIL chain 3 has 0 successors after stage 367``
   * - Netlist, LVS
     - One instance's ``VDD`` pin left open
     - ``FAIL supply pin _099224_/VDD is not on VDD``

The SPEF check accepts a driver without parasitics only when it drives nothing. In R9 these are 89
drivers. The check reports only their count, so which pins they are was not traced.

Release 1.1
-----------

Release 1.1 adds the register ``DAC_CLIPS`` at ring address 0x0F (ring map). It is made as a
functional ECO on release 1.0's final database, so for integration:

- Nothing changes at the pins. The outline, pin shapes and pin order, the supply straps and the
  placement of every standing cell are release 1.0's. The frozen check of the ECO's sign-off
  compares them with release 1.0's final database.
- Firmware gains one read-only register whose read restarts its count. Address 0x0F answers
  ``BAD_ADDRESS`` in release 1.0, so firmware can tell the releases apart by one read.
- The netlist, GDS, SPEF and timing models are new, because 567 cells were added, 312 removed and
  1,673 nets rerouted (run D2; release run R12 rebuilt the same databases byte for byte). At commit 16681df
  ``make dac-clips-handoff`` (part of ``make handoff``) writes them to ``build/dac_clips/handoff/`` with the same read-backs as release 1.0's views. The constraints
  files are written again too, because their reference registers are picked on the new database.
- The scan chains keep their ends and order. Chains 2, 4, 5 and 6 of dsp_clk grow by 13, 6, 4
  and 2 flops (2,042 to 2,055 flops per chain, within 0.63% of each other), so the tester's chain
  lengths change.

Release 2.0
-----------

Release 2.0 is a new full build with release 1.1's function. It is not signed off yet, and its
views are not written. For integration:

- Nothing changes at the pins. Pins, pin order, outline and the supply straps are release 1.0's.
- The power on the sustained workload is to fall from 154.2 mW to at most 143 mW. The figure of a
  release 2.0 build is not yet measured.
- Every view is new (netlist, GDS, SPEF, Liberty, LEF, constraints), because the netlist changes:
  clock gates on five SRAM ports and in three units, 391 merged flops, and 55 spare cell clusters.
  The scan chains are restitched, so their lengths change.
- The spare clusters (``spare_*``: inverters, buffers, NAND2, NOR2, AOI22 and OAI22 in RVT, inputs
  on their own tie cells) are fixed and do-not-touch, on a grid of about 25 um, for later
  metal-only ECOs. They hold no flop, because an unclocked flop fails the sign-off's constraint
  checks.

Open items
----------

R10 ended in SIGNOFF PASS with all 27 applicable checks passed, and the ``--release`` run on its
result in SIGNOFF PASS with 28. Slack is met in every mode and corner (setup +6.0 ps at SS, hold
+6.8 ps at FF, shift hold +10.8 ps at SS), every pin meets the slew limit (worst 290 ps at SS),
and the timing models pass their read-back. Open for integration:

- The SRAM figures are estimates (SRAM views).
- Hold at the chip on the models is optimistic at the outputs (Timing models); sign hold off with
  the netlist and its SPEF.
