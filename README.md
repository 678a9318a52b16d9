# IQPC slice

The IQPC slice is a frequency-domain transmit I/Q skew and imbalance precompensator for one of the
48 transform slices of a 200G coherent DSP. It takes two 10-bit complex samples per beat, transforms
overlapping 128-point blocks, corrects every bin together with the conjugate of its mirror bin
(a widely linear 2x2 correction per bin), transforms back and sends two 8-bit complex samples per
beat to the DAC interface at 1.5 samples per cycle. A slow update engine adapts the coefficients
from a captured monitor-receiver block, and firmware reaches it over a register ring. The block is
built flat as `iqpc_slice` on ASAP7 at 1.0 GHz with 13 SRAM macros.

![Routed layout of release run R6](runs/release_layout.png)

**Status: not signed off.** Release 1.0 was run as R6: `make signoff` from a clean clone of commit
2e8d1c1, ECO included, in 3 hours 27 minutes (run record *Closure of run R3's misses*, section
Release run R6). The layout is routed with no router marker, passes DRC beyond the stock rules, LVS,
equivalence, the RTL comparison, the final-netlist simulation, IR drop, the clock checks and the
project's clock, congestion, corridor and scan checks. Sign-off ended in SIGNOFF FAIL with two
checks open and one failed:

- slack: hold misses by 3.7 ps at SS in shift on three ring node endpoints;
- electrical: 52 pins exceed the 320 ps slew limit at SS by up to 33.9 ps;
- clocks: every item passed, but the pending list still held a row for it, which the check
  rejects.

`signoff run signoff/iqpc_slice.toml --release` on R6's result then ran for 42 minutes and also
ended in SIGNOFF FAIL: 25 checks passed, the record check among them (20 of 20 figures within 2%
of `runs/signoff.csv`), and slack, electrical and clocks failed, since nothing may be open in a
release. The ECO has been changed for the first two misses, and that change has not been through
a release run yet. The figures below name the run and commit that made them.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Throughput | at least 1.5 samples per cycle | 1.5 | R6 `signoff run`, bench `test=workload` |
| Latency, input beat to output beat | at most 420 dsp_clk cycles | 333 | R6 `signoff run`, bench `test=workload` |
| Setup at SS 0.63 V 100 C, 5% OCV, every mode | slack not negative | +13.0 ps (func and capture at SS) | R6 `signoff run`, commit 2e8d1c1 |
| Hold at SS, TT and FF | slack not negative | -3.7 ps at SS in shift on 3 of 35,511 endpoints (missed); func and capture +6.5 ps at FF | R6 `signoff run` |
| Uncertainty (30 ps dsp_clk, 35 ps mon_clk, 3% others, 10 ps hold) | as stated | set in `constraints/`; the sdc check passes (32 of 32 items) | R6 `signoff run` |
| Skew and insertion per fast domain | at most 80 ps and 350 ps | dsp_clk insertion 289.6 / 237.4 / 211.9 ps at SS / TT / FF, skew 46.1 / 44.8 / 45.2 ps; mon_clk 202.4 ps at SS, skew 23.7 ps | R6 `make clock-check` on the extracted final database |
| Port registers from the mean clock arrival | within 50 ps | dsp_clk 12.7 ps, mon_clk 19.7 ps at SS | R6 `signoff run`, clocks check |
| Clock pin slew at TT | at most 60 ps | 44.9 ps | R6 `signoff run`, clocks check |
| Slew at every pin | at most 320 ps | 353.9 ps at SS on 52 pins (missed) | R6 `signoff run`, electrical check |
| SLVT share | at most 25% of cells | 0.7% (869 clock cells of 132,533) | R6 `make clock-check` |
| Static IR drop per rail | at most 3% | 2.50% VDD, 2.55% VSS | R6 `signoff run`, ir check |
| Power at TT on the sustained workload | no limit; given for integration | 155.1 mW, 87.8 mW of it in the SRAM views (estimates) | R6 `signoff run`, power check |
| Routing on M2 to M7, DRC, LVS | clean | no router marker, open or short; DRC beyond stock rules and LVS pass | R6 `signoff run` |
| Pass-through corridor | no overflow, clock across on M6 | no corridor map cell above 100%, mean 73.1% over all layers and 76.4% on M5; clock across on M6 only | R6 `make congestion-check` and `make corridor-check` |
| dsp_clk scan chains | eight within 5% in length, one per other domain | eight of 2,042 to 2,043 flops; scan shift, OCC pulses and reset pass on the final netlist | R6 `make dft-check` |
| Starting utilization and outline | 52%, about 1:1.3; die at most 39,228 um2 | 52.4%, core 169.884 x 220.860 um, die 174.204 x 225.180 um (39,227.3 um2) | R6 `floorplan.rpt` |
| Size | planned 112,000 cells (first estimate 53,000 placed instances, before synthesis) | 112,543 cells after synthesis, 132,533 placed without fill | R6 `synth_stat.rpt`, `make clock-check` |
| RTL against netlist registers | every register paired | rtl check passes (6 of 6 items) | R6 `signoff run` |
| Final-netlist simulation | every run passes | 22 of 22 | R6 `signoff run`, gatesim check |
| Coverage | 90% of lines and branches | 99.6% and 97.9% | R6 `signoff run` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95.0% | R6 `signoff run` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 passed, slack and electrical open, clocks failed on a stale pending row | R6 `signoff run` |

## Open items

- Hold in shift and slew (above). Their fixes are in the ECO. Run R7 took R6's route through the
  changed ECO: the sessions sized 19 slew drivers, left no pin within 10 ps of the slew limit and
  ended with shift hold at +12.4 ps at SS, but its detailed route of 125 nets had not converged
  (64 violations in its fourth pass after one restart) when the session ended, so no sign-off
  figure of the change exists yet.
- The pending list of the release commit still named the clock insertion, clock, and corridor
  items that R6 closed. Those rows are gone now.
- Hand-off views: `make handoff` in R6's clone wrote every view. Its first run stopped after 38
  minutes on a false match in the SDC flattening check, fixed in commit f467c81; the run from that
  commit took 23.6 minutes and `make -k handoff` 2.4 more. The GDS, abstract, netlist, scan shift,
  SPEF and SDC read-backs pass. The Liberty model read-back fails at every corner on `samp_ready`
  alone, where the model is 2.3 ps (SS), 1.9 ps (TT) and 1.6 ps (FF) earlier than the flat timing,
  against 1.0 ps or 0.5%. The port's buffer also drives a gate inside the block, which the
  comparison's 5 fF load leaves out. The placement stage now moves that reader to the buffer's
  input; only the placement stage has run with that change.
- The supply grid leaves 0.45% of the supply under the 3% limit, at a 64x64 coefficient RAM.
- About 152 duplicate flops remain in the RTL (lane start pipelines, equal twiddle bits, a few
  sign copies); synthesis keeps them.
- Three mutants survive, each explained in *Verification*, section Coverage and mutants.
- The RTL is frozen at commit 4ad0f5d (specification, section RTL freeze). The changes since then
  carry their reason in the run record *Closure of run R3's misses*.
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
- `runs/`: the run table and run records, and `runs/signoff.csv`, the figures of release run R6 as
  `signoff run --record` wrote them (`make signoff SIGNOFF_FLAGS=--record`)
