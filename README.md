# IQPC slice

The IQPC slice is a frequency-domain transmit I/Q skew and imbalance precompensator for one of the
48 transform slices of a 200G coherent DSP. It takes two 10-bit complex samples per beat, transforms
overlapping 128-point blocks, corrects every bin together with the conjugate of its mirror bin
(a widely linear 2x2 correction per bin), transforms back and sends two 8-bit complex samples per
beat to the DAC interface at 1.5 samples per cycle. A slow update engine adapts the coefficients
from a captured monitor-receiver block, and firmware reaches it over a register ring. The block is
built flat as `iqpc_slice` on ASAP7 at 1.0 GHz with 13 SRAM macros.

![Routed layout of run R3](runs/route_third.png)

**Status: not signed off.** Run R3 (commit 3c32631) is the last layout with a whole `signoff`
run. It ended in SIGNOFF FAIL with six checks open. Run R4 takes the fixes of `runs/closure_first.rst`
through the flow from a clean clone: fixed outline, pass-through stages at their pins, a supply
grid of their own for the delay RAMs, one flop per RTL register, an SLVT clock path with a scan_clk
tree, and a corrected ring check in the bench. R4's detailed route has ended with no router marker; its sign-off,
the routed ECO inside `make signoff` and release 1.0 are still to come. The figures below name the
run and commit that made them.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Throughput | at least 1.5 samples per cycle | 1.5 | bench run `test=workload`, `signoff --only bench`, commit e8282e2 |
| Latency, input beat to output beat | at most 420 dsp_clk cycles | 333 | bench run `test=workload`, commit e8282e2 |
| Setup at SS 0.63 V 100 C, 5% OCV, every mode | slack not negative | R3: -51.0 ps on 73 rx_in paths (three hold cells each, added in shift at FF) and -12.3 ps on 6 rx_out outputs (missed). R4 after repair, placement estimates: +5.2 ps | R3 `signoff run`; R4 `repair.rpt`, commit 72b5bf9 |
| Hold at SS, TT and FF | slack not negative | R3: -13.7 ps at FF on 4 endpoints, shift -33.5 ps at FF on 28 (missed). R4 after repair, placement estimates: 14.4 ps func FF, 14.8 ps shift FF, 22.9 ps SS | R3 `signoff run`; R4 `repair.rpt` |
| Uncertainty (30 ps dsp_clk, 35 ps mon_clk, 3% others, 10 ps hold) | as stated | set in `constraints/`; `signoff --early` sdc check passes | run P5 |
| Skew and insertion per fast domain | at most 80 ps and 350 ps | R3 routed: dsp_clk insertion 440.3 ps at SS (missed). R4 after the clock stage, placement estimates: dsp_clk 325.5 / 268.9 / 240.9 ps at SS / TT / FF, skew 47.5 to 53.2 ps; mon_clk 214.5 ps, skew 21.6 ps | R3 `make clock-check`; R4 `make clock-check` on `cts.odb`, commit 72b5bf9 |
| Clock pin slew at TT | at most 60 ps | R3: 437 ps on the untreed scan_clk net and up to 74 ps on ten dsp_clk leaf nets (missed). R4: scan_clk has a tree; routed figure pending | R3 `signoff run` |
| SLVT share | at most 25% of cells | 0.7% (869 clock cells) | R4 `make clock-check` on `cts.odb` |
| Static IR drop per rail | at most 3% | 2.48% VDD, 2.51% VSS on R3's database with the new grid (R3 itself: 3.14% and 3.39%) | `signoff --only ir`, commit 737d6df |
| Routing on M2 to M7, DRC, LVS | clean | R3: no router marker, open or short; DRC beyond stock rules and LVS pass | R3 `signoff run` |
| Pass-through corridor | no overflow, clock across on M6 | R4 repaired global route: no corridor map cell above 100%, mean 73.1% over all layers and 76.4% on M5. R3 routed: 538 um of clock along the corridor on M5 (missed) | R4 `congestion-check` on `repair.odb`; R3 `make corridor-check` |
| dsp_clk scan chains | eight within 5% in length, one per other domain | R4 placed: eight of 2,042 to 2,043 flops | R4 `make check`, commit 3674f1e |
| OCC pulses, scan shift, reset in netlist simulation | exact pulses, no unknown control output | R3 routed netlist: all pass | R3 `make dft-check` |
| Starting utilization and outline | 52%, about 1:1.3; die at most 39,228 um2 | 52.4% of R4's netlist on the fixed outline, core 169.884 x 220.860 um, die 174.204 x 225.180 um (39,227.3 um2) | R4 `floorplan.rpt`, commit 7409659 |
| Size | planned 112,000 cells (first estimate 53,000 placed instances, before synthesis) | 112,543 cells after synthesis | R4 `synth_stat.rpt`, commit 9af2e89 |
| RTL against netlist registers | every register paired | 17,708 of 17,708 on the synthesized netlist | `signoff --only rtl`, commit 9af2e89 |
| Final-netlist simulation | every run passes | all 22 runs on R3's synthesized and final netlists with the corrected ring check | `signoff --only gatesim`, commit e8282e2 |
| Coverage | 90% of lines and branches | 99.6% and 97.9% | `signoff --only coverage`, commit e8282e2 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95.0% | `signoff --only mutants`, commit e8282e2 |
| Sign-off | SIGNOFF PASS | R3: SIGNOFF FAIL, 20 passed, six open. R4: not run yet | run R3 |

## Open items

- R4's final database, GDS, sign-off run and the project's clock, corridor and netlist checks. Until then the pending rows of `signoff/pending` that R4 should close (slack, clocks,
  electrical, clock insertion, corridor) still give R3's figures.
- The routed ECO (`make eco`) is inside `make signoff` from this change on; no sign-off run of a
  database that went through it has ended yet.
- Port registers: R4's north pass-through stage is 27 ps after the mean dsp_clk arrival at the
  clock stage, within the 50 ps of review finding B1. Whether the shift-mode hold repair still puts
  hold cells on the rx_in paths is decided by R4's sign-off.
- The supply grid has 0.5% of the supply left under the 3% limit, at a 64x64 coefficient RAM.
- About 152 duplicate flops remain in the RTL (lane start pipelines, equal twiddle bits, a few
  sign copies); synthesis keeps them now.
- Three mutants survive, each explained in `doc/verification.rst`.
- The RTL is frozen at commit 4ad0f5d (specification, section RTL freeze). The changes since then
  carry their reason in `runs/closure_first.rst`.
- CI time: the first CI run that stops after global placement (the landing of commit 7285c09) took
  1,531 s, against an aim of 20 minutes. The test command now runs the bench checks beside the flow
  and the two checks on the placed database side by side. On a clean clone of that change,
  `make ci THREADS=3 SIGNOFF_THREADS=3` took 1,357 s beside the release run, which held 12 of the
  15 cores. Its long parts were global placement (about 14.5 minutes), the early sign-off check
  (478 s) and the mutants (757 s). The time of CI itself on a free machine has not been measured yet.

## Using the repository

The test command, which CI runs, is

    make ci

It runs two jobs side by side. One runs the model checks and then `signoff run
signoff/iqpc_slice.toml --only lock,design,bench,coverage,mutants`, since the model checks rewrite
the vectors that the bench reads. The other runs the flow from synthesis through global placement
and then, side by side, the floorplan and scan check and `signoff run --early` on the globally
placed database. Cells are not legalized there, so that floorplan check states that it leaves the
macro keep-outs out.

| Target | What it builds |
|---|---|
| `make synth` | Yosys netlist `build/iqpc_slice/synth.v` and the cell count by module |
| `make floorplan`, `make pdn`, `make scan`, `make global-place`, `make place` | OpenROAD databases, one per stage |
| `make cts`, `make global-route`, `make repair`, `make route` | clock trees, global routing, hold and setup repair by mode and corner, fill and detailed routing |
| `make eco` | setup and hold repair on extracted wires, one session a mode at SS, TT and FF, each after an extraction of its own, then the detailed route of the nets that changed |
| `make final` | the final database and DEF from the ECO's database |
| `make gds` | `build/iqpc_slice/final.gds` and a picture of it |
| `make signoff` | everything above from a clean checkout, then side by side `signoff run` on the result and the clock, congestion, corridor and netlist checks below |
| `make clock-check` | insertion, skew and port register arrival per fast domain at SS, TT and FF, on the extraction of the final database |
| `make congestion-check` | global route usage maps over the pass-through corridor |
| `make corridor-check` | routed clock wire on each layer inside the pass-through corridor, which must keep off M5 and M7 |
| `make dft-check` | scan shift, clock controller pulses and four-state reset on the final netlist (about 35 minutes) |
| `make handoff` | the views for chip integration in `build/iqpc_slice/handoff/`, each read back (`doc/integration.rst`) |
| `make ci` | the test command above |

Required tools: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
Python 3 with NumPy, KLayout (GDS and pictures), GNU make, the ASAP7 kit of OpenROAD-flow-scripts at `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` of `signoff` counts as
signed off.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, protocols, resets and the register ring
- `doc/ring_map.rst`: the ring map
- `doc/occ_programming.rst`: the clock controller programming note
- `doc/integration.rst`: what chip integration needs, and the hand-off views
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/verification.rst`: the bench and its runs
- `runs/`: the run table and run records, and `runs/signoff.csv`, the figures of run R3 as
  `signoff run --record` wrote them (`make signoff SIGNOFF_FLAGS=--record`)
