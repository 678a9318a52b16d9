Clock tree
==========

``flow/cts.tcl`` builds the clock trees on the placed database, hangs the SRAM clock pins on the
register tree, reads the constraints again with the tree in place, repairs setup and hold with
propagated clocks and writes ``cts.odb``. Timing in this stage is read at the slow corner (SS) with
placement parasitics, clock wires estimated as M5 and the functional constraints.

Structure
---------

dsp_clk enters at the middle of the west edge. Its OCC (``u_occ_dsp``) is moved beside the pin,
legalized and locked, so the raw clock reaches the clock gate over a few um and is left
unbuffered. A ``BUFx24_ASAP7_75t_L`` beside the OCC multiplexer drives the trunk, about 80 um
to the root of the tree near the core centre. The mon_clk OCC is moved beside its pin on the
north edge in the same way. Global placement had left it 130 um south of its pin, next to the dsp_clk
OCC.

The tree builder runs only on the nets below the two OCC multiplexers, below the engine's clock
gate, below the ring multiplexer and on scan_clk. In the first run, on every clock net and
without the lock, it moved the dsp_clk multiplexer to the centre of its sinks, which left the 1x
clock gate to drive the trunk, and it put two buffers ahead of the gate. Locking the OCCs and
building trees only below them took 176 ps off the mean insertion.

====================================  =====================================================
Item                                  Setting
====================================  =====================================================
Tree buffers                          ``BUFx4``, ``BUFx8``, ``BUFx12`` LVT, root ``BUFx16f`` LVT
Trunk driver                          ``BUFx24`` LVT, locked beside the OCC multiplexer
Sink clusters                         up to 30 sinks within 50 um
Clock layers                          M5 to M7
Clock wire rule                       ``clock_double_spacing``, twice the spacing on M5 to M7
Hold margin                           20 ps at SS
Cell flavours for repair              LVT and RVT, no SLVT view loaded
====================================  =====================================================

The double-spacing rule is put on every clock net after timing repair. Repair on nets that carry
the tree builder's own rule can stop with ODB-0445, so the tree is built without one.

SRAM clock pins
~~~~~~~~~~~~~~~

The tree builder puts macros on a tree of their own, which clocked them well before the
registers that read them. The 25 SRAM clock pins (24 on dsp_clk, the capture memory's write clock
on mon_clk) are therefore taken off their nets before the tree and joined after it to the leaf net
whose buffer is nearest, found by following buffers down from the net that each pin left. The
distance from the leaf buffer is 2 to 28 um. The scratch memory stays behind the engine's clock
gate.

Gated branch
~~~~~~~~~~~~

The tree builder hangs the engine's clock gate on a short branch from the root, and the 2,514
registers behind it arrived 22.7 ps before the mean of the main tree. The script moves the gate's
clock pin to the main tree net whose arrival makes up the difference, tries the three best nets
within 30 um and keeps the best. The gate now sits on the first level of the main tree, and the
gap is 8.5 ps. The unused branch (two buffers) is removed.

After the tree
~~~~~~~~~~~~~~

The script sets ``::clock_tree_built``, reads the mode's SDC again so that the port budgets count
from the register nearest the mean arrival, propagates the clocks and repairs setup and then hold.
Detailed placement follows. SLVT stays out of this stage, because setup closed with LVT and RVT.

Results
-------

Figures of the kept run (the last row of the run table below), from ``scripts/clock_report.tcl`` on ``cts.odb`` in one session per
corner. Insertion is the late arrival of the rising edge at every register and macro clock pin,
OCC and port driver included, with the 5% derate. The OCC's own control flops run on the raw
clock ahead of the gate and are left out.

===========================================  ================  ================  =======
Figure                                       SS                FF                Target
===========================================  ================  ================  =======
dsp_clk insertion, min, mean, max (ps)       398, 413, 462     236, 245, 286     350
dsp_clk skew (ps)                            63.5              49.9              80
dsp_clk port registers from the mean (ps)    -7.4 to +34.4     -3.4 to +19.8     50
mon_clk insertion, min, mean, max (ps)       193, 200, 217     101, 106, 117     350
mon_clk skew (ps)                            23.5              16.3              80
mon_clk port registers from the mean (ps)    -6.2 to +17.3     -5.5 to +10.7     50
dsp_clk worst setup, hold slack (ps)         +0.5, +16.6       +251.5, -41.5
mon_clk worst setup, hold slack (ps)         +336.0, +20.4     +482.6, -22.1
ring_clk worst setup, hold slack (ps)        +5145.5, +22.6    +5430.5, +3.3
scan_clk worst setup, hold slack (ps)        +9482.9, +79.1    +9601.6, +34.5
SLVT cells                                   0 of 122,187                        25%
Utilization (cells, taps, macros)            55.1%
Clock buffers and dummy loads                772
===========================================  ================  ================  =======

There are 602 dsp_clk port registers (samples and pass-through stage 1 on the input side,
``samp_ready``, DAC and pass-through stage 2 on the output side) and 65 mon_clk port registers.
The latest dsp_clk pin is the write clock of X-high, and the latest port register is the overlap
buffer's input register at the west edge.

Hold repair added 1,573 cells at SS, where the tool's own summary line reports 1,291 hold
buffers. We have not traced the difference. Before repair the worst setup slack was -85.4 ps, at the
engine's clock gate enable, and the worst hold slack -120.4 ps.

The insertion delay came down in three runs, each judged from its clock paths.

====================================================  ==============  =========
Run                                                   dsp_clk (ps)    Skew (ps)
====================================================  ==============  =========
OCCs moved, not locked, trees on every clock net      595, 616, 667   71.7
OCCs locked at their pins, trees only below the OCC   426, 440, 488   61.9
Trunk driver, sink clusters of 30                     398, 413, 462   63.5
====================================================  ==============  =========

The dsp_clk figures are the minimum, mean and maximum insertion at SS.

In the last run the clock leaves the OCC at 80 ps, the trunk driver at 114 ps and the root buffer
near the core centre at 155 ps. The tree below the root has seven buffer levels of 24 to 50 ps
each and takes another 263 ps to the registers.

Measurement
-----------

``scripts/clock_report.tcl`` reads a database (``CLOCK_ODB``) with the views of one corner
(``CORNER``, default SS) and prints, per fast domain, the insertion and skew over register and
macro clock pins, the arrival of every port register against the mean, then setup and hold slack
per clock, the SLVT share and the utilization. Port registers are found by walking from the ports
through combinational cells. The script exits with 1 when insertion, skew, a port register or the
SLVT share misses its target. The limits can be tightened through ``INSERTION_LIMIT``,
``SKEW_LIMIT`` and ``PORT_LIMIT``. Slack is printed and not judged, since the sign-off command
judges it.

At FF with ``PORT_LIMIT=10`` the script failed as it should, on the overlap buffer register at
+19.8 ps and the capture register at +10.7 ps.

Open items
----------

- dsp_clk insertion is 462 ps at SS against 350 ps. The tree below its root takes 263 ps, so the
  target needs a shallower tree (fewer and stronger levels, or our own H-tree of large buffers)
  and not only a shorter path through the OCC and the trunk.
- Hold at FF fails by 41.5 ps on dsp_clk and 22.1 ps on mon_clk. Repair runs at SS only, with a
  20 ps margin. One run loaded both corners and repaired hold at both with the same margin (the
  tree then had to be built without dummy loads, because the tree builder found no layout for its
  dummy inverter, CTS-0118). It found 16,528 hold endpoints, added 14,198 cells (the tool's line
  says 4,708 hold buffers, +7.1% area) and ended worse, at -68.4 ps hold at SS and -44.3 ps at FF
  with setup at -0.2 ps, so we kept the single-corner repair. The input paths with a zero minimum
  delay need a look before the next attempt.
- 27 slew violations remain on scan_en, test_mode and scan_clk nets, which repair left alone
  (scan_en and test_mode are constants under case analysis in functional mode). Placement left
  23 of them. Moving the OCCs made some worse (711 ps at the mon_clk OCC's scan_en
  synchronizer, and scan_clk at the ring multiplexer went from 695 to 820 ps). They need buffers
  inserted by hand.
- Timing here rests on placement parasitics, not on global routes, and the macros have only a
  typical view, so every figure is an estimate. The TT corner and the shift and capture modes
  were not run on the tree, and the clock wire rule was not yet seen by the router.
