# IQPC slice

The IQPC slice is a frequency-domain transmit I/Q skew and imbalance precompensator for one of the
48 transform slices of a 200G coherent DSP. It takes two 10-bit complex samples per beat, transforms
overlapping 128-point blocks, corrects every bin together with the conjugate of its mirror bin
(a widely linear 2x2 correction per bin), transforms back and sends two 8-bit complex samples per
beat to the DAC interface at 1.5 samples per cycle. A slow update engine adapts the coefficients
from a captured monitor-receiver block, and firmware reaches it over a register ring. The block is
built flat as `iqpc_slice` on ASAP7 at 1.0 GHz with 13 SRAM macros.

![Routed layout of release run R10](runs/release_layout.png)

## Status

Release 2.0 is not signed off. It is a new full build that carries release 1.1's function in its
RTL (the `DAC_CLIPS` register merged into `rtl/`), keeps the pins, pin order, outline and every
target of release 1.0, and lowers the power on the sustained workload at TT
from release 1.1's 154.2 mW to at most 143 mW (specification, section Release 2.0: power). The bench
is release 1.1's and does not change; an added bench checks resets with closed clock gates.

In the RTL now: clock gates on the five SRAM ports that the workload leaves idle, unit clock gates
in `capture_control`, `ring_target` and `ring_port` with each domain's reset in their enables, and
391 duplicate flops merged. The ring node's delay line clears its valid bits during the node's
reset, so no power-up content of the line leaves `ring_out` as a valid word after the documented
30 ns reset (`runs/ring_power_up.rst`). The flow adds 55 spare cell clusters (60.1 um2) and
recovers cell power by LVT to RVT swaps after the ECO. Lock, design, bench, coverage and mutants
pass, and the four-state reset check passes on the synthesized netlist with the documented 30 ns
reset. Release 1.1's power splits as 65.8 mW in macro views, 22 mW of per-macro figures, 26.1 mW
sequential, 26.9 mW combinational and 13.5 mW clock, and the gated ports draw 11.2 mW of it
(`runs/power_release_1_1.rst`).

Release 2.0 is signed off when one `make signoff` from a clean clone of one commit, with the
locked files beside it, ends in SIGNOFF PASS with the clock, congestion, corridor and DFT checks
passing, and `signoff run --release` then passes on that build. No run has done that yet.
Two clean builds have run: Q10 of commit e2ddbf4 reached its GDS, and its corridor and
congestion checks passed, but it was stopped in its sign-off steps; Q11 of commit b2ef619, whose
ECO puts each clock repeater half way to the pins it serves, was stopped in its threshold swaps
(`runs/release_2_0.rst`, sections Run Q10 and Run Q11). Neither has a verdict.

Build Q9 passed the sign-off command (SIGNOFF PASS, 28 passed, 140.704 mW on the sustained
workload at TT, under the 143 mW goal), and its layout carries the ring node fix
(`runs/release_2_0.rst`, section Run Q9). It was made in steps on databases of four commits
(section Rebuilding a release), so it is not release 2.0's sign-off; it shows that the ring node
fix and the power measures can pass the sign-off checks. The flow's last steps are a closure round
after the threshold swaps (`make closure`): a second ECO that mends the chain end, slew and clock
pin slew misses on the extracted database and routes the changed nets, keeping clock wires off M5
and M7 in the pass-through corridor.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 12153a1 | R10 (`runs/closure_first.rst`, section Release run R10) | SIGNOFF PASS, 27 passed; `--release` 28 passed |
| 1.1 (DAC clip counter, functional ECO) | 16681df | R12 (`runs/release_1_1.rst`, section Release run R12) | SIGNOFF PASS with `--release`, 30 passed |
| 2.0 (power, ring node fix) | none yet | Q10, Q11 (`runs/release_2_0.rst`), no verdict yet | not signed off |

## Release 1.0 results

| Target | Requirement | Measured in R9, equal in R10 |
|---|---|---|
| Throughput, latency | at least 1.5 samples per cycle, at most 420 cycles | 1.5, 333 cycles |
| Setup at SS, every mode | slack not negative | +6.0 ps |
| Hold at SS, TT and FF | slack not negative | +6.8 ps at FF; shift +10.8 ps at SS |
| Skew and insertion, dsp_clk | at most 80 ps and 350 ps | 44.5 ps, 289.5 ps at SS |
| Port registers from the mean arrival | within 50 ps | 12.0 ps (dsp_clk), 19.2 ps (mon_clk) |
| Clock pin slew at TT, pin slew | 60 ps, 320 ps | 44.7 ps, 290 ps |
| SLVT share | at most 25% | 0.7% |
| Static IR drop | at most 3% per rail | 2.50% VDD, 2.55% VSS |
| Power at TT, sustained workload | no limit | 155.1 mW |
| Scan chains | eight dsp_clk chains within 5% | 2,042 to 2,043 flops |
| Die | at most 39,228 um2 | 39,227.3 um2 (174.204 x 225.180 um) |

## Release 1.1 results

| Target | Requirement | Measured in D2, equal in R12 |
|---|---|---|
| Function of the patched design | 12 runs, coverage, mutants | 12 of 12, coverage 99.6% and 97.9%, mutants pass |
| ECO size | at most 600 cells added, 2,000 nets rerouted | 567 added, 1,673 rerouted |
| Setup and hold | slack not negative | +4.8 ps at SS, +8.0 ps at FF |
| Skew and insertion, dsp_clk | at most 80 ps and 350 ps | 45.0 ps, 290.1 ps at SS |
| Power at TT, sustained workload | no limit | 154.2 mW |

## Release 2.0 results

The figures below are build Q9's, which was made in steps and is not the release's sign-off.

| Target | Requirement | Measured in Q9 |
|---|---|---|
| Power at TT, sustained workload | at most 143 mW | 140.704 mW |
| Throughput, latency | at least 1.5 samples per cycle, at most 420 cycles | 1.5, 333 cycles |
| Setup at SS, every mode | slack not negative | +7.7 ps |
| Hold at SS, TT and FF | slack not negative | +8.6 ps at FF; shift +16.7 ps at SS |
| Skew and insertion, dsp_clk | at most 80 ps and 350 ps | 56.9 ps, 300.8 ps at SS (clock check) |
| Port registers from the mean arrival | within 50 ps | -18.1 to +19.1 ps (dsp_clk, SS) |
| Clock pin slew at TT | 60 ps | 52.3 ps |
| SLVT share | at most 25% | 0.7% |
| Static IR drop | at most 3% per rail | 2.50% |
| Die | at most 39,228 um2 | 39,227.3 um2 |

## Rebuilding a release

Releases 1.0 and 1.1 are rebuilt from commit 16681df, whose Makefile still holds release 1.1's ECO
rules. Check that commit out in a clone of its own with an empty `build/` folder, then

    make signoff THREADS=12 SIGNOFF_FLAGS=--release           # release 1.0, about 4.5 h
    make dac-clips-signoff THREADS=10 SIGNOFF_FLAGS=--release # release 1.1 on top, about 4.5 h more

The bench at that commit is release 1.0's, with release 1.1's bench as a patch under `eco/`. The
lock of today's sign-off holds release 1.1's bench, so at that commit the sign-off's lock check
compares against a later bench and fails; R12 judged it against the lock of its day.

Release 2.0 is built with `make signoff THREADS=12 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record` in a
clean clone of one commit with an empty `build/` folder and the locked files beside it, and then
`signoff run signoff/iqpc_slice.toml --release -j 12 --out build/signoff/iqpc_slice` once the
record that the first run wrote to `runs/signoff.csv` is committed (`--record` and `--release`
cannot share a run). No commit has passed that yet (section Status). The stages keep content
stamps, so a make that stops is started again in the same clone and goes on from the stage that
stopped.

Build Q9's layout was made in steps on one clone, each step keeping the databases of the steps
before it, at 10 threads: synthesis to global routing at commit 8541fdc, the repair stage and
detailed routing at 5b9b67e, the ECO and the threshold swaps at 9c06867, and the closure, final
stage, GDS and sign-off at f2e2383. To repeat it, in a clone with an empty `build/` folder and the
locked files beside it, with K holding `synth.v` and each database named before the step:

    git checkout 8541fdc && make global-route THREADS=10
    git checkout 5b9b67e && make -o K... route THREADS=10
    git checkout 9c06867 && make -o K... power THREADS=10
    git checkout f2e2383 && make -o K... signoff THREADS=10 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record KEEP="K..."

where `-o K...` names each kept file (`build/iqpc_slice/synth.v`, `floorplan.odb`, `pdn.odb`,
`scan.odb`, `global_place.odb`, `place.odb`, `cts.odb`, `global_route.odb`, then `repair.odb`,
`route.odb`, then `eco.odb`, `power.odb`). GNU make hands `-o` to no sub-make, so a build that
keeps databases names each of them in `KEEP` too.

## Open items

- Release 2.0 is not signed off (section Status). The release bars (`signoff run --release`)
  have run on no release 2.0 build. The scan enable tree of the scan stitch groups leaves into
  branches by x alone, and the clock tree does not split leaves of fewer than eight registers, so
  both rely on the ECO's and the closure's repeaters for the slew limits. The added bench cannot
  show the reset terms of the `capture_control` and `ring_port` gates at the ports, and it does
  not run on a netlist.
- A fourth mutant survives since the lanes share their control (`rtl/complex_multiplier.sv` line
  223, a carry-save bit of a 16-point twiddle multiplier). A proof shows that it changes no output
  of its stage (`python3 scripts/multiplier_mutant/run.py`, *Verification*, section Coverage and
  mutants), so no bench run can catch it.
- The supply grid leaves 0.45% of the supply under the 3% limit, at a 64x64 coefficient RAM.
- 391 duplicate flops are merged in the RTL (`runs/duplicate_flops.rst`); 14 remain, 8 of them
  in the overlap buffer, bin buffer, coefficient store and ring target, with the changes written
  out there but not made.
- The bench cannot tell the clip count's three-cycle lag from two at the ports.
- Three mutants survive, each explained in *Verification*, section Coverage and mutants.
- ECO route has no rip-up of nets that leftover router markers name (none left in R9 or R10).

## Using the repository

The test command, which CI runs, is

    make ci

It runs two jobs side by side: the model checks and the multiplier mutant proof, then `signoff run
signoff/iqpc_slice.toml --only lock,design,bench,coverage,mutants`; and the flow from synthesis
through global placement, with `signoff run --early` on the scan database and the floorplan and scan
check on the globally placed database.

| Target | What it builds |
|---|---|
| `make synth` | Yosys netlist `build/iqpc_slice/synth.v` and the cell count by module |
| `make floorplan`, `pdn`, `scan`, `global-place`, `place` | OpenROAD databases, one per stage |
| `make cts`, `global-route`, `repair`, `route` | clock trees, global routing, hold and setup repair, fill and detailed routing |
| `make eco`, `power`, `closure`, `final`, `gds` | timing ECO on extracted wires, threshold swaps for leakage, a second ECO round on the swapped database, the final database and the GDS |
| `make signoff` | all of the above, then `signoff run` and the clock, congestion, corridor and netlist checks side by side |
| `make handoff` | the views for chip integration in `build/iqpc_slice/handoff/`, each read back |
| `make ci` | the test command above |

Required tools: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
Python 3 with NumPy, KLayout, GNU make, the ASAP7 kit of OpenROAD-flow-scripts at `$FLOW_HOME`,
and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` of `signoff`
counts as signed off.

Documents: `doc/plan.rst` (the specification), `doc/interface.rst`, `doc/ring_map.rst`,
`doc/occ_programming.rst`, `doc/integration.rst`, `doc/design_review.rst`,
`doc/verification.rst`, and `runs/` for the run table and run records.
