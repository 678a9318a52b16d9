# IQPC slice

The IQPC slice is a frequency-domain transmit I/Q skew and imbalance precompensator for one of the
48 transform slices of a 200G coherent DSP. It takes two 10-bit complex samples per beat, transforms
overlapping 128-point blocks, corrects every bin together with the conjugate of its mirror bin
(a widely linear 2x2 correction per bin), transforms back and sends two 8-bit complex samples per
beat to the DAC interface at 1.5 samples per cycle. A slow update engine adapts the coefficients
from a captured monitor-receiver block, and firmware reaches it over a register ring. The block is
built flat as `iqpc_slice` on ASAP7 at 1.0 GHz with 13 SRAM macros.

![Routed layout of release run R10](runs/release_layout.png)

**Status: SIGNOFF PASS in release run R10.** Release 1.0 is commit 12153a1. R10 ran
`make signoff THREADS=12 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record` once from a clean clone of
that commit, ECO included, from 05:29:28 to 10:03:44 UTC, and ended in SIGNOFF PASS with all 27
applicable checks passed and `make clock-check`, `congestion-check`, `corridor-check` and
`dft-check` passing (run record *Closure of run R3's misses*, section Release run R10).
`signoff run signoff/iqpc_slice.toml --release -j 10` on its result then ended in SIGNOFF PASS
with 28 checks passed, the record check among them (20 of 20 figures). `make handoff THREADS=3` in
the same clone took 3,613 s and every read-back passed.

**Release 1.1 (DAC clip counter): SIGNOFF PASS in release run R12, commit 16681df.** Release 1.1
adds the register `DAC_CLIPS` (ring address 0x0F), which counts the output components that the DAC
rounding saturates, as a functional ECO on release 1.0's final database (specification, section
Release 1.1: DAC clip counter). Release 1.0's RTL, scripts and `make signoff` are unchanged. In
one clean clone with the locked limits beside it, R12 built release 1.0 from an empty build folder
(`make gds THREADS=12`, at commit c7071a7; every database from `synth.v` to `final.odb` byte for
byte that of the earlier rebuild R11), then at commit 16681df, whose changes since c7071a7 touch
none of release 1.0's inputs, ran `make signoff THREADS=2 SIGNOFF_THREADS=5
SIGNOFF_FLAGS=--release` beside `make dac-clips THREADS=10` (10,638 s), and after it `make
dac-clips-signoff THREADS=10 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release` (4,919 s). Release 1.0's
sign-off ended in SIGNOFF PASS with 29 checks passed, and the ECO's in SIGNOFF PASS with 30 passed;
in both the lock check was judged and passed, the record check found every figure equal to the
recorded one, and the clock, congestion, corridor and dft checks passed. The ECO's databases are
byte for byte those of ECO run D2, whose corridor fix they carry (D1 missed the corridor rule by
one 3.4 um clock wire), and its GDS differs from D2's only in time stamps (run record *Release
1.1: DAC clip counter ECO*, section Release run R12).

R10's databases from `synth.v` to `final.odb` are byte for byte those of R9 (an earlier release
run whose ECO was started three times on one clone), and its GDS differs from R9's only in the
time stamps of the library and structure headers. Every figure of sign-off's report equals R9's
but the RTL simulation's run time, so the figures below, which name R9 where they were first
measured, hold for R10 as well.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Throughput | at least 1.5 samples per cycle | 1.5 | R9 `signoff run`, bench `test=workload` |
| Latency, input beat to output beat | at most 420 dsp_clk cycles | 333 | R9 `signoff run`, bench `test=workload` |
| Setup at SS 0.63 V 100 C, 5% OCV, every mode | slack not negative | +6.0 ps (func and capture at SS) | R9 `signoff run`, commit 12f668f |
| Hold at SS, TT and FF | slack not negative | +6.8 ps at FF in every mode; shift +10.8 ps at SS | R9 `signoff run` |
| Uncertainty (30 ps dsp_clk, 35 ps mon_clk, 3% others, 10 ps hold) | as stated | set in `constraints/`; the sdc check passes (32 of 32 items) | R9 `signoff run` |
| Skew and insertion per fast domain | at most 80 ps and 350 ps | dsp_clk insertion 289.5 / 237.2 / 211.6 ps at SS / TT / FF, skew 44.5 / 43.1 / 43.5 ps; mon_clk 201.7 ps at SS, skew 23.3 ps | R9 `make clock-check` on the extracted final database |
| Port registers from the mean clock arrival | within 50 ps | dsp_clk 12.0 ps, mon_clk 19.2 ps at SS | R9 `signoff run`, clocks check |
| Clock pin slew at TT | at most 60 ps | 44.7 ps | R9 `signoff run`, clocks check |
| Slew at every pin | at most 320 ps | 290 ps at SS (`place13366/A`), no pin over | R9 `signoff run`, electrical check |
| SLVT share | at most 25% of cells | 0.7% (869 clock cells of 132,502) | R9 `make clock-check` |
| Static IR drop per rail | at most 3% | 2.50% VDD, 2.55% VSS | R9 `signoff run`, ir check |
| Power at TT on the sustained workload | no limit; given for integration | 155.1 mW, 87.8 mW of it in the SRAM views (estimates) | R9 `signoff run`, power check |
| Routing on M2 to M7, DRC, LVS | clean | routing check passes with no router violation, open or short; DRC beyond stock rules and LVS pass; the ECO route left no marker | R9 `signoff run`, `eco_route_drc.rpt` |
| Pass-through corridor | no overflow, clock across on M6 | no corridor map cell above 100%, mean 72.0% over all layers and 76.1% on M5; clock across on M6 only | R9 `make congestion-check` and `make corridor-check` |
| dsp_clk scan chains | eight within 5% in length, one per other domain | eight of 2,042 to 2,043 flops; scan shift, OCC pulses and reset pass on the final netlist | R9 `make dft-check` |
| Starting utilization and outline | 52%, about 1:1.3; die at most 39,228 um2 | 52.4%, core 169.884 x 220.860 um, die 174.204 x 225.180 um (39,227.3 um2) | R9 `floorplan.rpt` |
| Size | planned 112,000 cells (first estimate 53,000 placed instances, before synthesis) | 112,530 cells after synthesis, 132,502 placed without fill | R9 `signoff run`, `make clock-check` |
| RTL against netlist registers | every register paired | rtl check passes (6 of 6 items) | R9 `signoff run` |
| Final-netlist simulation | every run passes | 22 of 22 | R9 `signoff run`, gatesim check |
| Coverage | 90% of lines and branches | 99.6% and 97.9% | R9 `signoff run` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95.0% | R9 `signoff run` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 passed; `--release`: SIGNOFF PASS, 28 passed | R10 `signoff run` and `signoff run --release`, commit 12153a1 (R9 the same at 12f668f) |

## Release 1.1 results

The rows that release 1.1 adds. Every target of release 1.0 applies to release 1.1 as well. The
rows name ECO run D2, where each figure was first measured; release run R12 rebuilt D2's databases
byte for byte, and every figure of its sign-off and of the project's checks equals D2's.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Function of the patched design | every run passes, coverage 90%, mutants as for release 1.0 | 12 of 12 runs (new run `test=clips`); coverage and mutants pass | D2 `signoff run signoff/iqpc_slice_dac_clips.toml`, commit 55fb1c3 |
| ECO size | at most 600 cells added; nets rerouted at most 1,500 unless the first run shows why more | 567 added (554 by the functional stage, 13 by the timing ECO), 312 removed, one start cell moved; 1,673 nets rerouted. D1's functional stage alone rerouted 1,595 (1,072 changed and 523 neighbours that the router ripped up), so the bound is 2,000 | same, frozen check and goals |
| Frozen against release 1.0 | ports, pins, pin order, outline and placement kept | frozen passes (6 of 6 items), with the 312 swept gates and `place13367` (sized up and moved one row by the timing ECO) excepted | same |
| Setup and hold, every mode at SS, TT and FF | slack not negative | setup +4.8 ps at SS (func and capture, `samp_valid` input path), hold +8.0 ps at FF, shift hold +11.8 ps at SS; slack check 54 of 54 | same |
| Skew and insertion | at most 80 ps and 350 ps | dsp_clk insertion at most 290.1 / 237.7 / 212.0 ps at SS / TT / FF, skew 45.0 / 43.5 / 43.9 ps; mon_clk 201.7 ps, skew 23.3 ps at SS | D2 `make dac-clips-signoff`, clock check |
| Pass-through corridor | no overflow, clock across on M6 | no corridor map cell above 100%, mean 70.0% over all layers and 74.1% on M5; no clock wire along the corridor on M5 or M7 | D2 congestion and corridor checks |
| dsp_clk scan chains | eight within 5% | 2,042 to 2,055 flops (0.63%); scan shift, OCC pulses and reset pass on the ECO's final netlist | D2 functional stage report and `make dft-check` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 passed (lock, frozen, goals, record 20 of 20, gatesim 24 of 24, equiv, lvs, drc, slack, ir, routing among them); release 1.0's sign-off in the same clone SIGNOFF PASS with `--release`, 29 passed | R12 `make signoff` and `make dac-clips-signoff`, commit 16681df (D2's `signoff run --record` the same at 55fb1c3) |
| Hand-off views | each read back | every view written and read back; models within 1.1 ps of flat timing | D2 hand-off make (`make dac-clips-handoff`'s recipe) |

## Open items

- ECO route convergence: R9's ECO route converged in one start with no marker left, but R8's
  restarted once on DRT-1231 and kept two V4 cut spacing markers, which sign-off's routing and drc
  checks did not count. The flow has no rip-up of the nets that such markers name.
- The ECO now upsizes flops that drive long nets; placement and repair keep every flop at x1 for
  their run time (flow/stage.tcl), so such nets reach the ECO with slews near the limit (four nets
  over 74 to 113 um in R9, up to 322.9 ps before the ECO).
- Hand-off views: `make handoff` in R9's clone took 2,736 s beside the sign-off run, wrote every
  view and passed every read-back. The Liberty model agrees with the flat timing within 1.1 ps at
  every corner.
- Release run R12 did not run from one commit end to end: its release 1.0 stages were built at
  commit c7071a7, and the clone was moved to 16681df, which holds the corrected power-up check of
  release 1.1's bench, before its sign-offs and the ECO ran. The commits between change none of
  release 1.0's inputs, and make's content stamps rebuilt none of its stages. From an empty build
  folder the whole release takes about 5 h (release 1.0's stages, beside another run), 3 h (the ECO) and 1.4 h (its
  sign-off) in a row (run record *Release 1.1: DAC clip counter ECO*, section Release run R12).
- The ECO's make rules lay the patched copy anew whenever the patches, the RTL, the bench, the
  Makefile or `eco/dac_clips/eco.mk` change. A make that lays it anew removes it under any other
  make that reads it, so run one make of the ECO at a time. Makes side by side no longer race on a
  content stamp (each writes its checksum to a file of its own).
- Release 1.0's bench checks `samp_ready` and `dac_valid` from the fourth cycle of the power-up
  reset, one cycle before the reset can act when the OCC's gate starts closed. Its netlist runs
  passed from R10's random starts, but other starts can fail them; release 1.1's bench waits one
  cycle more there (Verification, section Power-up reset).
- The bench cannot tell the count's three-cycle lag from two at the ports (Verification,
  section Release 1.1).
- The supply grid leaves 0.45% of the supply under the 3% limit, at a 64x64 coefficient RAM.
- About 152 duplicate flops remain in the RTL (lane start pipelines, equal twiddle bits, a few
  sign copies); synthesis keeps them.
- Three mutants survive, each explained in *Verification*, section Coverage and mutants.
- The RTL is frozen at commit 4ad0f5d (specification, section RTL freeze). The changes since then
  carry their reason in the run record *Closure of run R3's misses*.
- CI time: the CI run of the latest landing of release 1.0 took 1,337 s, 137 s over the 20-minute
  aim. Release 1.1's CI runs the patched design's function checks beside release 1.0's, and moves
  the early sign-off check from after global placement to beside it, on the scan database. CI's
  runs took 1,318 s at commit 30f114f and 1,262 s at commit 16681df, the first with the function
  checks at a lower priority (`nice`) than the flow. CI reports only its total. A `make ci` of
  commit 8e53521 in a clean clone on an otherwise idle machine (CI's commands, empty HOME) took
  1,237 s: the function job ended after 492 s, and the flow job is the whole critical path, with
  synthesis 214 s, floorplan 24 s, power grid 145 s, scan 151 s and global placement with the
  floorplan check about 770 s. That commit gave the flow 14 threads in place of 8; global
  placement on 8 threads alone on the machine then took 662 s and wrote the same database, so the
  extra threads bought nothing and were taken back. A second such `make ci`, of a trial change on
  commit 067ca5b (not committed) that gave the function checks 12 jobs in place of 24, with the
  flow on 8 threads, took 1,215 s:
  synthesis 220 s, power grid 152 s, scan 132 s, global placement with the check 685 s, the
  function job 623 s. Fewer function jobs thus did not speed the single-threaded stages, and
  that change is not kept. The early sign-off checks now run at the function checks' priority beside
  global placement (not measured apart). The flow's stages are
  release 1.0's and stay unchanged, so the aim stays open, 62 s over at 16681df.

## Using the repository

The test command, which CI runs, is

    make ci

It runs two jobs side by side. One runs the model checks and then, side by side, `signoff run
signoff/iqpc_slice.toml --only lock,design,bench,coverage,mutants` on release 1.0 and the same
checks of `signoff/iqpc_slice_dac_clips.toml` on the patched design of release 1.1, since the model
checks rewrite the vectors that the benches read. The other runs the flow from synthesis through
the scan stage, then `signoff run --early` on the scan database (placed by wire length, chains
stitched) beside global placement, and the floorplan and scan check on the globally placed
database. Cells are not legalized there, so that floorplan check states that it leaves the macro
keep-outs out.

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
| `make handoff` | the views for chip integration in `build/iqpc_slice/handoff/` and, for release 1.1, in `build/dac_clips/handoff/`, each read back (`doc/integration.rst`) |
| `make dac-clips` | release 1.1: release 1.0's stages, then the patched netlist, the functional ECO on release 1.0's `final.odb`, release 1.0's timing ECO on the result, and `build/dac_clips/final.gds` |
| `make dac-clips-signoff` | release 1.1: `signoff run signoff/iqpc_slice_dac_clips.toml` and the clock, congestion, corridor and netlist checks on the ECO's databases, side by side |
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
- `runs/`: the run table and run records, and `runs/signoff.csv`, the figures of release run R9 as
  `signoff run --record` wrote them (`make signoff SIGNOFF_FLAGS=--record`)
