# IQPC slice

The IQPC slice is a frequency-domain transmit I/Q skew and imbalance precompensator for one of the
48 transform slices of a 200G coherent DSP. It takes two 10-bit complex samples per beat, transforms
overlapping 128-point blocks, corrects every bin together with the conjugate of its mirror bin
(a widely linear 2x2 correction per bin), transforms back and sends two 8-bit complex samples per
beat to the DAC interface at 1.5 samples per cycle. A slow update engine adapts the coefficients
from a captured monitor-receiver block, and firmware reaches it over a register ring. The block is
built flat as `iqpc_slice` on ASAP7 at 1.0 GHz with 13 SRAM macros.

![Routed layout of run R3](runs/route_third.png)

**Status: not signed off.** `make signoff` has rebuilt the frozen RTL from a clean clone to a
routed GDS (run R3) and run `signoff` and the project's own checks on it. It ended in SIGNOFF FAIL with 20 checks passed, 6 open on `signoff/pending` and 2 failed only because their pending rows (power, record) no longer had a miss under them; those rows are now removed. The
misses are in `signoff/pending` and `runs/route_second.rst`. The cell count is about twice the
planned 53,000.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Throughput | at least 1.5 samples per cycle | 1.5 | bench run `test=workload`, `signoff --only bench` |
| Latency, input beat to output beat | at most 420 dsp_clk cycles | 333 | bench run `test=workload` |
| Setup at SS 0.63 V 100 C, 5% OCV, every mode | slack not negative | -51.0 ps on 73 rx_in paths and -12.3 ps on 6 rx_out outputs in func and capture; every register-to-register path met (missed) | run R3, `signoff run` |
| Hold at SS, TT and FF | slack not negative | SS met; -3.4 ps at TT and -13.7 ps at FF on 4 endpoints, shift -33.5 ps at FF on 28 (missed) | run R3, `signoff run` |
| Uncertainty (30 ps dsp_clk, 35 ps mon_clk, 3% others, 10 ps hold) | as stated | set in `constraints/`; `signoff --early` sdc check passes | run P5 |
| Skew and insertion per fast domain | at most 80 ps and 350 ps | routed: dsp_clk skew 75.1 ps, insertion up to 440.3 ps at SS (missed), 345.3 at TT, 292.2 at FF; mon_clk 22.6 ps and 217.2 ps | run R3, `make clock-check` |
| Clock pin slew at TT | at most 60 ps | up to 437 ps on three OCC program flops on the untreed scan_clk net and up to 74 ps on 140 registers of ten dsp_clk leaf nets (missed) | run R3, `signoff run` |
| SLVT share | at most 25% of cells | 0% | run R3, `make clock-check` |
| Static IR drop per rail | at most 3% | 3.14% VDD, 3.39% VSS at the east delay macro (missed) | run R3, `signoff run` |
| Routing on M2 to M7, DRC, LVS | clean | no router marker, open or short; DRC beyond stock rules and LVS pass | run R3, `signoff run` |
| Pass-through corridor | no overflow, clock across on M6 | no corridor map cell above 100%, M5 mean 68.9%; clock crosses on M6 but runs 538 um along it on M5 and 12 um on M7 (missed) | run R3, `make congestion-check`, `make corridor-check` |
| dsp_clk scan chains | eight within 5% in length, one per other domain | eight of 2,019 to 2,020 flops; mon_clk 186, ring_clk 609, OCC program 4; all eleven shift at their length in simulation of the routed netlist | run R3, `make dft-check` |
| OCC pulses in netlist simulation | exactly the programmed pulses, none in shift | exact for counts 1 to 4 at both OCCs, none in shift (routed netlist) | run R3, `make dft-check` |
| No unknown control output after reset | four-state simulation | none unknown from an all-X start (Icarus, routed netlist) | run R3, `make dft-check` |
| Starting utilization and outline | 52%, about 1:1.3 | 52.0% at the floorplan of the frozen RTL; core 169.884 x 220.860 um, die 174.204 x 225.180 um | RTL freeze, `doc/plan/floorplan.rst` |
| Size | about 53,000 placed instances | 111,826 cells after synthesis, 136,076 placed before fill | run R3 |
| Coverage | 90% of lines and branches | 99.6% and 97.9% | run R3, `signoff run` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95.0% | run R3, `signoff run` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 20 passed; gatesim, rtl, ir, slack, clocks and electrical open; power and record failed on stale pending rows | run R3 |

## Open items

- Run R3's sign-off misses, each in `signoff/pending` with its figure:
  - setup at SS on the receive pass-through ports, -51.0 ps on 73 rx_in paths and -12.3 ps on
    6 rx_out outputs;
  - hold on 4 endpoints in func and capture (-13.7 ps at FF) and on 28 in shift (-33.5 ps at FF,
    led by the ring response synchronizer);
  - slew up to 555 ps on the six scan_clk pins, which the scan_clk port buffer drives across the
    die with no tree;
  - static IR drop of 3.14% (VDD) and 3.39% (VSS) against 3%, at the east delay macro;
  - the OCC test of the final-netlist simulation (every other netlist run passes);
  - the RTL comparison, with 478 RTL and 63 netlist registers unpaired after synthesis merges;
  - dsp_clk insertion of 440 ps at SS against 350 ps (`make clock-check`);
  - clock wire along the pass-through corridor on M5 and M7 (`make corridor-check`).
- The ECO stage (`make eco`) repairs setup and hold on extracted wires, but its detailed route of
  the changed nets does not converge, so no ECO is in the final database yet
  (`runs/route_second.rst`).
- The synthesized netlist has 111,826 cells, about twice the planned 53,000. Fifteen complex
  multipliers make up most of it (`runs/synthesis_first.rst`). POINTS = 1 would halve the
  throughput below the required 1.5 samples per cycle, so it was not built.
- Three mutants survive, each explained in `doc/verification.rst`.
- The RTL is frozen at commit 4ad0f5d (specification, section RTL freeze). From there an RTL
  change needs a reason from a report, a review finding or a failing test.
- The last landing's CI run took 2,070 s (35 minutes) against an aim of 20 minutes. With the
  bench checks beside the placement flow, `.ci/run` on a clean clone of commit 3c32631 with an
  empty HOME took 1,597 s (27 minutes) here, next to a 4-thread detailed route. Synthesis and
  placement of the full design take most of it.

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
- `runs/`: the run table and run records, and `runs/signoff.csv`, the figures of run R3 as
  `signoff run --record` wrote them (`make signoff SIGNOFF_FLAGS=--record`)
