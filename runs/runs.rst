Runs
====

One row per run that decided something. Timing is worst setup slack and total negative slack of
dsp_clk at SS with 5% derates and ideal clocks, from the flow's own report. Hold, overflow and DRC
are not measured before routing. Area is the placed design area of the flow's report. From run R1
on, the figures are the sign-off command's, on extracted parasitics in every mode: setup at SS,
hold at each corner, DRC as markers beyond those of stock blocks, and area as the cell area
without fill.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 12 10 10 10 12 10

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - synthesis
     -
     -
     -
     -
     -
     - 21,400 (cells)
     - *First synthesis of the whole RTL*
   * - P1
     - detailed placement
     - -193.7
     - not kept
     - not run
     - not run
     - not run
     - 20,295
     - *First placed runs at 1.0 GHz*
   * - P2
     - detailed placement
     - -76
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - *First placed runs at 1.0 GHz*
   * - P3
     - detailed placement
     - -61.7
     - not kept
     - not run
     - not run
     - not run
     - 20,147
     - *First placed runs at 1.0 GHz*
   * - P4
     - detailed placement
     - -10.9
     - not kept
     - not run
     - not run
     - not run
     - 20,350
     - *First placed runs at 1.0 GHz*
   * - P5
     - detailed placement
     - +5.3
     - 0.0
     - not run
     - not run
     - not run
     - 20,349
     - *First placed runs at 1.0 GHz*
   * - C1
     - clock tree and repair
     - +0.5
     - 0.0
     - SS +16.6, FF -41.5
     - not run
     - not run
     - 20,709
     - *First clock tree*
   * - C2
     - clock tree and repair
     - +1.4
     - not kept
     - SS +9.8, FF -16.4
     - not run
     - not run
     - not kept
     - *Second clock tree*
   * - R1
     - routed, GDS, sign-off
     - -30.4
     - -30.4 (one output)
     - SS -0.4, TT -16.9, FF -26.6
     - 0
     - 0 (31,793 stock markers)
     - 18,744
     - *First routed layout*
   * - R2
     - routed
     - -27.0 (port paths)
     - -60.7
     - every corner met
     - 0
     - 0 router markers
     - not kept
     - *Second and third routed layouts*
   * - R3
     - routed, GDS, sign-off
     - -51.0 (port paths)
     - -730.0
     - TT -3.4, FF -13.7; shift FF -33.5
     - 0
     - 0 beyond stock rules
     - 18,658
     - *Second and third routed layouts*
   * - P6
     - detailed placement, frozen outline, pass-through stages at their pins (R4)
     - +18.5
     - 0.0
     - not run
     - not run
     - not run
     - 20,664
     - *Closure of run R3's misses*
   * - R4
     - detailed route and the ECO's repair sessions; no final database, its build ended with the machine
     - +4.1 (routed, extracted, func, before the ECO)
     - 0.0
     - func TT -0.3, FF -2.4; shift SS -17.2 (routed, extracted, before the ECO)
     - 0
     - 0 router markers
     - not kept
     - *Closure of run R3's misses*
   * - R5
     - detailed route, second pass; ended when the machine was shut down
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - *Closure of run R3's misses*
   * - R6
     - release run: routed, ECO, GDS, sign-off and --release run (both SIGNOFF FAIL)
     - +13.0
     - 0.0
     - shift SS -3.7 on 3 endpoints; func and capture met (FF +6.5)
     - 0
     - 0 beyond stock rules
     - 19,111
     - *Closure of run R3's misses*
   * - R7
     - the changed ECO on R6's route; its detailed route unfinished when the session ended, and its build ended with the machine
     - +10.8 (ECO session, func SS)
     - 0.0
     - shift SS +12.4 (ECO session, before routing)
     - not reached
     - 64 in the fourth pass
     - not reached
     - *Closure of run R3's misses*
   * - R8
     - release run: routed, ECO, GDS, sign-off and --release run (both SIGNOFF FAIL on electrical alone) and hand-off views (every read-back passed)
     - +9.7
     - 0.0
     - met in every mode and corner (FF +7.5, shift SS +12.2)
     - 0
     - 0 beyond stock rules; 2 router markers left by the ECO route
     - 19,113
     - *Closure of run R3's misses*
   * - R9
     - release run: routed, ECO (started three times on one routed database, the last two at later commits of flow/eco.tcl), GDS, sign-off and --release run (both SIGNOFF PASS) and hand-off views (every read-back passed)
     - +6.0
     - 0.0
     - met in every mode and corner (FF +6.8, shift SS +10.8)
     - 0
     - 0 beyond stock rules; no router marker left by the ECO route
     - 19,106
     - *Closure of run R3's misses*
   * - R10
     - release run of release 1.0 (commit 12153a1): one make signoff from a clean clone, ECO included, then --release (both SIGNOFF PASS) and hand-off views (every read-back passed); databases byte for byte R9's
     - +6.0
     - 0.0
     - met in every mode and corner (FF +6.8, shift SS +10.8)
     - 0
     - 0 beyond stock rules; no router marker left by the ECO route
     - 19,106
     - *Closure of run R3's misses*
   * - R11
     - release 1.0 rebuilt for release 1.1: one make signoff from a clean clone of ddf85c8 with the locked limits beside it, SIGNOFF PASS (28 passed, lock judged), runs/signoff.csv rewritten unchanged
     - +6.0
     - 0.0
     - met in every mode and corner (FF +6.8, shift SS +10.8)
     - 0
     - 0 beyond stock rules
     - 19,106
     - *Release 1.1: DAC clip counter ECO*
   * - D1
     - release 1.1: functional ECO and timing ECO on R11's final.odb, then the ECO's sign-off (sign-off failed frozen on two cells that the timing ECO sized up and moved; corridor check failed on one 3.4 um M5 clock piece; equiv, rtl, gatesim, slack, electrical, ir, drc and lvs passed)
     - +9.8
     - 0.0
     - met in every mode and corner (FF +8.0, shift SS +11.0)
     - 0
     - 0 beyond stock rules; both ECO routes ended with 0 violations
     - not read
     - *Release 1.1: DAC clip counter ECO*
   * - D2
     - release 1.1: functional ECO with new flops clear of the corridor and their leaves outside it, then the timing ECO, on R11's final.odb in a fresh clone; sign-off SIGNOFF PASS (29 passed, 1,673 nets rerouted) after a bench fix for the power-up reset check; clock, corridor, congestion and netlist checks passed; hand-off views all read back
     - +4.8
     - 0.0
     - met in every mode and corner (FF +8.0, shift SS +11.8)
     - 0
     - 0 beyond stock rules; both ECO routes ended with 0 violations
     - not read
     - *Release 1.1: DAC clip counter ECO*
   * - R12
     - release run of release 1.1 from one clean clone: release 1.0's stages from an empty build folder at c7071a7 (databases byte for byte R11's), then at 16681df release 1.0's sign-off and the whole ECO and its sign-off, both with the release bars: SIGNOFF PASS, 29 and 30 passed, lock judged, record 20 of 20 each; ECO databases byte for byte D2's; clock, congestion, corridor and dft checks pass for both
     - +4.8
     - 0.0
     - met in every mode and corner (FF +8.0, shift SS +11.8)
     - 0
     - 0 beyond stock rules; both ECO routes ended with 0 violations
     - 19,136 (ECO's cells)
     - *Release 1.1: DAC clip counter ECO*
   * - Q1
     - release 2.0 with the port clock gates alone: through the timing ECO's three sessions, whose route restarted on DRT-1231; no final database yet when recorded; six pins over the ECO's slew margin at 336.4 ps
     - +8.3 (ECO, func at SS, placement of the ECO's own extraction)
     - 0.0
     - met in the ECO's sessions (FF +8.1, shift SS +25.6)
     - not read
     - 0 after detailed routing
     - not read
     - *Release 2.0 power builds*
   * - Q2
     - release 2.0 with every RTL measure and the spare cells: through the clock tree, stopped there; the mon_clk unit gate drove its 158 registers alone (hold -690.2 ps before repair), mended in the tree script
     - -2.2 (SS before the tree stage's last repair)
     - not kept
     - -74.2 at SS before that repair
     - not run
     - not run
     - not read
     - *Release 2.0 power builds*
   * - Q3
     - release 2.0 with every measure and the ring node fix (8541fdc): through detailed routing, stopped in the ECO's func session; power recovery downsizing had left 7,115 pins over 320 ps of slew (worst 988.3 ps)
     - -140.8 (ECO's first extraction, func at SS)
     - -3,834.2
     - FF -1.0 before the ECO
     - 0 at global route
     - 0 after detailed routing
     - not read
     - *Release 2.0 power builds*
   * - Q4
     - Q3 rebuilt from the repair stage without the downsizing (5b9b67e): through the routed ECO, stopped in the threshold swap stage on a func endpoint at 7.7 ps with no swap to undo; ``scan_out[10]`` at 329.3 ps of slew
     - +8.5 (ECO, capture at SS)
     - 0.0
     - met in the ECO's sessions (FF +8.3)
     - 0 at global route
     - 0 after the ECO route
     - not read
     - *Release 2.0 power builds*
   * - Q5
     - Q4's databases through detailed routing, ECO onward at 9c06867 (port driver slew sizing, swap stage of its own): SIGNOFF FAIL on crossings (chain 9 ends on a reset synchronizer), electrical (4 scan enable leaf pins at up to 354 ps), slack (shift hold at ``cap_data``), clocks (5 clock pins at up to 101 ps at TT) and record; corridor check fails on one clock net; power 140.69 mW
     - +7.7 (sign-off clock check, dsp_clk at SS)
     - 0.0
     - shift -30.7 at SS (61 endpoints); dsp_clk +7.2 at FF (clock check)
     - 0 at global route
     - 0 after the ECO route; sign-off drc passed
     - 18,830.9
     - *Release 2.0 power builds*
   * - Q6
     - Q5's swapped database, closure stage at 6558d03 (chain end mend, scan enable and ring target clock repeaters, shift sessions timing the registers behind unit clock gates): SIGNOFF FAIL on equiv and rtl (9 ring node registers), gatesim and the workload (every ring word leaves invalid): the chain end mend moved the ring node's reset onto a scan flop, corrected at cf81ac9; crossings, electrical, slack and clocks pass; corridor check fails on two clock nets
     - +7.7 (sign-off clock check, dsp_clk at SS)
     - 0.0
     - met at every corner (dsp_clk +8.6 at FF, clock check)
     - 0 at global route
     - 0 after the closure route; sign-off drc passed
     - not read
     - *Release 2.0 power builds*
   * - Q7
     - Q5's swapped database, closure stage at 51c9503 (corrected chain end mend): SIGNOFF FAIL on electrical alone (``wire4438/A`` at 470 ps, a 110 um scan out net from a hold buffer that the shift session timed without wire); equiv, rtl, gatesim, power (140.704 mW), crossings, slack and clocks pass; corridor check fails on two clock nets
     - +7.7 (sign-off)
     - 0.0
     - +8.6 at FF (sign-off)
     - 0 at global route
     - 0 after the closure route; sign-off drc passed
     - 18,838.3
     - *Release 2.0 power builds*
   * - Q8
     - Q7's closure sessions, closure route alone at 27cfe6b (corridor rule): both clock nets out of the corridor, corridor check passed; no final stage or sign-off
     - not read
     - not read
     - not read
     - not read
     - 0 after the closure route
     - not read
     - *Release 2.0 power builds*
   * - Q9
     - Q5's swapped database, closure stage at f2e2383 (nets without extraction estimated, corridor rule): SIGNOFF PASS, 28 passed; power 140.704 mW; electrical 19 of 19; corridor, clock, congestion and DFT checks pass
     - +7.7 (sign-off)
     - 0.0
     - +8.6 at FF, shift +16.7 at SS (sign-off)
     - 0 at global route
     - 0 after the closure route; sign-off drc passed
     - 18,838.6
     - *Release 2.0 power builds*
   * - Q10
     - clean clone of e2ddbf4, ``make signoff``: closure (nothing to mend but one clock net along the corridor), final stage and GDS; corridor and congestion checks pass; stopped in the sign-off steps, no verdict
     - +8.6 (closure, SS)
     - 0.0
     - +8.2 at FF (closure)
     - 0 at global route
     - 0 after detailed and ECO route
     - not read
     - *Release 2.0 power builds*
   * - Q11
     - clean clone of b2ef619, ``make signoff``: ECO (clock repeater half way to the ring port's gate) and threshold swaps; stopped in the swap stage's checks, no verdict
     - +5.2 (ECO, SS)
     - 0.0
     - +8.1 at FF (ECO)
     - 0 at global route
     - 0 after detailed route
     - not read
     - *Release 2.0 power builds*
