Second clock tree
=================

Run C2 takes the same kind of placed database as run C1 (a fresh ``make place`` of the current
RTL) through a new clock stage in three sessions of one corner each: ``flow/cts.tcl`` builds the
trees and repairs setup at SS, ``flow/cts_hold.tcl`` repairs hold with the FF views alone, and
``flow/cts_final.tcl`` repairs setup and hold again at SS and writes ``cts.odb``. Figures come from
``scripts/clock_report.tcl`` and the stage's own timing report, with placement parasitics and clock
wires estimated as M5, so they are estimates. The SRAMs have only a typical-corner timing model.

Cause
-----

In C1 the dsp_clk tree had seven buffer levels below its root. The clock paths of the
project's first tree were read level by level at SS:

=====================================  ==========  ===============
Step                                   Delay (ps)  Arrival (ps)
=====================================  ==========  ===============
dsp_clk pin, OCC gate and multiplexer  62.6        62.6
Trunk driver                           31.7        94.3
Trunk wire to the root                 26 to 41    121 to 135
Root buffer                            49 to 55    170 to 190
Wire to the quadrant buffers           32 to 44    202 to 222
Quadrant buffer                        56 to 61    258 to 280
Wire and branch buffer                 58 to 72    316 to 352
Wire and leaf buffer                   38 to 53    355 to 405
Wire to the register pins              10 to 20
=====================================  ==========  ===============

About a third of the delay below the trunk driver is wire, and a buffer level costs 45 to 60 ps
with its wire. The tree builder's seven levels are therefore the first cause, but a tree of three
levels below the root, with leaves of about 108 registers, gave the same mean (376.9 ps against
374.6 ps), because its longer and heavier nets took back what the missing level saved. Three
smaller causes showed on the way:

- The OCC clock gate and multiplexer were RVT cells, 17 ps slower than LVT at SS.
- The engine's clock gate hung on the trunk. Its 110 um branch slowed the root by about 15 ps.
- Each SRAM clock pin loads its net with 25 fF, as much as 54 registers, so a leaf that held
  two of them arrived 40 ps after the others and set the maximum.

Fix
---

- The dsp_clk tree is built by the script. It halves the registers again and again at the median
  of the longer side of their box and puts a buffer at the centroid of each branch at four
  depths: the root (BUFx24) near the core centre, the four quadrants (BUFx24), eight branches in
  each quadrant (BUFx24) and 256 leaves of 54 registers (BUFx16f). No wire repeaters are added.
  The tree builder still serves mon_clk, the ring multiplexer and scan_clk.
- Every SRAM clock pin gets a BUFx16f of its own at the pin, on the nearest branch net, so it
  arrives with the registers.
- The engine's clock gate moves to the root net and becomes an ICGx4 LVT cell. Its own tree has
  one level less than the main tree.
- The OCC clock gates and multiplexers become their LVT twins.
- The case analysis on test_mode, scan_en and scan_in is lifted while ``repair_design`` runs
  after the OCCs are moved, so the test nets that the move lengthens are buffered.
- Hold is repaired at FF alone with a margin of 10 ps, then setup and hold again at SS. In one
  run the delay cells of hold repair broke the slew limit on three pins at SS, so ``repair_design``
  and hold repair run once more at the end.

Results
-------

The stage took 900 s on 4 threads: 483 s for the trees and the first setup repair, 203 s for
hold at FF and 214 s for the last repairs at SS.

=======================================  ===============  ===============  ===============  ===============
Figure                                   C1 SS            C1 FF            C2 SS            C2 FF
=======================================  ===============  ===============  ===============  ===============
dsp_clk insertion min / mean / max (ps)  398 / 413 / 462  236 / 245 / 286  357 / 380 / 426  236 / 254 / 288
dsp_clk skew (ps)                        63.5             49.9             68.8             51.5
dsp_clk port registers from mean (ps)    -7.4 to +34.4    -3.4 to +19.8    -21.3 to +30.3   -16.2 to +30.0
mon_clk insertion max, skew (ps)         217, 23.5        117, 16.3        191, 23.5        109, 16.3
mon_clk port registers from mean (ps)    -6.2 to +17.3    -5.5 to +10.7    -6.2 to +17.2    -5.5 to +10.7
dsp_clk setup / hold slack (ps)          +0.5 / +16.6     +251.5 / -41.5   +1.4 / +9.8      +201.8 / -16.4
mon_clk setup / hold slack (ps)          +336.0 / +20.4   +482.6 / -22.1   +336.6 / +32.5   +483.6 / +8.2
ring_clk, scan_clk hold slack (ps)       +22.6, +79.1     +3.3, +34.5      +30.9, +79.1     +9.1, +34.5
Hold cells added                         1,573            none             1                3,152
Slew, capacitance, fanout violations     27               not read         0                not read
SLVT share, utilization                  0%, 55.1%                         0%, 55.5%
=======================================  ===============  ===============  ===============  ===============

The dsp_clk insertion still misses its target, by 76 ps at SS. The mean came down by 33 ps and the
maximum by 36 ps. The latest sinks are the engine's registers, which arrive about 37 ps after the
main tree because their gate sits on the root net, the earliest net that does not load the trunk.
With clock wires estimated on M5 to M7 (M6 across, M5 and M7 up) instead of M5 alone, a tree of
this shape read 14 ps less at the mean. The M5 estimate was kept, so the figures compare with C1.

One further run gave the clock gate a branch of its own from a second BUFx24 beside the OCC
multiplexer and kept its 1x RVT cell as the missing level. At SS it read 363 / 378 / 407 ps with
44.4 ps of skew, but the RVT gate is relatively faster at FF. There an engine register was the
earliest sink at 205.9 ps against a mean of 245.5 ps, the skew was 71.8 ps and hold -41.9 ps. It
was not kept.

Hold at FF fails on three endpoints, all from the ``samp_valid`` input into the overlap buffer
(-16.4, -12.1 and -10.9 ps). Repair at FF left +8.8 ps there, and the setup repair at SS that
followed took back 25 ps on the same cone, where ``u_overlap_buffer.ready_flop`` was at
-155.6 ps after the hold buffers. A hold margin of 25 ps at FF found 21,753 endpoints against
3,071 at 10 ps, so that run was stopped.

``scripts/clock_report.tcl`` exits 1 at SS on the insertion and passes at FF.

Not checked
-----------

- Clock-pin slew at TT, which sign-off holds to 60 ps on ASAP7. On the paths in the stage's
  report the register clock pins see 34 to 38 ps at SS, but not every pin was read.
- The TT corner, the shift and capture modes with the tree, and routing with the clock spacing
  rule. Every figure rests on placement parasitics.
- Hold at FF after the last setup repair is read only by the clock report. No session repairs
  both corners.
