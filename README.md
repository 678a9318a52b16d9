# IQPC slice

The IQPC slice is a frequency-domain transmit I/Q skew and imbalance precompensator for one of the
48 transform slices of a 200G coherent DSP. It takes two 10-bit complex samples per beat, transforms
overlapping 128-point blocks, corrects every bin together with the conjugate of its mirror bin
(a widely linear 2x2 correction per bin), transforms back and sends two 8-bit complex samples per
beat to the DAC interface at 1.5 samples per cycle. A slow update engine adapts the coefficients
from a captured monitor-receiver block, and firmware reaches it over a register ring. The block is
built flat as `iqpc_slice` on ASAP7 at 1.0 GHz with 13 SRAM macros.

![Routed layout of release run R8](runs/release_layout.png)

**Status: not signed off.** Release 1.0 was run as R8: `make signoff` from a clean clone of commit
72f5058, ECO included, in 4 hours 49 minutes to the GDS and 53 minutes more for sign-off (run
record *Closure of run R3's misses*, section Release run R8). Setup and hold are met in every mode
and at every corner. The layout passes routing, DRC beyond the stock rules, LVS, equivalence, the
RTL comparison, the final-netlist simulation, IR drop, the clock checks and the project's clock,
congestion, corridor and scan checks. Sign-off ended in SIGNOFF FAIL with 26 checks passed and one
failed:

- electrical: 15 pins exceed the 320 ps slew limit at SS by up to 65.5 ps, scan enable pins of
  south pass-through flops for the most part (listed in `signoff/pending`).

`signoff run signoff/iqpc_slice.toml --release` on R8's result then ran for 48 minutes and also
ended in SIGNOFF FAIL: 27 checks passed, the record check among them (20 of 20 figures within 2%
of `runs/signoff.csv`), and electrical failed. `make handoff` in the same clone wrote every view and every read-back passed, the Liberty model
read-back included. The flow has since been changed for the slew miss, and that change has run
only through placement. The figures below name the run and commit that made them.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Throughput | at least 1.5 samples per cycle | 1.5 | R8 `signoff run`, bench `test=workload` |
| Latency, input beat to output beat | at most 420 dsp_clk cycles | 333 | R8 `signoff run`, bench `test=workload` |
| Setup at SS 0.63 V 100 C, 5% OCV, every mode | slack not negative | +9.7 ps (func and capture at SS) | R8 `signoff run`, commit 72f5058 |
| Hold at SS, TT and FF | slack not negative | +7.5 ps at FF in every mode; shift +12.2 ps at SS | R8 `signoff run` |
| Uncertainty (30 ps dsp_clk, 35 ps mon_clk, 3% others, 10 ps hold) | as stated | set in `constraints/`; the sdc check passes (32 of 32 items) | R8 `signoff run` |
| Skew and insertion per fast domain | at most 80 ps and 350 ps | dsp_clk insertion 289.3 / 237.0 / 211.5 ps at SS / TT / FF, skew 45.2 / 43.9 / 44.4 ps; mon_clk 202.3 ps at SS, skew 23.6 ps | R8 `make clock-check` on the extracted final database |
| Port registers from the mean clock arrival | within 50 ps | dsp_clk 12.0 ps, mon_clk 19.3 ps at SS | R8 `signoff run`, clocks check |
| Clock pin slew at TT | at most 60 ps | 47.4 ps | R8 `signoff run`, clocks check |
| Slew at every pin | at most 320 ps | 385.5 ps at SS on 15 pins (missed) | R8 `signoff run`, electrical check |
| SLVT share | at most 25% of cells | 0.7% (869 clock cells of 132,544) | R8 `make clock-check` |
| Static IR drop per rail | at most 3% | 2.50% VDD, 2.55% VSS | R8 `signoff run`, ir check |
| Power at TT on the sustained workload | no limit; given for integration | 155.1 mW, 87.8 mW of it in the SRAM views (estimates) | R8 `signoff run`, power check |
| Routing on M2 to M7, DRC, LVS | clean | routing check passes with no router violation, open or short; DRC beyond stock rules and LVS pass. The ECO route left two V4 cut spacing markers of its own in the corridor | R8 `signoff run`, `eco_route_drc.rpt` |
| Pass-through corridor | no overflow, clock across on M6 | no corridor map cell above 100%, mean 73.1% over all layers and 76.4% on M5; clock across on M6 only | R8 `make congestion-check` and `make corridor-check` |
| dsp_clk scan chains | eight within 5% in length, one per other domain | eight of 2,042 to 2,043 flops; scan shift, OCC pulses and reset pass on the final netlist | R8 `make dft-check` |
| Starting utilization and outline | 52%, about 1:1.3; die at most 39,228 um2 | 52.4%, core 169.884 x 220.860 um, die 174.204 x 225.180 um (39,227.3 um2) | R8 `floorplan.rpt` |
| Size | planned 112,000 cells (first estimate 53,000 placed instances, before synthesis) | 112,530 cells after synthesis, 132,544 placed without fill | R8 `signoff run`, `make clock-check` |
| RTL against netlist registers | every register paired | rtl check passes (6 of 6 items) | R8 `signoff run` |
| Final-netlist simulation | every run passes | 22 of 22 | R8 `signoff run`, gatesim check |
| Coverage | 90% of lines and branches | 99.6% and 97.9% | R8 `signoff run` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95.0% | R8 `signoff run` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 passed, electrical failed | R8 `signoff run` |

## Open items

- Slew (above). On R8's placed database the scan stage's enable leaves, grouped in chain order
  before placement, had loads up to 307 um from their middle. The placement stage now regroups them by location
  (farthest load 55.6 um from its leaf's middle on R8's database, setup unchanged), and the ECO
  sizes drivers 40 ps under the limit instead of 10 ps. Neither change has been through a detailed
  route and a sign-off run yet.
- The ECO's detailed route in R8 took two starts (one DRT-1231 restart) and 2 hours 27 minutes
  for the ECO in all, and left two V4 cut spacing markers that sign-off's routing and drc checks
  do not count. One more detailed route on a copy of R8's ECO database cleared both in one pass
  (about 80 minutes at 4 threads); the flow does not do that yet.
- Hand-off views: `make handoff` in R8's clone took 3,102 s beside the sign-off run, wrote every
  view and passed every read-back. The Liberty model agrees with the flat timing within 1.1 ps at
  every corner, `samp_ready` included, which R6 missed before the placement stage moved that
  port's internal reader to the buffer's input.
- The supply grid leaves 0.45% of the supply under the 3% limit, at a 64x64 coefficient RAM.
- About 152 duplicate flops remain in the RTL (lane start pipelines, equal twiddle bits, a few
  sign copies); synthesis keeps them.
- Three mutants survive, each explained in *Verification*, section Coverage and mutants.
- The RTL is frozen at commit 4ad0f5d (specification, section RTL freeze). The changes since then
  carry their reason in the run record *Closure of run R3's misses*.
- CI time: the CI run of the latest landing took 1,560 s, 360 s over the 20-minute aim (the one
  before it 1,219 s). Its long parts are global placement, the early sign-off check (478 s in a
  run of `make ci THREADS=3` beside a release run) and the mutants (757 s there), which run side by
  side. Global placement alone took 12.7 minutes at 3 threads on R8's scan database, 10.8 of them
  in its one timing-driven repair, and 7.8 of those in the resizer's buffer removal and
  rebuffering pass. The Nesterov iterations took about one minute.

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
- `runs/`: the run table and run records, and `runs/signoff.csv`, the figures of release run R8 as
  `signoff run --record` wrote them (`make signoff SIGNOFF_FLAGS=--record`)
