Closure of run R3's misses
==========================

Run R3 left six sign-off checks open (slack, clocks, electrical, ir, gatesim, rtl) and failed the
project's clock and corridor checks. This record takes each class in turn, with the lines from the
reports that gave the cause, the fix and the figures before and after. Run R4 is the flow with
these fixes, built from a clean clone.

Outline and planned size
------------------------

The limits now set the planned size at 112,000 cells and add the die area at RTL freeze as a goal
(at most 39,228 um2). R3's die was 39,072.5 um2, because the floorplan derived the outline from
each netlist and the netlist had moved since the freeze. ``flow/floorplan.tcl`` now fixes the core
at 169.884 x 220.860 um and the die at 174.204 x 225.180 um, and reports the utilization instead
(51.8% for R3's netlist).

RTL comparison
--------------

R3's ``rtl`` check reported 2,226 of 17,598 registers differing, 478 RTL and 63 netlist registers
without a partner, and 189 of 1,650 macro inputs differing. Tracing what feeds each register in
R3's synthesized netlist gave these causes. No register was retimed: the flow runs no retiming
pass and ABC maps combinational logic only.

==============================================================================  ======
Cause                                                                           Points
==============================================================================  ======
Equal bits of the 16-point twiddle register merged                              824
Start pipelines of the two transform lanes merged, lane registers renamed       510
Sign copies of the correction multiplier inputs dropped                         480
State machines recoded                                                          313
Sign copies of the rotation stage outputs merged                                31
Sign copies in the update engine merged                                         28
Sign copies in the inverse transform's sum pipeline merged                      10
Bin buffer address copies merged                                                3
Next to constant carry-save bits, not traced further                            27
==============================================================================  ======

Two changes follow from it.

- Synthesis holds every flop with ``keep`` from ``proc`` to the flop mapping. The coarse script is
  written out without the state-machine pass and with flops left out of the width reduction, which
  dropped upper sign copies even under ``keep``. Constant and unread flops are removed after the
  hold, as before.
- Where the report showed redundant registers, the frozen RTL changes, with this report as the
  reason. The inverse transform's sum pipeline stores 32 bits and extends the sign after the delay.
  The ring target's coefficient port registers keep one data half and one mask bit for each 16-bit
  field, which covers both requesters because each writes whole fields with a repeated half. The
  update engine's floor and addend registers lose their sign copies. All edits are bit-exact.

==========================================  =============  =============
Figure                                      R3             after
==========================================  =============  =============
Cells after synthesis                       111,826        112,543
Flops                                       16,970         17,148
Registers paired in the rtl check           15,372         17,708 of 17,708
Macro inputs paired                         1,461          1,650 of 1,650
Bench, tests passed                         17 of 17       17 of 17
Coverage, lines and branches                99.6%, 97.9%   99.6%, 97.9%
Mutants, all and control                    28/30, 19/20   28/30, 19/20
==========================================  =============  =============

The "after" column comes from ``signoff run --only rtl,lock,design,bench,coverage,mutants`` on the
synthesized netlist of commit 9af2e89. The rtl check on a routed netlist is part of run R4. About
152 duplicate flops stay in the RTL (the lane start pipelines, equal twiddle bits and a few sign
copies), because removing them would need shared lane control or narrower multiplier inputs.
Synthesis keeps them now, which is where most of the 717 extra cells come from.

Receive pass-through ports
--------------------------

R3 missed setup at SS by 51.0 ps on 73 rx_in paths. The worst path shows where the time went:

.. code-block:: text

   0.5000    0.8441 v input external delay
   0.0070    0.8512 v rx_in[119] (in)
   0.1124    0.9636 v hold23976/Y (HB4xp67_ASAP7_75t_R)
   0.1652    1.1288 v hold14894/Y (HB4xp67_ASAP7_75t_R)
   0.0609    1.1897 v port_buffer_rx_in_119_13790/Y (BUFx4_ASAP7_75t_L)
   0.1129    1.3026 v hold14895/Y (HB4xp67_ASAP7_75t_R)
                     1.3028   data arrival time
                     1.2518   data required time

Three hold cells take 390 ps of a path whose wire and port buffer take 70 ps. They come from the
hold repair in shift mode at FF. There, the port budget counts from the mean scan_clk arrival,
292.9 ps, and the north-stage register's clock arrives at 354.4 ps, 61.5 ps later. Without the
hold cells, its hold check would miss by about 33 ps. In func at FF the same register is 39.8 ps
later than the mean dsp_clk arrival. The registers themselves were mostly near their pins, but
362 of the 512 stage registers were more than 3 um along or 8 um across from their pin, up to
28 um.

The pass-through stages are now placed before global placement (``flow/global_place.tcl``). The
north stage stands in fourteen rows under the rx_in pins and the south stage over the rx_out pins,
bit under bit in pin order, five rows in from the edge so the port buffers sit between pin and
register. The registers are found from the ports through buffers and inverters
(``flow/passthrough.tcl``). The floorplan check now requires each one within 3 um along and 8 um
across from its pin, and fails on R3's placed database with 362 registers outside.

Static IR drop
--------------

R3's ``ir`` check gave 3.14% on VDD and 3.39% on VSS against 3%, worst at the east delay RAM
``u_fft_inverse.u_lane0_delay``. The drop map has every hot spot on a macro, and standard cells
reach 8.7 mV at most. The check charges each macro its Liberty power (about 5.5 mW) plus the
specification's 2 mW or 1 mW, so the macros carry 88 of the 148 mW.

The resistances along the path, taken from the network that OpenROAD's IR analysis wrote for VSS,
show where the current narrows. The core M5 straps are 5.4 um apart and a delay RAM is 6.08 um
wide, so one strap of each net crosses it, near its east edge. Each of the RAM's 11 M4 bars per net
reaches that strap through 1.15 um of M4 (5.82 ohm) and one 2-cut via (5.9 ohm), about 1.06 ohm
in parallel, which costs about 10 mV at 9.3 mA. From there VSS runs 2.1 um on M6 to its M7 strap
(2.76 ohm at 2.64 mA, another 7.3 mV). VDD's M7 strap is 1.2 um away, which is why VSS was worse.
The lane 1 RAM on the same edge dropped as much, and the west delay RAMs, which two straps of each
net cross, dropped about 15 mV, so neither the die edge nor the M7 straps were the cause.

The four delay RAMs now have a macro grid of their own in ``flow/pdn.tcl``: three M5 strap pairs
at 2 um pitch, 0.12 um wide, joined to the M4 bars and to M6, in place of the core straps over the
RAM and its side halos. M6 and M7 are unchanged, so no strap enters the pass-through corridor. Over
a delay RAM and its halos the supply takes 24 of 210 M5 tracks instead of 16.

The figures come from sign-off's ``ir`` check on R3's routed database with the supply wiring
removed and the grid rebuilt by ``flow/pdn.tcl``. With the unchanged script, that rebuild gave all
101,270 supply shapes of R3 and the same 3.14% and 3.39%.

================================================  ===============  ===============
Drop (mV)                                         VDD, R3 / new    VSS, R3 / new
================================================  ===============  ===============
Inverse transform lane 0 delay RAM (east)         21.98 / 7.66     23.76 / 9.22
Inverse transform lane 1 delay RAM (east)         21.57 / 6.65     23.71 / 9.98
Forward transform delay RAMs (west)               15.25 / 9.03     14.67 / 10.19
Coefficient RAM ``u_c_low`` (64x64), now worst    17.34 / 17.34    17.54 / 17.54
Sign-off figure                                   3.14% / 2.48%    3.39% / 2.51%
================================================  ===============  ===============

The same macro grid over the 64x64 RAMs gave 1.29% and 1.46% in OpenROAD's IR analysis, at the
cost of 8 to 16 more M5 tracks over each, where R3 routed up to 38 signal segments. It was not
applied, so the margin is 0.5% of the supply. On the frozen outline the grid script reports 178
PDN-0195 warnings at x = 105.015 um, with the old and the new script alike: that VSS strap lies on
the row ends west of the east macro column, so those rails have no stacked via at that strap and
are fed by the neighbouring straps. Six M5-M6 vias at the lower edge of the lane 1 delay RAMs are
partial cuts under a VDD M6 strap that straddles the macro edge, which the LEF's via rules allow.

Clock trees
-----------

R3's routed dsp_clk insertion was 440.3 ps at SS against 350 ps after three LVT tree structures,
with no SLVT cell in the design. scan_clk had no tree: its port buffer drove the three clock
multiplexers and the OCC program flops across the die, which gave 437 ps of clock-pin slew at TT
(sign-off ``clocks``) and 555 ps at SS (``electrical``). Ten dsp_clk leaf nets reached 61 to 74 ps
at TT against 60 ps, and 538 um of clock wire ran along the pass-through corridor on M5.

The fourth dsp_clk structure in ``flow/cts.tcl`` is built of SLVT cells along the whole path:
the dsp_clk port buffer (12x), the OCC gate and multiplexer, a 24x trunk driver and the tree
buffers. The registers are halved at the median of the longer side of their box, the first cut
across x, and the roots of the two halves stand on the trunk's row at either side of the corridor.
No clock cell stands in the corridor's band, so clock nets that drive buffers cross it on M6, and
registers inside the band are reached by leaf nets that route like signals below M5. scan_clk gets
a tree of its own from the port buffer to its pin groups, with repeaters on the way (four groups
and five repeaters in R4). The SLVT views are loaded in every session, and repair and placement
may not use SLVT, so the clock cells are the only SLVT in the design.

R4 at the end of the clock stage, on placement estimates (``make clock-check`` on ``cts.odb``):

==================================  ================  ================  ================
Figure                              SS                TT                FF
==================================  ================  ================  ================
dsp_clk insertion, mean / max (ps)  298.5 / 325.5     241.8 / 268.9     213.1 / 240.9
dsp_clk skew (ps)                   47.5              50.4              53.2
Port registers from the mean (ps)   -11.8 to +27.0    -10.7 to +27.1    -10.3 to +27.9
mon_clk insertion max, skew (ps)    214.5, 21.6       155.4, 17.3       122.2, 14.9
dsp_clk setup / hold slack (ps)     3.4 / 20.1        174.7 / 14.0      260.8 / 8.7
==================================  ================  ================  ================

SLVT cells are 869 of 126,113 (0.7%). R3's clock stage gave 365 to 440 ps of routed insertion at
SS, so the routed figures of R4 are the ones that decide.
The latest dsp_clk registers are those of the north pass-through stage, 27 ps after the mean.

Routed ECO
----------

Run R3's repair ended at +0.5 ps of setup in the flow's own estimate and missed hold at FF, and
its first ECO attempt (run record *Second and third routed layouts*) could not be routed. ``make eco`` now works in
three steps for each mode, func, capture and shift in that order:

1. A session that only extracts the routed database and writes the SPEF
   (``flow/eco_extract.tcl``). OpenROAD leaves the RC network in a database it extracts, and a
   detailed route of such a database reported over a million violations in its first pass.
2. A repair session (``flow/eco.tcl``) with SS, TT and FF loaded and the SPEF read for each corner.
   Every standing wire is detached from its net while the incremental global route runs, so that
   only nets whose cells were added, resized or moved lose their wires. Setup is repaired at SS by
   sizing with a 5 ps margin, hold at every corner with an 8 ps margin.
3. After the last mode, one detailed route of the nets without wires (``flow/eco_route.tcl``),
   with fill put back first.

On R3's routed database, in a scratch build, the three sessions gave (setup and hold in ps):

.. code-block:: text

   before func: SS setup -49.7 tns -649.3 hold 11.4; TT hold -3.4; FF hold -13.7
   after func: SS setup 5.4 hold 27.9; TT hold 15.9; FF hold 8.0; 62 nets to route again
   before shift: FF hold -33.5 tns -344.6
   after shift: SS setup 464.9; FF hold 8.0; 62 more nets to route again

The detailed route of the 126 nets ended with no marker (100, 1 and 0 violations in its passes,
69 minutes on 4 threads, 19 GB). Extracted again, func and capture missed setup at SS by up to
94.9 ps on five paths from ``samp_valid`` into the overlap buffer: the shift session had put hold
buffers on the ``samp_valid`` net for a shift path, and repair in one mode does not see another
mode's setup. Each session now writes the nets of its paths with less than 200 ps of setup slack,
and later sessions keep hold buffers off them (about 24,000 nets after func). With that rule the
three sessions on the same database ended at +5.4 ps of setup at SS in func and capture and +3.8 ps
of hold at FF in shift, before the detailed route. That route was not run on R3; R4 is the first
database to go through the whole stage.

Run R4
------

R4 started from a clean clone of commit 9af2e89 with an empty build folder. As later commits
landed, the clone was updated and make rebuilt only the stages whose inputs had changed in content:
the supply grid and what follows it after commit 737d6df, everything from the floorplan after
3674f1e (the SLVT views change the session of every stage), the clock stage after 72b5bf9 and the
detailed route after 8f879b1. The first detailed route stopped at once with DPL-0050 (no fill for
the SLVT rows), which commit 8f879b1 fixed.

=====================================  ==========================================
Stage                                  Time, threads
=====================================  ==========================================
Synthesis                              237 s
Floorplan to placement                 1,114 s, 8 threads
Clock stage                            873 s, 8 threads
Global route and repair                about 1,980 s, 10 threads
Detailed route                         6,202 s, 14 threads beside other jobs
=====================================  ==========================================

The detailed route ended with no marker after passes of 27,217, 2,320, 1,319, 33 and 0 violations
(R3: 26,102, 2,491, 1,097, 29, 2, 2 and 0). The final database, the GDS, sign-off and the
project's routed checks of R4 have not run yet.

The repair sessions, on placement estimates:

.. code-block:: text

   before func FF: setup 260.5 ps, tns 0.0 ps, hold -6.5 ps, cells 131688
   after func FF: setup 215.2 ps, tns 0.0 ps, hold 14.4 ps, cells 137885
   before shift FF: setup 685.2 ps, tns 0.0 ps, hold -60.7 ps, cells 137885
   after shift FF: setup 685.2 ps, tns 0.0 ps, hold 14.8 ps, cells 138058
   after capture FF: setup 215.4 ps, tns 0.0 ps, hold 15.0 ps, cells 138058
   before func SS: setup -76.4 ps, tns -146.1 ps, hold 22.9 ps, cells 138058
   after func SS: setup 5.2 ps, tns 0.0 ps, hold 22.9 ps, cells 138058

``make congestion-check`` on R4's repaired global route found no overflow and no corridor map cell
above 100%. The corridor's mean usage is 73.1% over all layers (57.5% outside) and 76.4% on M5
(40.6% outside), up from R3's 64.2% and 68.9%, since the bus now runs the whole height between
the two stages.

``signoff run --early`` on R4's globally placed database, as CI now runs it, passed placement
(taps), sdc, constrained and exceptions, and the floorplan and scan check passed on it with the
keep-outs stated as not judged.

R4's routed database
~~~~~~~~~~~~~~~~~~~~

``make clock-check`` on R4's detailed route, timed on its extraction (a SPEF written by
``flow/eco_extract.tcl``; the check reads it since commit 594192f), passed at every corner:

==========================================  =============  =============  =============
Figure                                      SS             TT             FF
==========================================  =============  =============  =============
dsp_clk insertion, min to max (ps)          243.6-289.6    192.6-237.4    166.6-211.8
dsp_clk skew (ps)                           46.1           44.8           45.2
dsp_clk port registers from the mean (ps)   -11.8, +14.2   -11.0, +14.1   -10.8, +14.7
mon_clk insertion, max (ps)                 202.4          148.3          117.9
mon_clk skew (ps)                           23.7           18.8           16.4
==========================================  =============  =============  =============

The clock stage's database read 325.5 ps at SS on placement estimates. The SLVT
share is 869 of 132,499 cells (0.7%), fill and decap left out.

``make corridor-check`` on the same database failed on one net: the clock crosses the corridor on
M6 (168.2 um) and its leaves below M5 reach the pass-through stages (M2 4,218 um across, M3
2,125 um along, M4 720 um), but ``clknet_scan_clk_repeater4`` runs 4.4 um along the corridor on M5,
at x = 98.892 um from y = 200.592 to 205.008 um (R3: 62 pieces, 538 um on M5 and 12 um on M7). Its
global route guide already held that step: M6 from the repeater west of the corridor to x = 99.18
um, M5 down five gcell rows, M6 on to the group buffer east of it. Forcing the net into the ECO's
incremental global route did not route it again: disconnecting and reconnecting its driver, or
moving the driver by a site, left ``rerouting 0 nets`` and the old guide, with or without a region
adjustment that empties M5 and M7 over the corridor. The ECO therefore gives such a net new guides
by hand (``flow/eco.tcl``): the pin stacks as before, M6 straight across in the row of the west
pin, and the step between rows on M5 in the column of the east pin, outside the corridor.

Timed on its extraction, R4's route had these slacks before the ECO (``eco.rpt``, func session):

.. code-block:: text

   before func: SS setup 4.1 tns 0.0 hold 2.6; TT setup 166.6 hold -0.3 tns -0.3;
                FF setup 252.2 hold -2.4 tns -3.8 ps; cells 138058
   after func:  SS setup 10.8 hold 19.4; TT hold 11.4; FF hold 8.1; 58 cells new, resized or moved
   before shift: SS hold -17.2 tns -79.4; TT hold -4.2; FF hold 4.3
   after shift:  SS hold 12.4; TT hold 15.0; FF hold 8.3; 15 hold buffers

The flow's repair had fixed shift hold at FF only; after extraction shift missed hold at SS, led
by ``u_ring_node.u_ready_synchronizer.synchronizer_first_stage``. The first shift session stopped
with GRT-0116 at the end of the incremental global route: with every standing wire detached, that
route counted only the demand of the 12 nets it routed again (897 of 3,957,614 resources) and
found one overflow on M3. The session now allows the overflow and leaves it to the detailed route
(commit 6828970), and it then ended as above.

Run R5
------

R5 was the first try at release 1.0: ``make signoff`` with ``THREADS=12`` from a clean clone of
commit 594192f with an empty build folder, updated to commit 6828970 while the clock stage ran
(that commit changes only the ECO stage). The stage databases appeared at these times (UTC):

=====================================  ==========
Stage database                         Written
=====================================  ==========
Start                                  07:49:05
``synth.v``                            07:52:05
``floorplan.odb``                      07:52:35
``pdn.odb``                            07:55:05
``scan.odb``                           07:57:05
``global_place.odb``                   08:09:05
``place.odb``                          08:11:05
``cts.odb``                            08:24:36
``global_route.odb``                   08:31:37
``repair.odb``                         08:54:09
=====================================  ==========

The first pass of the detailed route reported 27,217 violations, the figure of R4's first pass,
so the flow repeats from the same committed files. The machine was shut down during the second
pass, at about 09:45, and that ended the run. Beside it, the ECO of R4's routed database with the
corridor guides had ended its three sessions (figures above) and was in the first pass of its
detailed route; it ended with the machine too, so the hand guides were never taken through a
detailed route before release run R6.

Release run R6
--------------

R6 is the release run: ``make signoff THREADS=12 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit 2e8d1c1 with an empty build folder, started at 10:12:28 UTC. The stage
databases appeared at these times:

=====================================  ==========  ==========================================
Stage database                         Written     Note
=====================================  ==========  ==========================================
``synth.v``                            10:14:53    synthesis 142.6 s
``floorplan.odb``                      10:15:09
``pdn.odb``                            10:16:39
``scan.odb``                           10:18:17
``global_place.odb``                   10:27:37
``place.odb``                          10:28:55
``cts.odb``                            10:38:04
``global_route.odb``                   10:42:37
``repair.odb``                         10:59:32    ``repair.rpt`` equal to R4's, line for line
``route.odb``                          12:00:10    passes of 27,217, 2,320, 1,319, 33, 0
``eco.odb``                            12:54:34    three sessions, then 62 and 0 violations
``final.odb``, ``final.gds``           12:55:15
=====================================  ==========  ==========================================

The detailed route took 49 minutes 37 seconds (peak 20.7 GB) and repeated R4's passes exactly. The
ECO (``eco.rpt``) found the same routed slacks as on R4, and the corridor net was the one that
R4's corridor check had named:

.. code-block:: text

   before func: SS setup 4.1 hold 2.6; TT hold -0.3; FF hold -2.4 tns -3.8 ps
   after func: SS setup 10.8 hold 19.4; TT hold 11.4; FF hold 8.1 ps
   func: 58 cells new, resized or moved, 1 swapped in threshold, 59 nets to route again
   func: 1 clock nets found along the corridor, 1 given new guides (clknet_scan_clk_repeater4)
   capture: 0 cells new, resized or moved, 0 swapped in threshold, 0 nets to route again
   before shift: SS hold -8.2 tns -11.4; TT hold 6.5; FF hold 8.3 ps
   after shift: SS hold 8.4; TT hold 12.6; FF hold 8.3 ps
   shift: 10 cells new, resized or moved, 0 swapped in threshold, 10 nets to route again

The detailed route of the 68 nets without wires took 26 minutes 19 seconds on 12 threads and
ended with no marker after a first pass of 62 violations. The hand guides of the corridor net
were therefore taken through a detailed route for the first time here.

The project's routed checks on the final database:

- ``make corridor-check`` passed. Clock wire crosses the corridor on M6 (168.2 um), the leaves
  reach the pass-through stages on M2 to M4, and on M5 only 11 stubs under 1 um are left (2.3 um
  in all, via landings), with no piece along the corridor on M5 or M7 (R4: 4.4 um on M5).
- ``make congestion-check`` on the repaired global route passed with R4's figures: no corridor
  map cell above 100%, mean usage 73.1% over all layers and 76.4% on M5.
- ``make clock-check`` passed at every corner, timed on the extraction of the final database:

==========================================  =============  =============  =============
Figure                                      SS             TT             FF
==========================================  =============  =============  =============
dsp_clk insertion, min to max (ps)          243.6-289.6    192.6-237.4    166.6-211.9
dsp_clk skew (ps)                           46.1           44.8           45.2
dsp_clk port registers from the mean (ps)   -11.8, +14.2   -11.0, +14.1   -10.8, +14.7
mon_clk insertion, max (ps)                 202.4          148.3          117.9
mon_clk skew (ps)                           23.7           18.8           16.4
mon_clk port registers from the mean (ps)   -6.4, +16.2    -5.9, +12.1    -5.8, +9.9
dsp_clk worst setup / hold slack (ps)       21.2 / 17.4    166.3 / 11.4   261.5 / 6.5
==========================================  =============  =============  =============

The SLVT share is 869 of 132,533 cells (0.7%), fill and decap left out, and the utilization of the
core is 58.4%.

``signoff run`` (``--record``, 8 jobs) ran beside those checks from 12:55:40 to 13:39:57 and ended
in SIGNOFF FAIL: 24 checks passed, slack and electrical stayed open on their pending rows, clocks
failed, and lock, frozen, antenna, rebuilt, levels, faults and record had nothing to judge. The
clocks check passed every one of its items (clock pin slew 44.9 ps at TT, port registers at most
12.7 ps from the mean for dsp_clk and 19.7 ps for mon_clk) and failed only because the pending
list of commit 2e8d1c1 still held the row ``iqpc_slice:clocks`` written for R3. The pending list
now keeps only the two misses below. The worst path of each mode and corner is in
``runs/release_worst_paths.txt``, which ``scripts/worst_paths.py`` writes from the sign-off
reports.

=====================================  ==============================  ==============================
Figure                                 R3                              R6
=====================================  ==============================  ==============================
Setup at SS                            -51.0 ps (73 rx_in paths)       +13.0 ps (func and capture)
Hold, func and capture                 -13.7 ps at FF                  +6.5 ps at FF
Hold, shift                            -33.5 ps at FF                  -3.7 ps at SS, 3 endpoints
dsp_clk insertion at SS                440.3 ps                        289.6 ps (``make clock-check``)
Clock pin slew at TT                   437 ps                          44.9 ps
Slew, any pin, at SS                   555 ps                          353.9 ps on 52 pins
Static IR drop, VDD / VSS              3.14% / 3.39%                   2.50% / 2.55%
Clock along the corridor on M5 / M7    538 um / 12 um                  none (11 via landings, 2.3 um)
Power at TT                            148.3 mW                        155.1 mW
Cell area without fill                 18,658 um2                      19,111 um2
Wire length                            615,897 um                      677,021 um
Sign-off                               FAIL, 20 passed, 6 open         FAIL, 24 passed, 2 open
=====================================  ==============================  ==============================

``signoff run signoff/iqpc_slice.toml --release -j 10`` followed on the same result, from 13:40:04
to 14:22:07, and ended in SIGNOFF FAIL: 25 checks passed, record among them (20 of 20 figures
within 2% of the file that the recording run had just written), and slack, electrical and clocks
failed with the same items, since a release allows no open item. A first try to run it beside the
recording run, with ``--record`` too, was refused at once: ``CI and releases compare figures with
the record; write it in a run of your own``.

Hold in shift
~~~~~~~~~~~~~

The three shift hold misses at SS end at the ring node (``u_ring_node.result_error``, -3.7 ps,
and two response data flops), launched on the dsp_clk tree and captured on the ring tree, both
driven by scan_clk in shift. The capture clock runs through ``clknet_scan_clk_repeater4``, the
net to which the func session gave new guides across the corridor. That session dropped the
net's wires, and the shift session after it estimated the net from a global route that did not
hold it, so with no wire. Timed on R6's final database with the net's extraction, the path has
-3.73 ps; with that one net left out of the SPEF and estimated as the shift session did, it has
+8.16 ps, the figure that the session repaired to. The corridor nets are therefore routed again
in ``flow/eco_route.tcl``, after all sessions, so that every session times them on their
extracted wires. The new route crosses on M6 in the west pin's row, about the length of the old
one.

Slew
~~~~

The 52 pins over the limit at SS are scan enable pins of the pass-through stages and of flops
near the south edge, fed by scan enable leaf buffers (BUFx4) whose 24 loads spread up to 117 um
from them, and the data pins at the end of the wire between the two pass-through stages, driven
by a BUFx3 up to 145 um away. Each meets the limit on estimates and misses it on the extraction,
and the ECO did no design-rule repair. Each session now sizes up, to at least twice its drive,
the driver of every net that has a pin within 10 ps of the limit, after its timing repair, since
the resizer stops with EST-0104 once a cell is replaced outside it. On R6's final database with
its extraction (func, SS) that sized 19 drivers in two rounds and left no pin within 10 ps of the
limit, with the flow's own worst setup slack unchanged at 21.2 ps. ``repair_design`` could not be
used there: it stops with RSZ-0074 on the incrementally global-routed nets.

Hand-off views
~~~~~~~~~~~~~~

``make handoff THREADS=3`` ran in the same clone beside the sign-off run. The first run stopped
after 38 minutes at the capture constraints: the check that the flattened SDC holds no ``source``
command matched the word anywhere, and a reference register's name holds it. Commit f467c81 makes
it look for the command only, and ``make handoff`` then went on in the same clone from that
commit (23.6 minutes, the constraints and the models made again) and stopped at the SS model
read-back. ``make -k handoff`` ran the remaining read-backs (2.4 minutes). Every view was
written. The GDS, abstract, netlist, scan shift, SPEF (three corners) and SDC (three modes)
read-backs passed. The model read-back failed at every corner on one of 323 output ports:

.. code-block:: text

   FAIL samp_ready: model 424.2 ps, flat 426.6 ps
   MODEL SS: 323 ports compared, largest difference 2.3 ps, tolerance 1.0 ps or 0.5%
   FAIL samp_ready: model 316.5 ps, flat 318.3 ps
   MODEL TT: 323 ports compared, largest difference 1.9 ps, tolerance 1.0 ps or 0.5%
   FAIL samp_ready: model 257.6 ps, flat 259.1 ps
   MODEL FF: 323 ports compared, largest difference 1.6 ps, tolerance 1.0 ps or 0.5%

In the hand-off netlist the port buffer of ``samp_ready`` drives the port and also a NAND2 inside
the block (the input handshake reads its own ready), so the output net carries an internal pin
and its wire besides the 5 fF of the comparison. The model is optimistic by that load's delay.
The placement stage (``flow/place.tcl``) now moves such readers to the buffer's input. Run on
R6's globally placed database it moved one reader, that of ``samp_ready``, and placement ended
with the same worst setup slack (18.5 ps). No later stage and no model read-back has run with it
yet, so the cause is not confirmed.

Run R7: the changed ECO on R6's route
-------------------------------------

R7 took R6's routed database (``route.odb``, copied into a build of its own) through the changed
ECO with ``make -o build/iqpc_slice/route.odb eco final gds THREADS=8``, beside the hand-off and
release runs. A first try stopped in the func session with EST-0104 (``inconsistent parasitics
state``) in the setup repair, because the slew sizing then came before repair. With the sizing
after repair, the sessions gave:

.. code-block:: text

   func: 80 pins within 10 ps of the slew limit, 19 drivers sized up, 0 pins left
   after func: SS setup 10.8 hold 19.4; TT hold 11.4; FF hold 8.1 ps
   func: 76 cells new, resized or moved, 93 nets to route again
   capture: 2 cells new, resized or moved, 2 nets to route again
   before shift: SS hold -17.2 tns -79.5; TT hold -4.2; FF hold 4.3 ps
   after shift: SS hold 12.4; TT hold 15.0; FF hold 8.3 ps
   shift: 34 cells new, resized or moved, 34 nets to route again
   route: 1 clock nets found along the corridor, 1 given new guides (clknet_scan_clk_repeater4)

Before the shift session, shift hold at SS was -17.2 ps, as on R4, where the corridor net still
had its wires; R6's shift session had seen -8.2 ps with that net estimated without wire. The
detailed route of the 125 nets without wires passed through 1,186 and 68 violations, then stopped
with DRT-1231 on a pin of a net that had kept its wires, dropped that net and began again, as
``flow/eco_route.tcl`` provides.
The second start passed through 1,240, 122 and 77 violations, and its fourth pass stood at 64
when the session ended, about 70 minutes after the first start of the route (8 threads, beside
other runs). R6's ECO route of 68 nets had taken two passes (62, 0). The resized scan enable
leaves carry up to 24 loads each across the die, and their new routes cost more passes. R7's
route, its final database and its sign-off checks (slack, electrical, parasitics, corners and
routing, and ``make corridor-check``, all prepared to start on its end) did not finish, so
neither change of the ECO has yet been through a detailed route and a sign-off.

R7's build ended with the machine before its route finished.

Release run R8
--------------

R8 is the second release run: ``make signoff THREADS=12 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record``
from a clean clone of commit 72f5058, which holds both ECO changes of R7 and the placement change
that moves the internal reader of an output port to its buffer's input. The pending list of that
commit was empty. The run started at 16:44:18 UTC.

=====================================  ==========  ==========================================
Stage database                         Written     Note
=====================================  ==========  ==========================================
``synth.v``                            16:47:39    synthesis 197.8 s
``floorplan.odb``                      16:48:00    utilization 52.4%, as R6
``pdn.odb``                            16:49:56
``scan.odb``                           16:51:51
``global_place.odb``                   17:04:12
``place.odb``                          17:05:55    one output reader moved (``samp_ready``)
``cts.odb``                            17:19:19
``global_route.odb``                   17:25:24
``repair.odb``                         17:43:54    SS setup after repair +1.9 ps (R6: +5.2)
``route.odb``                          19:04:45    passes of 27,264, 2,475, 1,358, 16, 1, 1, 0
``eco.odb``                            21:32:10    three sessions, then two route starts
``final.odb``, ``final.gds``           21:32:57
=====================================  ==========  ==========================================

The detailed route took 67 minutes (peak 21.2 GB). The ECO's sessions, from ``eco.rpt``:

.. code-block:: text

   before func: SS setup -0.1 hold 4.0; TT hold 0.8; FF hold -1.2 tns -1.6 ps
   func: 82 pins within 10 ps of the slew limit, 18 drivers sized up, 9 pins left, worst 313.3 ps
   after func: SS setup 6.7 hold 19.7; TT hold 11.4; FF hold 8.0 ps
   func: 74 cells new, resized or moved, 1 swapped in threshold, 89 nets to route again
   capture: 2 cells new, resized or moved, 0 swapped in threshold, 2 nets to route again
   before shift: SS hold -16.0 tns -80.9; TT hold -3.7; FF hold 4.8 ps
   after shift: SS hold 8.5; TT hold 11.5; FF hold 8.2 ps
   shift: 30 cells new, resized or moved, 0 swapped in threshold, 30 nets to route again
   route: 1 clock nets found along the corridor, 1 given new guides (clknet_scan_clk_repeater4)

The ECO route of 118 nets passed through 1,160, 92 and 28 violations, stopped with DRT-1231 on a
flop's data pin (net ``_002057_``), dropped that net and began again. The second start passed
through 1,164, 94, 30 and 2 violations and kept two V4 cut spacing markers through its last 60
passes, one on ``scan_enable_leaf_374_net`` and one on ``net12995``, both inside the corridor. The
ECO took 2 hours 27 minutes, most of it in the two route starts. Sign-off's routing and drc checks
both passed on that layout (router violations 0 in the routing check's figures, no DRC marker
beyond the stock blocks'), so the two router markers are not sign-off misses. A version of
``flow/eco_route.tcl`` that rips up the nets named by such markers and routes once more was run on
a copy of ``eco.odb`` (4 threads, beside the sign-off run). Its first detailed route over the
routed design, before any rip-up, ended after one pass with no violation and about 80 minutes,
so the rip-up itself never ran. That version is not part of the flow.

``signoff run`` (``--record``, 8 jobs) ran beside the project's checks and ended in SIGNOFF FAIL
at 22:25: 26 checks passed, electrical failed, and lock, frozen, antenna, rebuilt, levels, faults
and record had nothing to judge. ``make clock-check``, ``congestion-check``, ``corridor-check``
and ``dft-check`` all passed. ``make signoff`` ended at 22:25:07 with exit status 2, from the
sign-off run alone.

=====================================  ==============================  ==============================
Figure                                 R6                              R8
=====================================  ==============================  ==============================
Setup at SS (func and capture)         +13.0 ps                        +9.7 ps
Hold, func and capture                 +6.5 ps at FF                   +7.5 ps at FF
Hold, shift                            -3.7 ps at SS, 3 endpoints      +12.2 ps at SS, +7.5 ps at FF
dsp_clk insertion at SS, skew          289.6 ps, 46.1 ps               289.3 ps, 45.2 ps
Port registers from the mean, SS       12.7 ps dsp_clk, 19.7 mon_clk   12.0 ps dsp_clk, 19.3 mon_clk
Clock pin slew at TT                   44.9 ps                         47.4 ps
Slew, any pin, at SS                   353.9 ps on 52 pins             385.5 ps on 15 pins
Static IR drop, VDD / VSS              2.50% / 2.55%                   2.50% / 2.55%
Power at TT                            155.1 mW                        155.1 mW
Cell area without fill                 19,111 um2                      19,113 um2
Wire length                            677,021 um                      676,867 um
Corridor clock wire on M5              2.3 um (11 via landings)        2.2 um (8 stubs under 1 um)
Sign-off                               FAIL, 24 passed, 2 open         FAIL, 26 passed, 1 failed
=====================================  ==============================  ==============================

Both of R6's misses in the ECO's aim changed as follows. Shift hold is met: the corridor net is
routed again after all sessions, and the sessions timed it on its extracted wires. Slew is not.
The 15 pins at SS fall into three groups:

.. code-block:: text

   u_rx_passthrough.south_stage[78]$_DFF_P_/SE    0.320000    0.385466   -0.065466 (VIOLATED)
   u_rx_passthrough.south_stage[17]$_DFF_P_/SE    0.320000    0.340746   -0.020746 (VIOLATED)
   u_rx_passthrough.south_stage[190]$_DFF_P_/D    0.320000    0.324240   -0.004240 (VIOLATED)

- Four south pass-through flops (``south_stage[77]``, ``[78]``, ``[79]``, ``[88]``, at y = 5 um)
  take their scan enable from ``scan_enable_leaf_311`` at (83, 163), whose other 20 loads lie
  round it. The wire runs 160 um down the corridor, so the slew is that of the wire and barely
  changes with the corner (385, 373 and 371 ps at SS, TT and FF). The scan stage groups the enable
  loads 24 at a time in chain order, before any placement. On R8's placed database 338 of 17,132
  loads lay over 40 um from the middle of their leaf, up to 307 um.
- Ten scan enable pins at 338 to 341 ps, south pass-through flops and two flops of
  ``u_correction.u_image_low``. Nine of them are the pins that the func session had left at 311
  to 313 ps after its last sizing round, and sign-off reads 28 ps more on them.
- One pass-through data pin at 324 ps, at the end of the wire between the two stages.

Two changes follow, run so far only through placement on R8's globally placed database:

- ``flow/place.tcl`` moves every scan enable load that lies over 40 um from the middle of its
  leaf to the leaf whose middle is nearest (at most 30 loads a leaf), then puts each leaf buffer
  at the middle of its loads. On R8's database it moved 337 loads, and after detailed placement
  61 loads lie over 40 um from their leaf's middle, the farthest 55.6 um (before: 338 and 307 um).
  The worst setup slack after placement stayed at 18.5 ps, the half-perimeter wire length fell
  from 548,563 to 540,148 um, and the placement report marks 23 lines VIOLATED instead of 189.
- ``flow/eco.tcl`` sizes the driver of each net with a pin within 40 ps of the slew limit instead
  of 10 ps, to cover the 28 ps between the session's figure and sign-off's.

``signoff run signoff/iqpc_slice.toml --release -j 10`` followed on the same result, from 22:25:07
to 23:13:01, and ended in SIGNOFF FAIL: 27 checks passed, record among them (20 of 20 figures
within 2% of the file that the recording run had just written), and electrical failed with the
same 15 pins.

Hand-off views
~~~~~~~~~~~~~~

``make handoff THREADS=3`` ran in the same clone beside the sign-off run, from 21:35:27, and ended
after 3,102 s with every view written and every read-back passed: GDS, abstract, netlist, scan
shift (11 chains, 2,299 shift cycles), SPEF and model at SS, TT and FF, and the SDC of each mode.
The model read-back that R6 missed on ``samp_ready`` now passes at every corner:

.. code-block:: text

   MODEL SS samp_ready: latest arrival flat 442.8 ps, model 442.8 ps, difference +0.0 ps
   MODEL SS: 323 ports compared, largest difference 1.1 ps, tolerance 1.0 ps or 0.5%
   MODEL TT: 323 ports compared, largest difference 1.0 ps, tolerance 1.0 ps or 0.5%
   MODEL FF: 323 ports compared, largest difference 1.0 ps, tolerance 1.0 ps or 0.5%

The port's internal reader, which the placement stage now moves to the buffer's input, was the
cause that R6's record named.
