First clock tree
================

Run C1 takes the placed database of run P5 through ``flow/cts.tcl``: the OCCs moved beside their
pins and locked, an LVT trunk from the dsp_clk OCC to the core centre, trees built only below the
OCC multiplexers, the engine's clock gate, the ring multiplexer and on scan_clk, the SRAM clock pins
moved onto the register tree, then the constraints read again with the tree in place, setup and
hold repair at SS and detailed placement. Figures come from ``scripts/clock_report.tcl`` and the
stage's own timing report, with placement parasitics, so they are estimates. The SRAMs have only a
typical-corner timing model.

Results
-------

=======================================  ====================  ====================  =========
Figure                                   SS                    FF                    Target
=======================================  ====================  ====================  =========
dsp_clk insertion min / mean / max (ps)  398 / 413 / 462       236 / 245 / 286       350
dsp_clk skew (ps)                        63.5                  49.9                  80
dsp_clk port registers against mean      -7.4 to +34.4 ps      -3.4 to +19.8 ps      50 ps
mon_clk insertion max, skew (ps)         217, 23.5             117, 16.3             350, 80
mon_clk port registers against mean      -6.2 to +17.3 ps      -5.5 to +10.7 ps      50 ps
dsp_clk setup / hold slack (ps)          +0.5 / +16.6          +251.5 / -41.5
mon_clk setup / hold slack (ps)          +336.0 / +20.4        +482.6 / -22.1
SLVT share, utilization                  0%, 55.1%
=======================================  ====================  ====================  =========

The dsp_clk insertion misses its target by 112 ps at SS. The clock reaches the root of the tree at
about 155 ps and the seven levels of the tree below it take another 263 ps, so a shallower tree is
needed, not only a shorter path through the OCC. Over three runs the mean came down from 616 to 440
to 413 ps, mostly by stopping the tree builder from pulling the OCC multiplexer to the centre of its
sinks.

Hold was repaired at SS only. One repair with both corners loaded added 14,198 cells and ended
worse (-68.4 ps at SS, -44.3 ps at FF), with the ``samp_valid`` input as the worst path, so it was
not kept. Hold at FF is open.

``scripts/clock_report.tcl`` exits 1 on this run at SS, because of the insertion, and passes at FF.
With the port-register limit tightened to 10 ps on the FF run it exited 1 on the expected
registers.

Not checked
-----------

The TT corner, the shift and capture modes with the tree, routing with the clock spacing rule,
and 27 slew violations left on the scan_en, test_mode and scan_clk nets.
