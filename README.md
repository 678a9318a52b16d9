# IQPC slice

The IQPC slice is a frequency-domain transmit I/Q skew and imbalance precompensator for one of the
48 transform slices of a 200G coherent DSP. It takes two 10-bit complex samples per beat, transforms
overlapping 128-point blocks, corrects every bin together with the conjugate of its mirror bin
(a widely linear 2x2 correction per bin), transforms back and sends two 8-bit complex samples per
beat to the DAC interface at 1.5 samples per cycle. A slow update engine adapts the coefficients
from a captured monitor-receiver block, and firmware reaches it over a register ring. The block is
built flat as `iqpc_slice` on ASAP7 at 1.0 GHz with 13 SRAM macros.

![Routed layout of run R1](runs/route_first.png)

**Status: not signed off.** The frozen RTL has been taken to a routed GDS once (run R1), and
`signoff run` on it ended in SIGNOFF FAIL with 21 checks passed and 8 failed. The misses and their
fixes are in `runs/route_first.rst` and `signoff/pending`. The cell count is about twice the
planned 53,000.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Throughput | at least 1.5 samples per cycle | 1.5 | bench run `test=workload`, `signoff --only bench` |
| Latency, input beat to output beat | at most 420 dsp_clk cycles | 333 | bench run `test=workload` |
| Setup at SS 0.63 V 100 C, 5% OCV, every mode | slack not negative | -30.4 ps on one output (rx_out[228]) in func and capture; every register path met (missed) | run R1, `signoff run` |
| Hold at SS, TT and FF | slack not negative | -0.4, -16.9 and -26.6 ps, 51 endpoints at FF (missed) | run R1, `signoff run` |
| Uncertainty (30 ps dsp_clk, 35 ps mon_clk, 3% others, 10 ps hold) | as stated | set in `constraints/`; `signoff --early` sdc check passes | run P5 |
| Skew and insertion per fast domain | at most 80 ps and 350 ps | scripted tree, placement parasitics: dsp_clk skew 68.8 ps, insertion up to 426 ps at SS (missed); mon_clk 23.5 ps and 191 ps | run C2, `runs/cts_second.rst` |
| Clock pin slew at TT | at most 60 ps | up to 189 ps on 366 pins with the C1 tree (missed) | run R1, `signoff run` |
| SLVT share | at most 25% of cells | 0% | run P5 |
| Static IR drop per rail | at most 3% | not run: power did not run on R1 (vector ports, see open items) | run R1 |
| Routing on M2 to M7, DRC, LVS | clean | no router marker, open or short; DRC beyond stock rules and LVS pass | run R1, `signoff run` |
| Pass-through corridor | no overflow | no corridor map cell above 100%, M5 mean 68% | run R1, `make congestion-check` |
| dsp_clk scan chains | eight within 5% in length, one per other domain | eight of 2,040 flops; mon_clk 186, ring_clk 609, OCC program 4; all eleven shift at their length in simulation of the routed netlist | run R1, `make dft-check` |
| OCC pulses in netlist simulation | exactly the programmed pulses, none in shift | exact for counts 1 to 4 at both OCCs, none in shift (routed netlist) | run R1, `make dft-check` |
| No unknown control output after reset | four-state simulation | none unknown from an all-X start (Icarus, routed netlist) | run R1, `make dft-check` |
| Starting utilization and outline | 52%, about 1:1.3 | 52.0% at the floorplan of the frozen RTL; core 169.884 x 220.860 um, die 174.204 x 225.180 um | RTL freeze, `doc/plan/floorplan.rst` |
| Size | about 53,000 placed instances | 112,033 cells after synthesis, 136,658 placed before fill | RTL freeze, run R1 |
| Coverage | 90% of lines and branches | 99.6% and 97.9% | `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95.0% | `signoff --only mutants` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: gatesim, rtl, power, ir, slack, clocks, electrical and record failed | run R1 |

## Open items

- Run R1 (first routed layout) used the clock stage of run C1. Its sign-off misses, in
  `signoff/pending`, are: gatesim, power and IR drop could not run, because synthesis wrote each
  port bit as a port of its own; the RTL comparison lost 2,107 delay-line registers that
  synthesis leaves unnamed; setup missed by 30.4 ps on one output and hold by up to 26.6 ps at FF
  on 51 endpoints; clock pin slew at TT reached 189 ps against 60 ps; the test nets broke the slew
  limit and 17 ports had no buffer. Synthesis now keeps vector ports, placement buffers every
  port and the clock stage is that of run C2. The committed flow has not yet been run to the end
  with `make signoff`, and no routed ECO exists for the last hold misses.
- The scan shift, clock controller and four-state simulations passed on the routed netlist of run
  R1, without delays.
- dsp_clk insertion is 426 ps at SS against 350 ps (run C2).
- The synthesized netlist has 112,033 cells, about twice the planned 53,000. Fifteen complex
  multipliers make up most of it (`runs/synthesis_first.rst`). POINTS = 1 would halve the
  throughput below the required 1.5 samples per cycle, so it was not built.
- Three mutants survive, each explained in `doc/verification.rst`.
- The RTL is frozen at commit 4ad0f5d (specification, section RTL freeze). From there an RTL
  change needs a reason from a report, a review finding or a failing test.
- `make ci` took 1,248 s (21 minutes) in the last landing CI run, against an aim of 20 minutes.
  Most of it is synthesis and placement of the full design and the early sign-off checks.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model checks, then side by side `signoff run signoff/iqpc_slice.toml --only
lock,design,bench,coverage,mutants` and the flow from synthesis through placement with the floorplan
check, followed by `signoff run --early` on the placed database.

| Target | What it builds |
|---|---|
| `make synth` | Yosys netlist `build/iqpc_slice/synth.v` and the cell count by module |
| `make floorplan`, `make pdn`, `make place` | OpenROAD databases, one per stage |
| `make cts`, `make global-route`, `make repair`, `make route` | clock trees, global routing, hold and setup repair by mode and corner, fill and detailed routing |
| `make final` | the final database and DEF from the detailed route |
| `make eco` | setup and hold repair on extracted wires, one session a mode at SS, TT and FF, then the detailed route of what changed; not part of `make signoff` yet, because that route does not converge |
| `make gds` | `build/iqpc_slice/final.gds` and a picture of it |
| `make signoff` | everything above from a clean checkout, then side by side `signoff run` on the result and the clock, congestion, corridor and netlist checks below |
| `make clock-check` | insertion, skew and port register arrival per fast domain at SS, TT and FF |
| `make congestion-check` | global route usage maps over the pass-through corridor |
| `make corridor-check` | routed clock wire on each layer inside the pass-through corridor, which must keep off M5 and M7 |
| `make dft-check` | scan shift, clock controller pulses and four-state reset on the final netlist (about 35 minutes) |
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
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/verification.rst`: the bench and its runs
- `runs/`: the run table and run records
