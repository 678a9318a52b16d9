Clock tree
==========

The clock stage takes the placed database through three sessions of one corner each.
``flow/cts.tcl`` moves the OCCs, builds the clock trees, hangs the SRAM clock pins on them, reads
the constraints again with the tree in place and repairs setup at the slow corner (SS).
``flow/cts_hold.tcl`` repairs hold with the fast corner (FF) views alone. ``flow/cts_final.tcl``
repairs setup and hold again at SS, puts the clock wire rule on and writes ``cts.odb``. Timing in
this stage is read with placement parasitics, clock wires estimated as M5 and the functional
constraints.

Structure
---------

dsp_clk enters at the middle of the west edge. Its OCC (``u_occ_dsp``) is moved beside the pin,
legalized and locked, so the raw clock reaches the clock gate over a few um through the port
buffer that placement puts at every pin. A ``BUFx24_ASAP7_75t_L`` beside the OCC multiplexer drives the trunk, about 80 um
to the root of the tree near the core centre. The mon_clk OCC is moved beside its pin on the
north edge in the same way. Global placement had left it 130 um south of its pin, next to the
dsp_clk OCC. Synthesis left the OCC clock gates and multiplexers in RVT, which is about 17 ps
slower at SS on the path of every fast register's clock, so both OCCs get their LVT twins.

Moving the OCCs lengthens the scan_clk, scan_en and test_mode nets that reach them. Repair leaves
a net alone while case analysis holds it constant, so the case analysis on test_mode, scan_en
and the scan inputs is lifted while ``repair_design`` runs after the move.

The dsp_clk tree is built by the script and not by the tree builder. Its registers are halved
again and again at the median of the longer side of their box, and a buffer stands at the
centroid of each branch at four depths. The script aims at 64 registers a leaf. No wire repeaters
are added.

==========================  ===================  ========================
Level                       Cell                 Count
==========================  ===================  ========================
Root, near the core centre  ``BUFx24`` LVT       1
Quadrant                    ``BUFx24`` LVT       4
Branch                      ``BUFx24`` LVT       32, eight a quadrant
Leaf                        ``BUFx16f`` LVT      256, about 54 registers
==========================  ===================  ========================

The engine's clock gate moves to the root net and becomes an ``ICGx4`` LVT cell. Synthesis gave
it a 1x RVT cell, which took 96 ps at SS to reach the root of its tree. The gate drives a tree of
its own with one level less than the main tree, because the gate itself is one. The script then
tries up to three nets of the main tree within 40 um of the gate and keeps a move only if the
gated registers come nearer the mean of the main tree. In run C2 the gate stayed on the root net.

The tree builder serves the nets below the mon_clk OCC multiplexer and the ring multiplexer, and
scan_clk. Each is a small domain or a slow one.

====================================  =====================================================
Item                                  Setting
====================================  =====================================================
dsp_clk trunk driver                  ``BUFx24`` LVT, locked beside the OCC multiplexer
dsp_clk tree                          scripted, four levels as above
Engine clock gate                     ``ICGx4`` LVT on the dsp_clk root net
Tree builder buffers                  ``BUFx4``, ``BUFx8``, ``BUFx12`` LVT, root ``BUFx16f`` LVT
Tree builder sink clusters            up to 30 sinks within 50 um
Clock layers                          M5 to M7
Clock wire rule                       ``clock_double_spacing``, twice the spacing on M5 to M7
Hold margin                           10 ps at FF, then 5 ps at SS
Cell flavours for repair              LVT and RVT, no SLVT view loaded
====================================  =====================================================

The double-spacing rule is put on every clock net after timing repair. Repair on nets that carry
the tree builder's own rule can stop with ODB-0445, so the tree builder runs without one.

SRAM clock pins
~~~~~~~~~~~~~~~

An SRAM clock pin loads its net with 25 fF, as much as 54 registers. In run C1 a leaf that held
two of them arrived 40 ps after the others and set the maximum insertion. Every SRAM clock pin on
the dsp_clk register tree now gets a ``BUFx16f`` of its own at the pin, driven from the nearest
branch net, so it arrives with the registers. The scratch memory stays behind the engine's clock
gate, with its leaf buffer on the gate's tree.

A gated SRAM port (section Release 2.0: power, Port clock gates) has an ``ICGx4DC`` SLVT gate in
place of that leaf buffer. The gate stands at the pin and hangs on the same branch net, so the
macro's clock arrives later than an ungated pin's by the gate's delay less the buffer's. The port
gate on the capture memory's mon_clk write port is taken off before the tree builder runs and joined
after it like an SRAM pin, with the gate as the pin's leaf.

The tree builder puts macros on a tree of their own, which clocked them well before the registers
that read them. The capture memory's write clock on mon_clk is therefore taken off its net before
the tree builder runs and joined after it to the leaf net whose buffer is nearest, found by
following buffers down from the net that the pin left.

Repair sessions
~~~~~~~~~~~~~~~

Each session loads the views of one corner, so every clock latency and library is that corner's
alone. A session with both corners loaded repaired against mixed latencies, added 14,198 cells
and ended worse at both corners, so it was not kept.

=========================  ======  ============================================================
Script                     Corner  Work
=========================  ======  ============================================================
``flow/cts.tcl``           SS      OCCs, trees, SRAM clock pins, setup repair
``flow/cts_hold.tcl``      FF      hold repair with a 10 ps margin
``flow/cts_final.tcl``     SS      setup repair, hold repair with a 5 ps margin, clock wire rule
=========================  ======  ============================================================

After the tree the first script sets ``::clock_tree_built`` and reads the mode's SDC again, so
that the port budgets count from the register nearest the mean arrival. The later sessions read
it the same way at their own corner, with propagated clocks. The last setup repair keeps the
buffers that hold repair put in at FF. In one run the delay cells of hold repair broke the slew
limit on three pins at SS, so ``repair_design`` and hold repair run once more at the end. SLVT
stays out of this stage, because setup closed with LVT and RVT. In run C2 the stage took 900 s on
4 threads (483 s, 203 s and 214 s).

Results
-------

Figures of run C2, from ``scripts/clock_report.tcl`` on ``cts.odb`` in one session per corner and
from the stage's own timing report. Insertion is the late arrival of the rising edge at every
register and macro clock pin, OCC and port driver included, with the 5% derate. The OCC's own
control flops run on the raw clock ahead of the gate and are left out. The run record Second
clock tree gives the causes and the runs that were not kept.

===========================================  ================  ================  =======
Figure                                       SS                FF                Target
===========================================  ================  ================  =======
dsp_clk insertion, min, mean, max (ps)       357, 380, 426     236, 254, 288     350
dsp_clk skew (ps)                            68.8              51.5              80
dsp_clk port registers from the mean (ps)    -21.3 to +30.3    -16.2 to +30.0    50
mon_clk insertion, max (ps)                  191               109               350
mon_clk skew (ps)                            23.5              16.3              80
mon_clk port registers from the mean (ps)    -6.2 to +17.2     -5.5 to +10.7     50
dsp_clk worst setup, hold slack (ps)         +1.4, +9.8        +201.8, -16.4
mon_clk worst setup, hold slack (ps)         +336.6, +32.5     +483.6, +8.2
ring_clk worst hold slack (ps)               +30.9             +9.1
scan_clk worst hold slack (ps)               +79.1             +34.5
Hold cells added                             1                 3,152
Slew, capacitance, fanout violations         0                 not read
SLVT share                                   0%                                  25%
Utilization (cells, taps, macros)            55.5%
===========================================  ================  ================  =======

The latest dsp_clk sinks are the engine's registers, which arrive about 37 ps after the main tree
because their gate sits on the root net. The root net is the earliest net that does not load the
trunk.

The insertion delay came down over four steps, each judged from its clock paths.

=============================================================  ==============  =========
Run                                                            dsp_clk (ps)    Skew (ps)
=============================================================  ==============  =========
C1, OCCs moved, not locked, trees on every clock net           595, 616, 667   71.7
C1, OCCs locked at their pins, trees only below the OCC        426, 440, 488   61.9
C1, trunk driver, sink clusters of 30                          398, 413, 462   63.5
C2, scripted tree, LVT OCC cells, ``ICGx4`` on the root net    357, 380, 426   68.8
=============================================================  ==============  =========

The dsp_clk figures are the minimum, mean and maximum insertion at SS.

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

On run C2 the script exits 1 at SS on the insertion and passes at FF. On run C1 at FF with
``PORT_LIMIT=10`` it failed as it should, on the overlap buffer register at +19.8 ps and the
capture register at +10.7 ps.

Open items
----------

- dsp_clk insertion is 426 ps at SS against 350 ps. In run C1 a buffer level cost 45 to 60 ps with
  its wire, and about a third of the delay below the trunk driver was wire. A tree of three levels
  below the root, with leaves of about 108 registers, gave the same mean (376.9 ps against
  374.6 ps), because its longer and heavier nets took back what the missing level saved.
- The engine's registers set the maximum. One attempt gave it a branch of its own for the clock gate from a
  second ``BUFx24`` beside the OCC multiplexer, with the 1x RVT gate as the missing level. It read
  363, 378 and 407 ps with 44.4 ps of skew at SS. At FF the RVT gate is relatively faster, an
  engine register became the earliest sink and skew rose to 71.8 ps with hold at -41.9 ps, so it
  was not kept.
- With clock wires estimated on M5 to M7 instead of M5 alone, a tree of this shape read 14 ps less
  at the mean. The M5 estimate was kept, so the figures compare with run C1.
- Hold at FF fails by 16.4 ps after this stage, on three endpoints from the ``samp_valid`` input
  into the overlap buffer (-16.4, -12.1 and -10.9 ps). Repair at FF left +8.8 ps there, and the
  setup repair at SS that followed took back 25 ps on the same cone. A hold margin of 25 ps at FF
  found 21,753 endpoints against 3,071 at 10 ps, so that run was stopped. The repair stage after
  global routing takes hold up again at FF in each mode and then setup and hold at SS.
- The TT corner and the shift and capture modes were not measured in this stage. Clock-pin slew
  at TT, which sign-off holds to 60 ps, was not read. On the paths in the stage's report the
  register clock pins see 34 to 38 ps at SS.
- Timing here rests on placement parasitics and the macros have only a typical view, so every
  figure is an estimate.
