Second and third routed layouts
===============================

Runs R2 and R3 take the fixes that run R1 called for through routing. Both start from a clean
clone and an empty build folder.

- R2 is the flow of commit 83bd0ad: vector ports, a buffer at every signal port and the clock
  stage of run C2. It ran to the end of repair in one session and was resumed by content stamps
  for the detailed route in the next. Its routed database served the ECO trial below and a partial
  ``signoff run``.
- R3 is the flow as committed at the end of this work. ``make route`` ran on a clone of commit
  ee85c5a, then the clone was updated to commit 3c32631 and ``make signoff`` resumed it. No input
  of the stages up to the detailed route changed between the two commits, so the stamps kept
  those databases, and the final stage ran again. Synthesis now maps every array to flops by word before the coarse script, so the
  transform delay lines keep their RTL names (``delay[9][42]``). The synthesized netlist has
  111,826 cells and no unnamed flop, against 112,033 cells and 18 unnamed flops before.

Flow results
------------

==========================  ====================  ====================
Figure                      R2                    R3
==========================  ====================  ====================
Cells after synthesis       112,033               111,826
Port buffers                424                   424
Hold cells, func at FF      6,034                 5,971
Setup at SS after repair    +1.0 ps               +0.5 ps
Instances before fill       136,218               136,076
Global route overflow       0                     0
Router passes to 0 markers  5                     7
Detailed route, 8 threads   99 min                93 min
Wire length                 612,388 um            615,896 um
Vias                        1,185,826             1,186,556
==========================  ====================  ====================

Timing in this table is the flow's own, on placement estimates. R3's wire is 143,183 um on M2,
286,415 on M3, 86,839 on M4, 89,774 on M5, 7,338 on M6 and 2,345 on M7, and none above M7. Both
detailed routes ran beside another job and took about 20% longer than R1's on 10 threads.

Stage times of R3 from the clone, on 8 threads:

============================  ==========
Stage                         Minutes
============================  ==========
Synthesis                     4
Floorplan, grid, scan         5
Placement                     15
Clock tree                    13
Global route                  7
Repair, four sessions         23
Detailed route                93
Final database and GDS        2
============================  ==========

``make route`` took 9,565 s from the clone. Sign-off is in the next section.

ECO trial
---------

``flow/eco.tcl`` repairs the routed database one mode a session, with SS, TT and FF loaded
together and parasitics extracted from the routed wires by OpenRCX with the kit's rules. It
repairs setup at SS, then hold at every corner with an 8 ps margin, locks every unchanged cell
around legalisation, removes the wires of each net whose pins changed and routes those nets
globally again. On R1 its figures before repair equalled the sign-off ones for hold.

======================  ====================================  ===================================
Session                 R1 before, after (ps)                 R2 before, after (ps)
======================  ====================================  ===================================
func                    SS setup -32.2; hold SS -0.4,         SS setup -27.0, +5.1; hold FF +2.9,
                        TT -16.9, FF -26.6; 33 hold buffers,  +8.2; 31 cells changed
                        5 resized
shift                   FF hold -16.7, +9.2; 6 cells changed  FF hold +5.3, +8.9; 2 cells changed
capture                 SS setup -69.0, +5.5; FF hold -10.0,  SS setup +5.1, +5.1; 2 cells
                        +8.2; 10 cells changed                changed
======================  ====================================  ===================================

The repair worked, but the detailed route of the changed nets did not. ``flow/eco_route.tcl``
places the fill again and runs ``detailed_route`` on the database, whose other nets keep their
wires. Its first pass reported 0 violations at 20% and 1,147,645 at 30%, rising to 2,534,443 at
80%, against about 12,000 at that point of a full route. With the fill left out until after the
route the count at 30% was the same. Both runs were stopped. The final database is therefore still
taken from the first detailed route, and ``make eco`` stays out of ``make signoff``. The cause lies
with the extraction. A plain ``detailed_route`` on R3's untouched routed database, in a session of
its own, reported 0 violations at 30% of its first pass. The same route on a copy that one session
had only extracted (``extract_parasitics``) and written back reported 1,158,630 at 30%, as the ECO
did. The extracted database is 281 MB against 220 MB, so OpenRCX leaves its RC network in the
database, and the router then reports violations over the whole design. Both runs were stopped at 30%. The ECO
sessions must extract in a session that writes only the SPEF, and repair on a database that was
never extracted. That change is not made yet.

Sign-off of R3
--------------

``make signoff`` first wrote the final database and the GDS, then ran ``signoff run`` with
``--record`` beside ``make clock-check``, ``congestion-check``, ``corridor-check`` and
``dft-check``. The first attempt was stopped after ten minutes. Its scan shift check could not
build the netlist, and a partial ``signoff run`` on R2 had shown that gatesim, power and IR drop
could not read it either. The scripted clock tree names each buffer's output net after the
buffer, and Yosys and Icarus refuse a net and an instance of one name. ``flow/final.tcl`` now
renames the 390 such nets with a ``_net`` suffix. The second attempt is the one recorded here.

``signoff run`` took 58 minutes with 10 jobs beside the other checks and ended in SIGNOFF FAIL:
20 checks passed, 6 were open on pending rows and 6 were not applicable. Routing, DRC, LVS, grid,
placement, macros, equivalence, crossings, structure, corners, parasitics, constraints,
exceptions, bench, coverage (99.6% of lines, 97.9% of branches), mutants and power (148.3 mW at
TT) passed. Power and record failed only because their pending rows, written for R1, had no miss
under them any more. Both rows are removed. The run wrote ``runs/signoff.csv``. ``make signoff``
took 3,530 s after ``make route``'s 9,565 s, 3 hours 38 minutes from the clone in all.

===========  ====================================================================================
Check        R3 result and cause
===========  ====================================================================================
slack        Setup met on every register-to-register path. The receive pass-through ports miss
             at SS: -51.0 ps on 73 rx_in paths into the north stage and -12.3 ps on 6 rx_out
             outputs, in func and capture. Hold misses on 4 endpoints in func and capture
             (-13.7 ps at FF, -3.4 ps at TT) and on 28 in shift (-33.5 ps at FF), where the
             worst is the ring response synchronizer's first stage.
clocks       Clock pin slew at TT up to 437 ps on the three OCC program flops, on the scan_clk
             net with no tree, and up to 74 ps on 140 registers of ten dsp_clk leaf nets
             (60 ps allowed). The other 16,827 clock pins meet it, against 366 over in R1.
electrical   Slew up to 555 ps at SS (320 ps allowed) on six scan_clk pins: the scan inputs of
             the three clock multiplexers and the OCC program flops. The scan_clk port buffer
             drives them across the die with no tree. The scan enable and test mode nets and
             every port now meet their limits.
ir           Static drop 3.14% on VDD and 3.39% on VSS against 3%, worst at the transform delay
             macro u_fft_inverse.u_lane0_delay on the east edge. Power itself passed.
gatesim      21 of 22 netlist runs pass. The OCC test fails on the final netlist from every
             initial state: ring word 1 is left as 0 at 1,798 ns. The same test passes on the
             synthesized netlist. The cause is not found.
rtl          2,226 of 17,598 registers differ from the RTL, against 3,122 in R1. 478 RTL
             registers (sign bits of the inverse transform's sum pipeline among them) and 63
             netlist registers that synthesis merged with an equal register have no partner.
             Equivalence with the synthesized netlist passed.
===========  ====================================================================================

The synthesized-netlist runs of R2 failed the pass-through comparison at 2 ns in every test:
rx_out still held its initial value, because from a random initial state the OCC opens its gate
only on the first dsp_clk edge. The bench now starts that comparison on the seventh cycle after
power-up, and R3's synthesized-netlist runs pass.

The project's checks on R3:

====================  =======================================================================
Check                 Result
====================  =======================================================================
clock-check           Fails at SS: dsp_clk insertion 365.2 to 440.3 ps, skew 75.1 ps. TT
                      (345.3 ps) and FF (292.2 ps) pass. mon_clk 217.2 ps, skew 22.6 ps. Port
                      registers lie within -20.7 and +36.3 ps of the mean at SS. No SLVT cell.
congestion-check      Passes. Corridor mean 64.2% on all layers, 68.9% on M5, 29.5% on M7, no
                      map cell above 100%.
corridor-check        Fails. The clock crosses on M6 (478 um) but runs 538 um along the
                      corridor on M5 and 12 um on M7.
dft-check             Passes. Eleven chains shift at their lengths (2,276 shift cycles, 1,153 s),
                      eight captures give the programmed OCC pulses (93 s), and no control output
                      is unknown after reset (940 s).
====================  =======================================================================

Not run: the ECO, a delay-annotated simulation, and ``scripts/clock_report.tcl`` on extracted
parasitics (it uses placement estimates).
