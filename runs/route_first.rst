First routed layout
===================

Run R1 is the first full pass of the frozen RTL to a routed database and a GDS. It starts from a
fresh placement of the frozen netlist (dsp_clk +27.5 ps at SS with ideal clocks), builds the clock
tree with the stage of run C1 (``flow/cts.tcl`` at commit 4e017f7), and then runs the routing
stages as committed in 1aca6f5, with one difference: global routing also ran ``pin_access``, which
has since been dropped because the detailed router repeats it once the fill is in. The clock stage
of run C2 came later and is in the committed flow, so R1's tree is the older one. Timing in the
stages below is the flow's own estimate. The sign-off figures are in the sign-off section.

Global route
------------

Global routing on M2 to M7 (clock on M5 to M7), with M2 at half its tracks and M3 at 70%, routed
123,000 nets without overflow in 2 minutes 9 seconds. The pass-through corridor shows no
overflow on the congestion map either.

======  ==========  ==========  =========  ========
Layer   Resource    Demand      Usage      Overflow
======  ==========  ==========  =========  ========
M2      604,100     260,463     43.1%      0
M3      1,167,586   477,041     40.9%      0
M4      979,280     109,822     11.2%      0
M5      971,338     159,662     16.4%      0
M6      725,645     19,122      2.6%       0
M7      747,150     8,256       1.1%       0
======  ==========  ==========  =========  ========

Total wire length was 785,142 um. With global-route parasitics the worst setup slack at SS fell
from the tree's +0.6 ps to -41.6 ps (TNS -716 ps), and setup repair brought it to -4.1 ps
(TNS -11.9 ps) with 25 buffers and 26 resized cells.

Hold repair by mode and corner
------------------------------

The first attempt repaired hold with the global router live. Each hold buffer then re-routed its
nets at once, and the first session ran for over a quarter of an hour without finishing one pass
(the stack showed ``updateDirtyRoutes`` under ``makeHoldDelay``). ``flow/repair.tcl`` now repairs on
placement estimates and routes globally again at the end of each session. Each session loads one
mode at one corner.

==========  ==================  ==================  ============
Session     Hold before (ps)    Hold after (ps)     Cells added
==========  ==================  ==================  ============
func FF     -35.0               +12.3               8,084
shift FF    -149.2              +15.0               262
capture FF  -2.4                +15.0               10
func SS     +29.4               +29.4               0
==========  ==================  ==================  ============

The func session at FF found 8,784 endpoints below its 15 ps margin, the worst at the capture
memory's read address. The worst in shift mode was a synchronizer's first stage, whose data input
comes from another domain and is timed on scan_clk in that mode. The FF hold buffers took the SS
setup slack to -101.9 ps (TNS -298 ps), and the last session brought it back to +1.4 ps by
resizing alone. The database then held 136,658 instances before fill.

Congestion map
--------------

``make congestion-check`` routes the repaired database globally again, dumps the GUI's routing
heat map for all layers and for M5 and M7 alone, draws each (``runs/route_congestion_m5.png``
for M5, corridor edges in blue) and fails on any map cell of the corridor above 100%. It failed as
it should with the limit lowered to 90% (1,951 cells of the corridor on M5).

=========  ======================  ======================  ===============
Layers     Corridor mean, max      Outside mean, max       Cells over 100%
=========  ======================  ======================  ===============
all        64.0%, 91.9%            57.0%, 100.0%           0
M5         68.4%, 100.0%           39.9%, 100.0%           0
M7         30.9%, 77.8%            32.1%, 100.0%           0
=========  ======================  ======================  ===============

The map counts supply straps and macro blockages as used tracks, so its usage is higher than the
router's own figures. The pass-through fills M5 in the corridor more than M7.

Detailed route
--------------

``flow/detail_route.tcl`` placed 151,335 decap and filler cells in both Vt flavours (the first
attempt with LVT fill alone stopped with DPL-0050, no fillers for the RVT implant rows) and routed
in 1 hour 21 minutes on 10 threads, peaking at 20 GB. The router repeated pin access for every
instance once the fill was in, which took about 10 minutes.

==========  ===========================
Iteration   Violations
==========  ===========================
0           25,539 (24.5 minutes)
1           2,243
5           3
6           0
==========  ===========================

Wire length is 613,088 um (M2 141,462, M3 284,352, M4 87,551, M5 86,787, M6 7,789, M7 5,145 um)
with 1,188,921 vias. Nothing is routed above M7.

Sign-off
--------

``signoff run`` on the final database and GDS of R1 ran every check in 39 minutes with 12 jobs
and ended in SIGNOFF FAIL: 21 checks passed, 8 failed, 5 were not applicable. Routing (no
router marker, open or short), DRC (on 83 of the die's 414 windows, no rule beyond a stock
block's), LVS, grid, placement, macros, equivalence against the synthesized netlist, crossings,
structure, constraints, exceptions, corners, parasitics, bench, coverage and mutants passed.

===========  ====================================================================================
Check        R1 result and cause
===========  ====================================================================================
slack        Setup met in every mode and corner except one output: rx_out[228] at SS, -30.4 ps
             in func and capture. Its south-stage register sits far from the pin and the FF
             hold repair put a 111 ps delay cell on the path. Hold missed on 51 endpoints at FF
             (worst -26.6 ps, -0.27 ns in all), on one at TT (-16.9 ps) and SS (-0.4 ps), all led
             by one register whose leaf net carries 80 fF and gives a 177 ps clock slew.
             scan_out[8] missed output hold in shift by 12.2 ps at FF.
clocks       366 register clock pins over the 60 ps slew limit at TT (worst 189 ps), on leaves of
             the C1 tree. dsp_clk and mon_clk drive the OCCs' own six control flops with no
             buffer between.
electrical   Slew up to 471 ps (limit 320 ps) on 20 pins of the scan_en and test_mode nets, and
             17 ports (the clocks, resets and some data inputs) with no buffer at the pin.
rtl          3,122 of 15,912 registers differ from the RTL, because 2,107 registers of the
             transform delay lines lose their names when synthesis maps their arrays to flops
             and have no partner. Equivalence with the synthesized netlist passed.
gatesim,     Not run. Synthesis wrote every port bit as a port of its own (``splitnets -ports``),
power, ir    so neither netlist has the RTL's vector ports for the bench.
record       No recorded run yet in ``runs/signoff.csv``.
===========  ====================================================================================

The worst paths per mode and corner are excerpted in ``runs/route_first_paths.txt``.

Fixes that followed
-------------------

- Synthesis keeps vector ports (``splitnets`` without ``-ports``), and the scan scripts find
  ports by their plain names.
- Placement puts a BUFx4 at every signal port that has no buffer of its own, clocks and test
  inputs included (424 in a trial placement, which passed ``make check`` and reached
  dsp_clk +27.5 ps at SS).
- The clock stage of run C2 lifts case analysis on the test inputs while it repairs slew, and
  builds leaves of BUFx16f.

The project's netlist checks then ran on R1's final database with ``make dft-check``. The chain
trace first stopped at the first HB delay cell that hold repair had put on a scan path, and now
passes such cells. After that the scan shift check passed on all eleven chains (2,296 shift
cycles, 1,090 s), the OCC check on eight captures (82 s) and the four-state reset check (838 s).

Not checked in R1: ``scripts/clock_report.tcl`` on the routed database, the clock layer in the
corridor, and any delay-annotated simulation.
