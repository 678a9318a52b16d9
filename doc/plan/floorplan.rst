Floorplan
=========

The slice is placed flat as one level. Data flows west to east across the short side of the
outline, the monitor capture, update engine and ring sit in a band along the north edge, and the
receive pass-through crosses the centre from north to south. The flow builds the floorplan from
the synthesized netlist in ``flow/floorplan.tcl``, so every size below follows from the cell area
of the current RTL.

Size
----

The core is sized from the scan netlist, because replacing each DFFHQNx1 (0.29 um2) by an
SDFHx1 (0.36 um2) adds about 9% to the cell area. The starting utilization is 52% of the core,
counted as cells, spare cells and macros over the core, and the core is 1.3 times as tall as it
is wide. With the release 2.0 RTL it measures 51.4%: 16,588 um2 of cells after scan replacement,
60.1 um2 of spare cells and 2,642 um2 of macros over the 37,521 um2 core, where the spare cells
add 0.16 points to the 51.3% of cells and macros alone.
The die adds a margin of 2.16 um (eight rows) on each side for the pins. The outline below is
derived from the netlist of the frozen RTL (commit 4ad0f5d), as ``make floorplan`` reports it, and
is the outline at RTL freeze.

=================================  ===============================
Item                               Value
=================================  ===============================
Cells after synthesis              112,033 (13 of them macros)
Flops                              17,131, of which 16 stay plain
Vt mix after synthesis             90,844 RVT, 21,176 LVT, no SLVT
Cell area after scan replacement   16,868 um2
Macro area                         2,642 um2
Core                               169.884 x 220.860 um (37,521 um2), aspect 1:1.30
Die                                174.204 x 225.180 um (39,227 um2)
Utilization at the floorplan       52.0%
=================================  ===============================

Synthesis maps the logic to LVT and RVT at the slow corner. ABC is given a delay target of
750 ps, the 1000 ps period less about 250 ps for the wires, derates, uncertainty and setup time
that it does not see. With a target of 1000 ps it left 23-bit ripple carries that missed by
194 ps after placement; with 750 ps the worst miss fell to 76 ps at 0.5% less area. Adders are
mapped with the Kogge-Stone carry network of the Yosys library, because the default ripple carry
left 20 majority gates in a row in the inverse transform's butterflies (run P3 of the placement
record). That cost 2.6% more cells. SLVT is kept
out of synthesis so that the 25% that the specification allows is left whole for timing repair
after the clock tree.

The cell count by unit comes from a second synthesis pass that keeps the hierarchy, here of run P3. It counts
11% more cells than the flat netlist, because nothing is optimized across unit boundaries there.

=====================  =======  ============
Unit                   Cells    Area (um2)
=====================  =======  ============
u_fft_inverse          41,973   5,984
u_fft_forward          33,167   4,723
u_correction           19,590   2,715
u_update_engine        18,351   2,728
u_ring_target           2,246     287
u_ring_node             1,477     229
u_rx_passthrough        1,280     190
other units             2,875   2,179
=====================  =======  ============

The other units include the bin buffer, coefficient store and capture memory with their macros.

Macros
------

The 13 macros are placed by instance name. Each has its pins on one edge (M4), and each faces the
logic that it serves: MY puts the pins on the east edge, R0 on the west edge. Positions are the
lower left corners in die coordinates, for the current core.

=======================================  ==================  ======  ========  ========
Instance                                 Macro               Orient  x (um)    y (um)
=======================================  ==================  ======  ========  ========
u_fft_forward.u_lane0_delay.u_macro      fakeregfile_32x46   MY        2.160   119.616
u_overlap_buffer.u_ram.u_macro           fakeregfile_64x64   MY        2.160    77.760
u_fft_forward.u_lane1_delay.u_macro      fakeregfile_32x46   MY        2.160    29.712
u_bin_buffer.u_x_low.u_macro             fakeregfile_64x64   MY       58.428   113.952
u_coefficient_store.u_c_low.u_macro      fakeregfile_64x64   MY       58.428    80.736
u_bin_buffer.u_x_high.u_macro            fakeregfile_64x64   MY       58.428    47.280
u_bin_buffer.u_y_low.u_macro             fakeregfile_64x64   R0      106.380   113.952
u_coefficient_store.u_c_high.u_macro     fakeregfile_64x64   R0      106.380    80.736
u_bin_buffer.u_y_high.u_macro            fakeregfile_64x64   R0      106.380    47.280
u_fft_inverse.u_lane0_delay.u_macro      fakeregfile_32x46   R0      164.916   119.616
u_fft_inverse.u_lane1_delay.u_macro      fakeregfile_32x46   R0      164.916    29.712
u_capture_memory.u_macro                 fakeregfile_64x64   MY       19.062   193.056
u_update_engine.u_scratch.u_macro        fakeram7_128x64     R0      102.600   199.536
=======================================  ==================  ======  ========  ========

West third
  The forward delay RAMs sit flush with the west edge beside their lanes, lane 0 above lane 1.
  The overlap buffer sits between them with its top 6 um below the middle of the edge, which
  leaves a 14 um gap for the sample pins and dsp_clk.

Centre
  Two columns of three macros face each other across the correction. The west column holds
  X-low, C-low and X-high from north to south, the east column Y-low, C-high and Y-high. The
  coefficient banks sit at mid height, so the 128 bits that the correction reads from them each
  cycle and the two X reads all reach the logic between the columns over about one macro
  height. The west column starts at one third of the core width and the east column ends at
  two thirds, which leaves a 39 um channel between them.

East third
  The inverse delay RAMs sit flush with the east edge, lane 0 above lane 1, at the same heights
  as the forward ones.

North band
  The top 34 um of the core hold the capture RAM, flush with the north edge under the cap_*
  pins, and the scratch RAM east of the pass-through corridor, under the ring pins. The engine,
  capture control, ring node and mon_clk OCC are placed around them.

Keep-outs
  Rows stop 2 um from every macro. A 4 um strip beyond that on each macro's pin edge is a soft
  placement blockage. Global placement keeps logic out of it, so the hold buffers that the
  macro inputs need later have room next to the pins. A blockage at partial density would do
  the same in global placement, but the detailed placer takes it as hard and then rejects the
  taps at the row ends inside it.

Pins
----

North and south pins are on M5 (vertical), west and east pins on M4 (horizontal), each on a
track of its layer and 0.192 um or more apart.

=====  ===================================================  =====================================
Side   Ports                                                Place
=====  ===================================================  =====================================
West   samp_valid, samp_data, samp_ready, dsp_clk,          14 um gap above the overlap buffer,
       dsp_rst_n                                            dsp_clk at the middle of the edge
East   dac_valid, dac_data                                  middle of the edge
North  mon_clk, mon_rst_n, cap_valid, cap_data              west end, over the capture RAM
North  rx_in                                                corridor at the middle of the edge
North  ring_clk, ring_rst_n, ring_in_*, ring_out_*,         east end
       slice_id
South  rx_out                                               corridor, under rx_in
South  scan_clk, test_mode, scan_en, scan_in, scan_out      west of the corridor
=====  ===================================================  =====================================

Pass-through corridor
---------------------

The 256 receive bits cross the die between two register stages, one near the north pins and one
near the south pins. Their pins alternate between M5 (even bits) and M7 (odd bits), 0.096 um apart,
so each layer carries one bit per 0.192 um and the bus spans 24.6 um at the middle of the north
and south edges. Each rx_out bit is straight below its rx_in bit, so the router can run every
bit as one straight vertical wire over the macro columns, which block only M1 to M4.

The corridor is the middle 30 um of the core. On M5 it holds 625 tracks and on M7 468, of which
the bus takes 128 each. No M7 supply strap stands in it, so the M7 straps leave a 33 um gap over
the corridor against their plain pitch of 10.8 um. The M5 straps cross it at their plain pitch,
and the clock tree is to cross it on M6. Standard cells are placed in the corridor too, under the
bus. ``make corridor-check`` sums the routed clock wire inside the band by layer and fails on any
M5 or M7 piece longer than 1 um, which is more than a via stub needs. Clock wiring below M5 to
the registers in the band takes no bus track and is allowed.

Power grid
----------

``flow/pdn.tcl`` builds one grid for the core and a macro grid for each macro.

=====  ========  =========  ========  ===============================================
Layer  Width     Spacing    Pitch     Use
=====  ========  =========  ========  ===============================================
M1     0.018     rails      0.54      row rails
M2     0.018     rails      0.54      row rails, joined to M5
M5     0.120     0.072      5.4       straps over every macro, joined to its M4 bars
M6     0.288     0.096      5.4       straps
M7     0.544     0.512      10.8      straps and supply pins, none in the corridor
=====  ========  =========  ========  ===============================================

The M5 pitch is below the narrowest macro width (6.08 um), so each macro is crossed by straps of
both nets and its M4 supply bars connect by V4. Vias between M6 and M7 use a cut pitch of
0.078 um, because the default arrays stand 34 nm apart and the V6 spacing rule wants 45 nm.

Taps
----

Tap cells (TAPCELL_ASAP7_75t_R) stand every 25 um along each row and at both ends of every row
segment, so a row cut short by a macro still has taps at its ends, and no cell is more than
12.5 um from a tap against the 30 um rule.

Scan
----

After the floorplan ``flow/scan_replace.tcl`` replaces every DFFHQN by the SDFH of the same drive
and Vt. The OCC scan_en synchronizers and pulse counters run on the raw fast clocks and the OCC
program register is already a shift register, so these 16 flops stay plain. SE and SI are tied
low until the chains are stitched.

``flow/scan_stitch.tcl`` places the design once by wire length and then stitches by location.
The dsp_clk flops are sorted by x into eight strips of equal count, and each chain runs up the
west half of its strip and down the east half, so both ends lie near the south pins. The mon_clk
and ring_clk flops form one chain each in a serpentine over 5.4 um bands. SDFH has only QN, so
every stage inverts. A chain that would end on the first stage of a synchronizer ends on another
flop instead. The scan enable reaches the flops through a two-level buffer tree built from the
chain order, one BUFx4 for each 24 flops.

Placement
---------

``flow/place.tcl`` starts timing-driven global placement from the placement that ordered the
chains, repairs slew, capacitance and fanout, and legalizes. Timing is read at the slow corner
with ideal clocks, the functional constraints, 5% derates and wires estimated as M3 (signals)
and M5 (clocks). Before the tree every flop is held at SDFHx1, because resizing a flop re-times
its whole clock net of up to 15,000 pins, which stalled repair.

=====================================  ====================
Figure after detailed placement        Value
=====================================  ====================
Utilization (cells, taps, macros)      54.4%
Worst setup slack, dsp_clk             -61.7 ps
Worst setup slack, mon_clk             +418.7 ps
Worst setup slack, ring_clk            +5147.1 ps
Scan chains (dsp_clk)                  8 of 2,039 to 2,040
Scan chains (mon_clk, ring_clk)        186 and 609
=====================================  ====================

All 15 failing dsp_clk endpoints are in the second butterfly of the inverse transform lanes
(``u_fft_inverse.u_lane*.u_butterfly_2``), where the 23-bit sum after the twiddle is mapped as a
ripple carry of 12 to 20 MAJx2 cells. These figures are estimates before the clock tree and
global routing.
