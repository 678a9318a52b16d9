Release 2.0 power builds
========================

Release 2.0 lowers the slice's power on the sustained workload at TT from release 1.1's 154.2 mW to
at most 143 mW (specification, section Release 2.0: power). The breakdown of release 1.1's figure is
in *Power of release 1.1*, the merged flops in *Duplicate flops merged in the RTL* and CI's stage
times in *CI time of releases 1.0 and 1.1*, section Release 2.0. This record keeps the builds.

First landing
-------------

The locked bench (release 1.1's) went into ``tb/`` and release 1.1's RTL patch into ``rtl/`` at
commit 50933ec. ``make synth`` then wrote a netlist byte for byte equal to release 1.1's
(``cmp`` against ``build/dac_clips/synth.v`` of release run R12, 112,741 cells and 17,173 flops),
and lock, design, bench (12 runs), coverage and mutants passed.

Run Q1: port clock gates alone
------------------------------

Q1 is the flow of release 1.0 with the port clock gates of the SRAM wrappers and the clock tree
change that stands each gate at its macro pin. Its netlist was synthesized from the RTL with the
port gates only (112,594 cells, eight ICGs). It was built in ``build/`` with ``make place
THREADS=6`` and ``make gds THREADS=8``, beside the other work of the day, so its stage times are not
comparable with earlier runs.

The tree script found the five gates and hung each on the branch net nearest its pin:

.. code-block:: text

   tree dsp_clk: 13862 registers, 23 sram clock pins and port gates, leaves at depth 9 ...
   sram clock u_capture_memory.g_write_gate.u_write_gate.u_cell/CLK on clknet_4_11__leaf_u_capture_control.mon_clk, 4.6 um from its buffer

The clock stage ended with setup +4.6 ps and hold +18.3 ps at SS on placement estimates. Before
the stage's first repair setup read -72.4 ps against R12's -3.1 ps, so the later arrival of the
gated macro pins costs some repair there. Hold repair at FF added 6,086 cells in func (R12: 6,199),
and the repair stage ended at -0.2 ps at SS before routing (R12: +3.5 ps). Detailed routing ended
with 0 violations. The timing ECO met setup and hold in each of its sessions:

.. code-block:: text

   after func: SS setup 8.3 tns 0.0 hold 25.1 tns 0.0 ps; TT setup 173.2 tns 0.0 hold 16.3 tns 0.0 ps; FF setup 256.4 tns 0.0 hold 8.1 tns 0.0 ps
   after shift: SS setup 520.8 tns 0.0 hold 25.6 tns 0.0 ps; TT setup 631.6 tns 0.0 hold 18.1 tns 0.0 ps; FF setup 690.8 tns 0.0 hold 8.1 tns 0.0 ps

The ECO's slew sizing left six pins over its 280 ps margin at 336.4 ps, all on nets in the update
engine. The worst hung on ``net13635``, which a ``BUFx10`` from placement repair drives to 92 loads,
and on the single-load net into ``u_update_engine.nearest_real[3]``. Sizing cannot mend these, so
sign-off's electrical check (320 ps) is expected to fail on Q1. A trial that split such nets with
``insert_buffer`` inside the ECO mended the 92-load net but stopped on a domain error in its own
slew loop, and it is not in the flow. The ECO route then stopped on DRT-1231 (a scan enable pin of
``u_capture_control.beat_data[8]`` without an access point) and started again, as the stage does.
Q1 had not reached its final database when this record was written, so its power has not been
measured.

Run Q2: every measure in the RTL, to the clock tree
----------------------------------------------------

Q2 is a clean clone of commit 4305ff9: port gates, unit gates, merged flops and spare cells. It
was built with ``make cts THREADS=4`` to check the clock tree with the new gates and was stopped
there.

- The spare stage placed 55 clusters, 60.1 um2, none more than 1.1 um from its grid point.
- The dsp_clk unit gates got their own trees: ``u_ring_port`` (49 registers) at depth one and
  ``u_ring_target`` (241) at depth three. Their taps moved to the main tree's nets that bring their
  registers nearest the mean (29.5 ps from it for the ring port).
- The mon_clk unit gate of ``capture_control`` stood on the net that the tree builder serves, and
  the tree builder took it as a sink. The 1x RVT gate drove all 158 gated registers:

.. code-block:: text

   158  640.3  808.5 ^ u_capture_control.u_clock_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                     -690.0   slack (VIOLATED)

Hold read -690.2 ps at SS before repair, and the FF hold repair added 3,208 cells. The tree script
now lists the gated net of each unit gate on those clocks beside its root and makes the gate a 4x
LVT cell (commit d4a5739). The same stage rerun on Q2's placement with that change read -49.9 ps of
hold before repair, which the hold repair covers as usual.

Run Q3: every measure and the ring node fix
-------------------------------------------

Q3 is a clean clone of commit 8541fdc with the locked files beside it, built with ``make signoff
THREADS=10``: every RTL measure, the ring node's delay line reset (*Ring node words after
power-up*), the spare cells, ``repair_design -slew_margin 15`` in placement and global routing,
and both steps of cell power recovery. Before the build reached sign-off the clone was moved to
commit 1ea6aac, which changes only the benches and documents.

Synthesis took under 3 minutes and the flow reached detailed routing in 90 minutes. Placement read
-15.6 ps at SS, the clock stage +4.2 ps of setup and +17.5 ps of hold, and global routing had no
overflow (22.7% usage) and -3.7 ps of setup after its repair. The repair stage's FF hold sessions
added 6,250 cells in func. Its SS session then ran ``repair_timing -recover_power 100`` for about
15 minutes:

.. code-block:: text

   recovery func SS: 11598 cells resized, 918 to another Vt, 889 both, 134 new; power at SS with the default activity (a rough guide) 235.41 to 232.44 mW
   after func SS: setup 39.4 ps, tns 0.0 ps, hold 26.3 ps, cells 137346

Detailed routing took 75 minutes and ended with 0 violations. The ECO's func session then found
the routed database far over the slew limit:

.. code-block:: text

   before func: SS setup -140.8 tns -3834.2 hold 10.5 tns 0.0 ps; TT setup 154.5 ...; FF setup 246.8 tns 0.0 hold -1.0 tns -2.1 ps
   func: 8780 pins within 40 ps of the slew limit, 70 drivers sized up, 7203 pins left, worst 988.3 ps

7,115 pins were over 320 ps, with a median of 437 ps, on 1,384 nets. The worst net, ``net13577``,
is driven by ``place13577``, a ``BUFx8_ASAP7_75t_R`` from placement repair in the global route
database, which the power recovery had made an ``HB3xp67_ASAP7_75t_L`` delay cell over 60 loads.
Of the drivers of the nets over the ECO's 280 ps margin, 911 are ``HB`` delay cells and 294
``INVxp33``. The command picks among every cell that repair may use, and nothing in the session
repairs slew after it. The ECO sizes drivers only within their own family, so it cannot mend
these nets, and Q3 was stopped in its ECO.

The threshold swap stage was tried on Q3's routed database before its ECO, where setup at SS was
-140.8 ps, in a scratch folder. It picked 16,530 cells and kept 141 for their slew, then failed in
the check of its func session three times: once with ``ORD-2018`` (a pin that is no terminal) and
twice with a segmentation fault, in the timer's filter parser and, after the script stopped using
``get_pins -filter``, in ``sta::Properties::getProperty`` on a pin. Each time the loop that undoes
swaps was walking thousands of endpoints under their guard, which a database after the ECO does
not have. The cause was not found.

The downsizing left the flow at commit 5b9b67e, so the repair stage is again release 1.1's. The
threshold swaps after the ECO also leave a cell at LVT where a load of its output sees more than
200 ps of slew, because their checks time slack and not slew, and an RVT cell is up to 40% slower.

Run Q4: the repair stage of release 1.1 again
---------------------------------------------

Q4 is Q3's clone at commit 5b9b67e (the threshold swap script of 8ed58ec was in place before the
ECO reached it), rebuilt from the repair stage with ``make signoff THREADS=10``. The repair stage
ended at +4.8 ps of setup at SS, detailed routing with 0 violations, and the ECO met setup and hold
in each of its sessions:

.. code-block:: text

   before func: SS setup -27.1 tns -44.1 hold 11.0 tns 0.0 ps; ... FF setup 260.7 tns 0.0 hold -0.1 tns -0.1 ps; cells 137274
   func: 71 pins within 40 ps of the slew limit, 22 drivers sized up, 9 pins left, worst 329.3 ps
   after func: SS setup 8.9 tns 0.0 hold 23.2 tns 0.0 ps; TT setup 184.2 ... FF setup 267.8 tns 0.0 hold 8.3 tns 0.0 ps
   after capture: SS setup 8.5 tns 0.0 hold 23.2 tns 0.0 ps; TT setup 210.8 ... FF setup 281.1 tns 0.0 hold 8.3 tns 0.0 ps

The one pin left over 320 ps after the slew sizing is the ``scan_out[10]`` port (329.3 ps). The
ECO route ended with 0 violations. The threshold swap stage then stopped the build:

.. code-block:: text

   func: 19848 LVT cells to RVT, 1358 kept (setup slack under 60.0 ps), 73 kept (slew over 200.0 ps), ...
   func: round 1, 164 endpoints fail, 1980 swaps undone, first max u_fft_inverse...result_held[21]$_DFF_P_/D -231.0 ps
   func: round 2, 2 endpoints fail, 54 swaps undone, first max u_dac_output.clip_count[1]$_SDFF_PN0_/D -2.4 ps
   func: round 3, 1 endpoints fail, 0 swaps undone, first max u_correction.u_direct_low.total[0][31]$_DFF_P_/D 7.7 ps
   Error: power_recovery.tcl, 366 func: 1 endpoints fail after the swaps: ...

The endpoint left at 7.7 ps is under the 10 ps guard with no swapped cell on its path, its loads or
its clock net, so the script could undo nothing and stopped, as written. The session ran out of
time here, so Q4 has no final database, power figure or sign-off. The swap stage needs to accept
such an endpoint within its tolerance when its slack stays positive, or look for swaps on the
launch clock as well; neither has been tried.

Run Q5: the swap stage on its own, and the port slew
----------------------------------------------------

Q5 is Q4's clone pulled to commit 9c06867 and built with ``make signoff THREADS=10
SIGNOFF_THREADS=12``. The stamps of every stage up to detailed routing were unchanged, so those
databases are Q4's, and the ECO, the threshold swaps, the final stage, the GDS and sign-off ran
again. Two changes came in:

- The ECO's slew sizing also sizes the driver of an output port. Before, it skipped a port in the
  list of pins over its margin, which left ``scan_out[10]`` at 329.3 ps.
- The threshold swaps are a stage of their own (``make power``, ``power.odb``). An endpoint that
  lost slack with no swapped cell on its path, its side loads or its clock net may stay while it
  keeps half its guard (5 ps of setup, 4 ps of hold), and the report names it.

The ECO gave the same setup and hold as Q4's and no pin over 320 ps:

.. code-block:: text

   func: 71 pins within 40 ps of the slew limit, 23 drivers sized up, 8 pins left, worst 305.0 ps
   after func: SS setup 8.9 tns 0.0 hold 23.2 tns 0.0 ps; TT setup 184.2 ... FF setup 267.8 tns 0.0 hold 8.3 tns 0.0 ps
   after capture: SS setup 8.5 tns 0.0 hold 23.2 tns 0.0 ps; ... FF setup 281.1 tns 0.0 hold 8.3 tns 0.0 ps
   before shift: SS setup 449.4 tns 0.0 hold -26.3 tns -58.7 ps; ... FF setup 711.4 tns 0.0 hold -58.7 tns -58.7 ps
   after shift: SS setup 449.4 tns 0.0 hold 8.4 tns 0.0 ps; ... FF setup 711.4 tns 0.0 hold 8.7 tns 0.0 ps

The ECO route of 191 nets took 1 h 42 min (15:49 to 17:31), against about 30 minutes in Q4. Its
passes went through 1,262, 64, 29 and 0 violations, and the last pass alone took 58 minutes, in
which three workers ran on one thread for 24 to 26 minutes each. The antenna check found no
violation.

The threshold swaps ran as in the Q4 trial, and the func endpoint that had stopped Q4 stays:

.. code-block:: text

   func: 19848 LVT cells to RVT, 1358 kept (setup slack under 60.0 ps), 73 kept (slew over 200.0 ps), ...
   func: round 1, 164 endpoints fail, 1980 swaps undone, first max ...result_held[21]$_DFF_P_/D -231.0 ps
   func: round 2, 2 endpoints fail, 54 swaps undone, first max u_dac_output.clip_count[1]$_SDFF_PN0_/D -2.4 ps
   func: 1 of them lost more than 1.0 ps and keep at least half the guard: max,u_correction.u_direct_low.total[0][31]$_DFF_P_/D 7.7 ps (lost 1.2 ps)
   func: 17814 cells swapped, 2034 undone here, SLVT share 0.65%, by cell: SDFHx1 14006 OR2x2 1620 BUFx4 1118 ...
   after func: SS setup 7.7 hold 23.7 ps; TT setup 203.0 hold 14.5 ps; FF setup 268.8 hold 7.2 ps;
   func: power at TT, default activity: ... leakage 1.7876 to 1.7493 mW, total 289.998 to 288.004 mW
   before shift: SS setup 449.3 hold 8.5 ps; TT setup 619.7 hold 16.4 ps; FF setup 714.7 hold 3.9 ps;
   after shift: SS setup 449.3 hold 30.6 ps; TT setup 619.7 hold 21.2 ps; FF setup 714.7 hold 7.1 ps;

Shift hold at FF read 3.9 ps on the extraction of the routed ECO, against 8.7 ps in the ECO's
shift session, which estimates the nets that it changed. The swaps raised it to 7.1 ps.

The final stage, the GDS and ``make signoff`` followed (sign-off from 18:40 to 19:45). The verdict
is ``SIGNOFF FAIL iqpc_slice (not signed off): 24 passed; failed: crossings, slack, clocks,
electrical, record``, and the project's corridor check fails too:

.. code-block:: text

   FAIL  crossings    14 of 15 items passed, 539 s
           fail synchroniser/u_*_reset.reset_later_stages*: u_ring_reset.reset_later_stages reaches scan_out[9], which is no flip-flop
   FAIL  electrical   10 of 19 items passed, 1864 s
           fail slew/func/SS: 4 pins over; worst scan_enable_leaf_256/A 0.3519 ns (at most 0.32), scan_enable_leaf_263/A 0.3494 ns (at most 0.32)
   FAIL  slack        51 of 54 items passed, 1886 s
           fail hold/shift/SS: -0.03069 ns (at least 0), cap_data[18] to u_capture_control.beat_data[18]$_DFF_P_/D; 61 of 34779 endpoints miss, by 1.318 ns in all
           fail hold/shift/TT: -0.01654 ns (at least 0), cap_data[17] to u_capture_control.beat_data[17]$_DFF_P_/D; 61 of 34779 endpoints miss, by 0.6279 ns in all
           fail hold/shift/FF: -0.007368 ns (at least 0), cap_data[17] to u_capture_control.beat_data[17]$_DFF_P_/D; 47 of 34779 endpoints miss, by 0.1897 ns in all
   FAIL  clocks       24 of 27 items passed, 3660 s
           fail slew/func/TT: 101.23 ps (at most 60), u_ring_target.coef_write$_DFF_P_/CLK; 5 of 16782 pins over
   FAIL  record       14 of 20 items passed, 0 s
           fail power_mw: 140.69, recorded as 155.09 (within 3.1)
   off M6: clknet_u_update_engine.gated_clk1110_level4 M5 along 29.824 um at (101.724 192.464) to (101.724 222.288)

Lock, size, placement, structure, design, grid, bench (18 of 18), equiv, coverage, lvs, rtl,
macros, power, parasitics, corners, ir, gatesim (24 of 24), drc, mutants, routing, exceptions,
constrained, sdc and goals passed.
``make clock-check`` passed (dsp_clk setup +7.7 ps and hold +23.7 ps at SS), as did
``congestion-check`` and ``dft-check`` (scan shift, OCC pulses and the four-state reset check on
the final netlist, 1,290 s).

- Crossings. Scan chain 9 ended on the ring reset synchronizer's last stage, whose output then also
  drives ``scan_out[9]``. The scan stage has not changed since Q3, so Q3 and Q4 carry the same
  chain end. The stitch script moved only first stages off a chain's end. From commit cf64725 it
  moves every synchronizer stage and every register that another domain synchronizes. The scan
  stage rerun with that change on Q4's grid database ends chain 9 on
  ``u_ring_node.line_valid[3]``. That needs a new build from the scan stage on.
- Slew. Four scan enable leaf inputs read 349 to 354 ps in every mode and corner. The ECO's func
  session had them at up to 342 ps before its sizing and no pin over 305 ps after it, on its own
  extraction and estimates. Sizing the driver did not bring them under the limit on sign-off's
  extraction. They hang on long branch nets, which need a repeater rather than a larger driver.
  Not mended yet.
- Shift hold at the monitor capture port. In shift, ``cap_data`` is timed against scan_clk from
  the register nearest the mean scan_clk arrival, which is a dsp_clk register (0.325 ns at SS).
  ``u_capture_control.beat_data`` sits behind the capture control's unit clock gate, new in release
  2.0, and its clock arrives at 0.458 ns, so the path from the port misses by up to 30.7 ps. The
  flow's shift sessions read this path as met (ECO after shift: SS hold +8.4 ps; the swap stage's
  check: SS +30.6 ps, FF +7.1 ps). The cause of that difference has not been found. Not mended yet.
- Corridor. The engine's gated clock net at level 4 has ten loads, one of them the buffer at an
  SRAM clock pin at x = 99.7 um, inside the corridor (72.1 to 102.1 um), and the route took M5 down
  the corridor for 29.8 um to reach it. The ECO route gives new guides only to nets of two pins,
  so this net kept its global route. Not mended yet.

- Clock pin slew. Five clock pins read up to 101.23 ps at TT against 60 ps, the worst at
  ``u_ring_target.coef_write``, a register of the ring target, whose unit clock gate is new in
  release 2.0. The tree at those pins has not been read yet.
- Record. The recorded figures are release 1.0's, and six differ beyond their tolerance, among them
  the power (140.69 against 155.09 mW), the bench cycles (3,958 against 3,777, since the bench is
  release 1.1's) and the synthesized cells (109,818 against 112,530). They are to be recorded
  again once a release 2.0 build passes.

=================================  ==============  ==============
Figure (sign-off, Q5)              Release 1.0     Q5
=================================  ==============  ==============
Power at TT, sustained workload    155.09 mW       140.69 mW
Setup at SS (func, capture)        +6.0 ps         +7.7 ps
Hold at FF (func, capture)         +6.8 ps         +7.2 ps
Hold at SS (shift)                 +10.8 ps        -30.7 ps
=================================  ==============  ==============

Q5's power splits into 76.65 mW of macros, 26.68 mW combinational, 24.13 mW sequential and
13.23 mW clock (internal 93.38, switching 23.56 and leakage 1.76 mW). It is under the 143 mW goal,
but only a signed-off build counts for the release.

Q5 is therefore not signed off, and neither release 2.0 nor the ring node fix has a signed-off
layout. The layout picture of ``final.odb`` is ``runs/q5_final.png``, and the check lines of the sign-off
run are in ``runs/q5_signoff.txt``.

Run Q6: a closure round on Q5's swapped database
------------------------------------------------

Q6 is Q5's clone pulled to commit 6558d03 and built with ``make -o build/iqpc_slice/power.odb
signoff THREADS=10 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record``. The option ``-o`` keeps Q5's
``power.odb`` and every database before it (Q4's through detailed routing, Q5's ECO and swaps),
although the stamps of the ECO and the scan stage changed with this commit. The new closure stage
(specification, section Closure round) ran on it, then the final stage, the GDS and sign-off.
A clean build at this commit would run every stage, the scan stitch with the chain end rule
included, and has not been run.

Seven closure runs ended before this one. The first was restarted at once to add
``--record``. The others ended on faults of the new code, each mended before the next: the second
found no chain end, since it looked for the stitch's output buffer, which repair had replaced on
chains 8 and 9, and no clock pin, since the timer's clock path slew limit did not change its
report; the third stopped on chain 9, which ends on both stages of the ring reset synchronizer;
the fourth was stopped once its clock slew rule also took the tree's own buffer inputs (dsp_clk
trunk nets among them); repeaters made in the database before ``repair_timing`` stopped the fifth
with EST-0104; the resizer's ``insert_buffer`` stopped the sixth with a floating point exception;
and the seventh was stopped in its detailed route once the cause of the ``cap_data`` hold
difference was found.

Cause of the shift hold difference. In ``shift``, ``scan_en`` holds the SE pin of every unit clock
gate at 1, and OpenSTA passes no clock edge through an ICG whose SE or ENA is held at 1, so the
flow's shift sessions left the registers behind those gates untimed. Reading the constraints after
the parasitics alone did not change the flow's figure (+30.6 ps at SS). With the SE pins set to 0
for the flow's timer, a session on Q5's final database read -32.5 ps at SS, -18.1 ps at TT and
-7.9 ps at FF, against sign-off's -30.7, -16.5 and -7.4 ps.

The closure report:

.. code-block:: text

   before func: SS setup 7.7 tns 0.0 hold 23.7 tns 0.0 ps; TT setup 203.0 ... FF setup 268.8 tns 0.0 hold 7.2 tns 0.0 ps
   func: scan_enable_branch_16_net: repeater eco_repeater_scan_enable_branch_16_net at (62.8 77.4) um takes 9 of its loads
   func: _064592_: repeater eco_repeater__064592_ at (73.3 120.3) um takes 1 of its loads
   func: clknet_u_ring_target.gated_clk01010_level3: repeater eco_clock_repeater_clknet_u_ring_target_gated_clk01010_level3 at (75.7 149.4) um takes 6 of its 8 loads
   func: chain 9: u_ring_reset.reset_first_stage$_DFF_P_ to u_ring_reset.reset_later_stages$_DFF_P_ now ahead of u_ring_node.line_valid\[3\]$_SDFF_PN0_, which ends the chain
   func: 11 pins within 40 ps of the slew limit, 2 drivers sized up, 9 pins left, worst 353.7 ps
   after func: SS setup 7.7 tns 0.0 hold 23.7 tns 0.0 ps; TT setup 203.0 ... FF setup 268.8 tns 0.0 hold 8.6 tns 0.0 ps
   after capture: SS setup 7.7 tns 0.0 hold 23.7 tns 0.0 ps; ... FF setup 268.8 tns 0.0 hold 8.6 tns 0.0 ps
   before shift: SS setup 449.3 tns 0.0 hold -32.6 tns -1427.8 ps; TT ... hold -18.1 ...; FF ... hold -7.9 tns -215.4 ps
   after shift: SS setup 449.3 tns 0.0 hold 16.5 tns 0.0 ps; TT ... hold 14.5 ...; FF setup 714.7 tns 0.0 hold 8.6 tns 0.0 ps
   shift: 128 cells new, resized or moved, 0 swapped in threshold, 128 nets to route again
   route: 1 clock nets found along the corridor, 0 given new guides (clknet_u_update_engine.gated_clk1110_level4)

The "9 pins left" of the func session are counted before the repeaters, whose nets the session
could only time on the next session's estimates; the capture and shift sessions found no pin
within 40 ps of the slew limit and no clock sink over 56 ps. The scan enable leaf at 353.7 ps is
now on the repeater's net. The stage chain report (``scan_chains.rpt``) names the new end of
chain 9, as the scan stitch of this commit orders it from the grid database too.

``make signoff`` was started as ``make -o build/iqpc_slice/power.odb signoff``, but its checks
run in sub-makes, which GNU make does not hand ``-o``. The sub-makes of the congestion and DFT
checks therefore found the scan stamp changed and began the build again from the scan stage
(``scan.odb`` and ``global_place.odb`` were rewritten) until they were stopped at 02:05. The
final database, the GDS and the databases from detailed routing on were not touched. The scan
stage rewrote ``scan_chains.rpt`` with the same chain lengths and the same end of chain 9. Each
check was then started alone with ``-o`` on every database (sign-off from 02:28, after a first
start at 02:05 was stopped: the copy of the locked files that this clone's lock check reads
predated the locked bench's latest comment lines, so that check failed; the copy was renewed).

The project's checks on ``final.odb``:

.. code-block:: text

   SS dsp_clk insertion min 243.9 mean 267.2 max 300.5 ps, skew 56.6 ps
   SS dsp_clk port registers 602, arrival from the mean -18.1 to +19.2 ps
   SS dsp_clk worst setup slack 7.7 ps
   FF dsp_clk worst hold slack 8.6 ps
   cells 131848, SLVT 893 (0.7%), fill and decap cells left out 148328
   clock_report PASS at SS (and at TT and FF)
   off M6: eco_clock_repeater_clknet_u_ring_target_gated_clk01010_level3_net M5 along 19.872 um at (75.420 118.668) to (75.420 138.540)
   Error: corridor_clock.tcl, 243 5 clock shapes in the corridor off M6

``make congestion-check`` passed. The corridor check fails on five shapes: the engine's level 4 net
of Q5 (unchanged) and four M5 pieces of the new clock repeater's output net, which runs 40.9 um
down the corridor from the repeater at x = 75.7 um to ``u_ring_target.coef_write``. The repeater
fixed the slew, but its output net took the clock layers M5 to M7, where the tree's own leaf nets
in the band reach their registers below M5. Not mended.

Sign-off (02:28 to 03:33) gave ``SIGNOFF FAIL iqpc_slice (not signed off): 22 passed; failed:
gatesim, equiv, rtl, power, ir, goals``. Goals failed because the power run measured no
``power_mw``. With ``--record`` the run wrote its figures to the clone's ``runs/signoff.csv``, which
is not committed, since the netlist is wrong; the recorded figures stay release 1.0's.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail registers: 9 of 16790 registers' next states differ from the synthesised netlist: u_ring_node.holdoff[0], u_ring_node.holdoff[1], u_ring_node.line_valid[1], u_ring_node.line_valid[2], u_ring_node.line_valid[3] and 4 more
   FAIL  rtl          5 of 6 items passed
           fail registers: 9 of 17347 registers' next states differ from the RTL: u_ring_node.holdoff[0], ... and 4 more
   FAIL  gatesim      12 of 24 items passed
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 248.300 ns: ring word 1:83696a6b left as 0:83696a6b
   ERROR power        0 of 1 items passed
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: ERROR at 248.300 ns: ring word 1:246ab410 left as 0:246ab410
   ERROR ir           0 of 1 items passed
   PASS  crossings    15 of 15 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       27 of 27 items passed

The closure mended what Q5 failed on in crossings (chain 9), electrical (scan enable slew), slack
(shift hold at ``cap_data``) and clocks (clock pin slew at TT), and lvs, drc, structure, design,
bench, coverage, mutants, macros, exceptions, constrained and sdc pass. ``make dft-check``
passed too (scan shift through the 11 chains, OCC pulses and clock gates, and the four-state
reset check).

Cause of the function failure. The chain end mend traced the path from ``scan_out[9]`` back to
the last flop and moved the input of the first buffer on that path to the new last flop. That
buffer, between the port's own driver (``wire4438``) and the ring reset synchronizer, also drives
the ring node's synchronized reset (net ``u_ring_node.ring_rst``), so the node took its reset
from ``u_ring_node.line_valid[3]``: the nine registers that the equivalence checks name hang on
that reset, and the node then kept clearing the words in its delay line. From commit cf81ac9 the
mend moves only SI pins and the input of the port's own driver, and stops if that driver has any
load beside the port. Run on Q5's swapped database, it changes exactly three pins:
``u_ring_node.line_valid[3]/SI``, ``u_ring_reset.reset_first_stage/SI`` and ``wire4438/A``.
The four-state reset check passes on Q6's netlist, since it judges unknown values and not the
function.

Next run. On this clone at the current commit, ``make signoff THREADS=10 SIGNOFF_THREADS=12
SIGNOFF_FLAGS=--record`` with ``synth.v`` and every database from ``floorplan.odb`` to
``power.odb`` under ``build/iqpc_slice/`` named both to ``-o`` and in ``KEEP``. The closure
stamp has changed, so the closure, the final stage, the GDS and the checks run again. The layout picture of Q6's
``final.odb`` is ``runs/q6_final.png``, and the check lines are in ``runs/q6_signoff.txt``.

Run Q7: the closure round with the corrected chain end mend
-----------------------------------------------------------

Q7 is Q6's clone pulled to commit 51c9503 (the chain end mend of cf81ac9) and built with ``make
-o F ... signoff THREADS=10 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record KEEP="F ..."``, where F is
``synth.v`` and every database from ``floorplan.odb`` to ``power.odb`` under ``build/iqpc_slice/``
(Q4's through detailed routing, Q5's ECO and swaps). The closure ran from 03:51 (sessions 18
minutes, route about 35 minutes at 10 threads), and sign-off from 04:47 to 06:04; no sub-make rebuilt a
kept database. The closure report's session lines are those of Q6, apart from the chain end:
``func: chain 9: u_ring_reset.reset_first_stage$_DFF_P_ to u_ring_reset.reset_later_stages$_DFF_P_
now ahead of u_ring_node.line_valid\[3\]$_SDFF_PN0_, which ends the chain``.

Sign-off gave ``SIGNOFF FAIL iqpc_slice (not signed off): 27 passed; failed: electrical``
(``runs/q7_signoff.txt``). equiv, rtl, gatesim (24 of 24), power, ir, goals, crossings, slack
(54 of 54), clocks, lvs and drc pass. The recorded figures: power 140.704 mW on the sustained
workload at TT, setup slack +7.7 ps, hold slack +8.6 ps, cell area 18,838.3 um2. They are not
committed to ``runs/signoff.csv``, since the run did not pass.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 2388 s
           fail slew/func/SS: 2 pins over; worst wire4438/A 0.4696 ns (at most 0.32), hold23410/Y 0.4499 ns (at most 0.32)

Cause. The chain end mend put ``wire4438/A``, the input of the ``scan_out[9]`` driver at (75.2,
161.2) um, on the output net of ``u_ring_node.line_valid[3]`` at (123.8, 221.1) um. The shift
session then put the hold buffer ``hold23410`` (HB4xp67, the largest of its kind) at the flop,
driving the whole 110 um net, and its slew step found no pin within 40 ps of the limit. A session
opened on the closure's last database with the SPEF of one unrelated net read at each of the
three corners showed why: the net's wire capacitance, 18.8 fF from the global route estimate
before the SPEF, was 0.0 after it, and the pin read 36 ps of slew where the estimate gave 482 ps.
With several corners loaded, ``read_spef -corner`` puts the extraction in a parasitic set of its
own, and every net left out of the SPEF has no wire for the timer; the same session on one
corner kept the estimate. So in every ECO and closure session, the nets that an earlier session
changed (they have no wires yet) and the nets that repair made were timed with pin loads alone.
From commit f2e2383 each session estimates those nets again from their placement once the SPEF
is read and after each repair command (``est::estimate_parasitic_net``, then
``sta::delays_invalid``); on the same database that put the pin at 431 ps, over the 280 ps mark
of the slew step.

The project's checks on Q7's ``final.odb``: clock-check passed (dsp_clk skew 56.6 ps, insertion
243.9 to 300.5 ps, port registers -18.1 to +19.2 ps from the mean arrival at SS; worst dsp_clk
setup +7.7 ps at SS, hold +8.6 ps at FF), congestion-check and dft-check passed, and the corridor
check failed on the same five clock shapes as Q6's: the engine's level 4 net and the ring target
clock repeater's output net on M5 in the band.

Run Q8: the ECO route's corridor rule on Q7's closure
-----------------------------------------------------

Q8 took Q7's database after the three closure sessions (``closure_3.odb``, copied before Q7's
route removed it) into a clone at commit 27cfe6b and ran the closure route alone on it at 4
threads (``ECO_NAME=closure ECO_INPUT=build/iqpc_slice/closure_3.odb
ECO_OUTPUT=build/iqpc_slice/closure.odb openroad ... flow/eco_route.tcl``), beside Q7's sign-off.
Its report lines:

.. code-block:: text

   route: 1 clock nets with wires along the corridor, 0 given new guides by hand (clknet_u_update_engine.gated_clk1110_level4)
   route: 1 clock nets with guides along the corridor, 2 nets routed globally again (eco_clock_repeater_clknet_u_ring_target_gated_clk01010_level3_net, clknet_u_update_engine.gated_clk1110_level4)
   route: 0 clock nets with guides along the corridor after it

Before the route, a session on Q5's swapped database tried the incremental global route of the
engine net: with no region adjustment it ran at x = 101.46 to 102.03 um (inside the band, which
ends at 102.10); with M5 and M7 closed over the band alone it moved one global cell east, to
102.03 to 102.60, across the band's edge, so the rule closes 1 um beyond each edge. A net whose
pins and wires were detached and connected again to the same net was not routed again (the
incremental router saw no change of pins); a net made anew on the same pins was.

The detailed route took 71 minutes at 4 threads and ended with no violation, and
``make corridor-check CORRIDOR_ODB=build/iqpc_slice/closure.odb`` on Q8's database passed:

.. code-block:: text

   layer     across um     along um      stub um     patch um
   M5            0.000        0.000        3.900        0.269
   M6          271.266        0.000        0.000        0.000
   stubs under 1.0 um on M5/M7: 15, 3.900 um
   routed clock wire: 961 nets, 28049.2 um
   PASS clock crosses the corridor on M6 only

Q8 got no final stage or sign-off: it carries Q7's slew miss at ``wire4438/A``, which only a new
closure round mends.

Run Q9: the closure round with the estimates of nets without extraction
-----------------------------------------------------------------------

Q9 is Q7's clone pulled to commit f2e2383 and built with ``make -o F ... signoff THREADS=10
SIGNOFF_THREADS=12 SIGNOFF_FLAGS="--record --release" KEEP="F ..."`` on the same kept databases
as Q7 (F is ``synth.v`` and every database from ``floorplan.odb`` to ``power.odb``). It carries
both the estimate of nets without extraction (f2e2383) and the ECO route's corridor rule
(27cfe6b). The closure ran from 06:19: the sessions took 31 minutes, the route 40 minutes at 10
threads with 338, 9, 7 and 0 violations in its passes. The closure report:

.. code-block:: text

   func: 0 nets without wires, 0 nets estimated from their placement, 0 not found by the timer
   func: chain 9: u_ring_reset.reset_first_stage$_DFF_P_ to u_ring_reset.reset_later_stages$_DFF_P_ now ahead of u_ring_node.line_valid\[3\]$_SDFF_PN0_, which ends the chain
   func: 2 long net repeaters, 1 clock repeaters, 1 scan chains mended
   after func: SS setup 7.7 tns 0.0 hold 23.7 tns 0.0 ps; TT setup 203.0 ... FF setup 268.8 tns 0.0 hold 8.6 tns 0.0 ps
   capture: 18 nets without wires, 18 nets estimated from their placement, 0 not found by the timer
   capture: net23409: repeater eco_repeater_net23409 at (100.2 191.6) um takes 1 of its loads
   capture: 2 pins within 40 ps of the slew limit, 0 drivers sized up, 2 pins left, worst 430.9 ps
   after capture: SS setup 7.7 tns 0.0 hold 23.7 tns 0.0 ps; ... FF setup 268.8 tns 0.0 hold 8.6 tns 0.0 ps
   shift: 19 nets without wires, 19 nets estimated from their placement, 0 not found by the timer
   shift: 0 pins within 40 ps of the slew limit, 0 drivers sized up, 0 pins left, worst 0.0 ps
   after shift: SS setup 449.3 tns 0.0 hold 16.5 tns 0.0 ps; TT ... hold 14.5 ...; FF setup 714.7 tns 0.0 hold 8.6 tns 0.0 ps
   shift: 128 cells new, resized or moved, 0 swapped in threshold, 128 nets to route again
   route: 1 clock nets with wires along the corridor, 0 given new guides by hand (clknet_u_update_engine.gated_clk1110_level4)
   route: 1 clock nets with guides along the corridor, 2 nets routed globally again (eco_clock_repeater_clknet_u_ring_target_gated_clk01010_level3_net, clknet_u_update_engine.gated_clk1110_level4)
   route: 0 clock nets with guides along the corridor after it

The hold buffer ``hold23410`` at ``u_ring_node.line_valid[3]`` came from the func session's hold
repair, ahead of the chain end mend, which then put ``wire4438/A`` on its net. The capture
session, now timing that net on its placement estimate, read 430.9 ps there and gave it a
``BUFx12f`` repeater half way, as the long net mend does for a driver with no larger size.

The first sign-off start stopped at once with ``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``: ``--record`` and ``--release`` do not go
together. Sign-off was then started alone with ``--record`` at 07:56 (``signoff run
signoff/iqpc_slice.toml --record -j 12 --out build/signoff/iqpc_slice``). The project's checks,
started by the make beside the first start, ran on Q9's ``final.odb``: clock-check passed (SS
dsp_clk skew 56.9 ps, insertion 243.9 to 300.8 ps, port registers -18.1 to +19.1 ps from the mean
arrival, worst setup +7.7 ps; FF worst hold +8.6 ps), congestion-check passed (corridor mean usage
71.1% over all layers, no cell over 100%), and the corridor check passed:

.. code-block:: text

   stubs under 1.0 um on M5/M7: 15, 3.900 um
   routed clock wire: 961 nets, 28049.2 um
   PASS clock crosses the corridor on M6 only

Sign-off (07:56 to 09:08) gave ``SIGNOFF PASS iqpc_slice: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` (``runs/q9_signoff.txt``). electrical passed 19 of 19,
slack 54 of 54, gatesim 24 of 24, equiv and rtl 6 of 6, crossings 15 of 15, clocks 27 of 27, and
lvs, drc, power, ir and goals passed. The figures: power 140.704 mW on the sustained workload at
TT (goal at most 143 mW), of which macros 76.65 mW, sequential 24.13 mW, combinational 26.69 mW,
clock 13.23 mW and leakage 1.76 mW; setup slack +7.7 ps at SS; hold slack +8.6 ps at FF and +16.7
ps in shift at SS; clock pin slew 52.3 ps at TT; static IR drop 2.50%; cell area 18,838.6 um2;
131,849 placed cells; 1.5 samples per cycle and 333 cycles of latency. The ``--record`` run wrote
its 18 figures to ``runs/signoff.csv``, committed with this record. ``make dft-check`` passed on
the same database (scan shift through the 11 chains, OCC pulses and clock gates, four-state reset
check). The layout picture of Q9's ``final.odb`` is ``runs/q9_final.png``.

Trial of the ECO stage on Q4's routed database
----------------------------------------------

Q9 is no sign-off of the release: its databases were made in steps by the flows of four commits
(README, section Rebuilding a release). Before the clean builds below reached their ECO stage, the
ECO stage of commit e2ddbf4 was tried on Q4's ``route.odb`` in a scratch clone at 4 threads, to see
how its sessions behave on a database that no earlier ECO had touched. Its func session put a
clock repeater on the tap net of the ring port's clock gate, whose clock pin read 56.4 ps at TT
on the extraction (the flow's mark is 56 ps; sign-off's limit is 60 ps). The gate stands 85 um
north of the tap buffer (103.1, 113.1 um), and the repeater went into the tap buffer's row, so the
wire to the gate kept its length and a weaker cell drove it. Each later session then read the
gate's pin over the mark again on its estimate and stacked one more repeater on the same spot:

.. code-block:: text

   func: clknet_u_ring_port.gated_clk_tap: repeater eco_clock_repeater_clknet_u_ring_port_gated_clk_tap at (104.4 113.3) um takes 1 of its 2 loads
   ECO: clock pin u_ring_port.u_clock_gate.u_cell/CLK at 63.6 ps at TT          (capture session)
   capture: eco_clock_repeater_clknet_u_ring_port_gated_clk_tap_net: repeater eco_clock_repeater_eco_clock_repeater_clknet_u_ring_port_gated_clk_tap_net at (104.4 113.8) um takes 1 of its 2 loads
   shift: eco_clock_repeater_eco_clock_repeater_clknet_u_ring_port_gated_clk_tap_net_net: repeater ... at (104.4 114.1) um takes 1 of its 2 loads

From commit b2ef619 a clock repeater stands at the x of the centre of the pins over the mark and
half way in y from the driver to them. The same trial with that change put the repeater at (104.4,
155.7) um, and the capture session found no clock pin over the mark. Both trials were stopped in
their ECO route.

Run Q10: a clean build of commit e2ddbf4
----------------------------------------

Q10 is a clean clone of commit e2ddbf4 with the locked files beside it, built with ``make signoff
THREADS=14 SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--record`` from 10:20 (from 13:38 at the lowest
scheduling priority, beside Q11). Synthesis took 190 s (109,831 cells). The scan stitch ended
chain 9 on ``u_ring_node.line_valid[3]``. Placement read -16.2 ps at SS; the clock stage +4.7 ps
of setup and +17.3 ps of hold (956 clock buffers); global routing had no overflow (22.75% usage)
and -29.8 ps before its repair. The repair stage's shift session at FF now saw the registers
behind the unit clock gates (-31.7 ps before, +15.0 ps after), and the stage ended at +9.4 ps at
SS with 137,375 cells. Detailed routing took 59 minutes and ended with 0 violations.

The ECO sessions (``eco.rpt``):

.. code-block:: text

   before func: SS setup -36.2 tns -36.2 hold 11.9 tns 0.0 ps; TT setup 183.7 ... FF setup 268.3 tns 0.0 hold -2.4 tns -2.4 ps; cells 137375
   func: 4 long net repeaters, 2 clock repeaters, 0 scan chains mended
   func: clknet_u_ring_target.gated_clk_tap: repeater eco_clock_repeater_clknet_u_ring_target_gated_clk_tap at (104.4 112.2) um takes 1 of its 2 loads
   func: 84 pins within 40 ps of the slew limit, 25 drivers sized up, 30 pins left, worst 309.8 ps
   after func: SS setup 8.3 tns 0.0 hold 22.4 tns 0.0 ps; TT setup 183.7 ... FF setup 268.3 tns 0.0 hold 6.8 tns 0.0 ps; cells 137432
   after capture: SS setup 8.3 tns 0.0 hold 22.4 tns 0.0 ps; ... FF setup 268.4 tns 0.0 hold 8.1 tns 0.0 ps; cells 137452
   after shift: SS setup 434.8 tns 0.0 hold 8.6 tns 0.0 ps; ... FF setup 707.7 tns 0.0 hold 8.1 tns 0.0 ps; cells 137474
   route: 2 clock nets with guides along the corridor, 3 nets routed globally again (clknet_dsp_clk001010001_level9, clknet_u_ring_target.gated_clk01010_level3, clknet_u_update_engine.gated_clk1110_level4)
   route: 0 clock nets with guides along the corridor after it

The clock repeater at the ring target's gate (60.9 ps at TT on the extraction) stands in the tap
buffer's row, as in the trial above; here the later sessions found no clock pin over the mark.
The one pin over 280 ps in the capture and shift sessions is the ``scan_out[10]`` port (343.7 ps),
whose driver stands 190 um from the port. The func session read 319.1 ps there on the extraction,
made the driver a ``BUFx24`` and then read 233.6 ps; the later sessions time the net on its
placement estimate, since its driver changed. The ECO route went through 1,124, 61,
29 and 0 violations (13:00 to 14:09), with no antenna violation.

The threshold swaps (``power.rpt``):

.. code-block:: text

   func: 19908 LVT cells to RVT, 1330 kept (setup slack under 60.0 ps), 51 kept (slew over 200.0 ps), 442 kept (port register), 63 kept (clock tree), 16 kept (clock controller, gate or tie)
   func: round 1, 146 endpoints fail, 1932 swaps undone, first max u_fft_inverse.u_lanes.u_twiddle_2.g_lane[0].u_multiplier.a_real[19]$_DFF_P_/D -226.2 ps
   func: round 2, 1 endpoints fail, 30 swaps undone, first max u_dac_output.clip_count[1]$_SDFF_PN0_/D -9.9 ps
   func: 17946 cells swapped, 1962 undone here, SLVT share 0.65%, ...
   after func: SS setup 8.6 hold 24.6 ps; TT setup 183.2 hold 15.7 ps; FF setup 265.1 hold 8.2 ps;
   func: power at TT, default activity: ... leakage 1.7877 to 1.7491 mW, total 289.867 to 287.856 mW
   after shift: SS setup 434.8 hold 24.6 ps; TT setup 610.1 hold 15.7 ps; FF setup 707.7 hold 8.2 ps;

The closure round (``closure.rpt``) found nothing to mend on the extracted database: no clock
pin over the mark, no pin over 280 ps after one driver was sized up in func, and no chain to
mend.

.. code-block:: text

   before func: SS setup 8.6 tns 0.0 hold 24.6 tns 0.0 ps; TT setup 183.4 tns 0.0 hold 15.7 tns 0.0 ps; FF setup 264.9 tns 0.0 hold 8.2 tns 0.0 ps; cells 137474
   func: 0 long net repeaters, 0 clock repeaters, 0 scan chains mended
   func: 1 pins within 40 ps of the slew limit, 1 drivers sized up, 0 pins left, worst 0.0 ps
   after shift: SS setup 434.8 tns 0.0 hold 24.6 tns 0.0 ps; TT setup 610.1 tns 0.0 hold 15.7 tns 0.0 ps; FF setup 707.7 tns 0.0 hold 8.2 tns 0.0 ps; cells 137474
   route: 1 clock nets with wires along the corridor, 0 given new guides by hand (clknet_dsp_clk0111101011_level9)
   route: 0 clock nets with guides along the corridor, 1 nets routed globally again (clknet_dsp_clk0111101011_level9)
   route: 0 clock nets with guides along the corridor after it

A dsp_clk leaf net had wires along the corridor on M5 or M7 after the ECO route, although the ECO
route had found no clock guides there after its global route; the closure made it anew and routed
it again with the band closed.

The final stage and the GDS followed (16:09 to 16:11), 5 hours 51 minutes after the clone, and
``make signoff`` started its steps side by side. The congestion check passed (corridor mean usage
71.0% over all layers, no cell over 100%), and so did the corridor check:

.. code-block:: text

   stubs under 1.0 um on M5/M7: 22, 4.428 um
   routed clock wire: 962 nets, 28040.4 um
   PASS clock crosses the corridor on M6 only

The session ended while the sign-off command, the clock check and the DFT check ran (lock, size,
placement, structure, design and grid had passed), so Q10 has no verdict. The layout picture of
its ``final.odb`` is ``runs/q10_final.png``.

Run Q11: a clean build of commit b2ef619
----------------------------------------

Q11 is a clean clone of commit b2ef619 (the clock repeater rule of the trial above) with the
locked files beside it, built with ``make signoff THREADS=12 SIGNOFF_THREADS=12
SIGNOFF_FLAGS=--record`` from 11:42, beside Q10. Its netlist and its databases up to ``place.odb``
are byte for byte Q10's. From the clock stage on they differ (one cell more after the clock
stage's hold repair, 137,376 cells after the repair stage; the build ran at 12 threads and Q10
at 14, and which of the two made the difference has not been tried). Global routing had no
overflow and read -30.3 ps before its repair, the repair stage ended at +9.4 ps at SS, and detailed
routing ended with 0 violations (12:47 to 14:02, beside Q10's ECO route).

The ECO sessions:

.. code-block:: text

   before func: SS setup -38.7 tns -38.7 hold 15.3 tns 0.0 ps; TT setup 182.8 ... FF setup 267.7 tns 0.0 hold -0.0 tns -0.0 ps; cells 137376
   func: clknet_u_ring_port.gated_clk_tap: repeater eco_clock_repeater_clknet_u_ring_port_gated_clk_tap at (104.4 154.6) um takes 1 of its 2 loads
   func: 5 long net repeaters, 2 clock repeaters, 0 scan chains mended
   func: 59 pins within 40 ps of the slew limit, 18 drivers sized up, 21 pins left, worst 309.6 ps
   after func: SS setup 5.1 tns 0.0 hold 22.3 tns 0.0 ps; TT setup 182.8 ... FF setup 267.7 tns 0.0 hold 8.1 tns 0.0 ps; cells 137416
   after capture: SS setup 5.2 tns 0.0 hold 22.3 tns 0.0 ps; ... FF setup 267.6 tns 0.0 hold 8.1 tns 0.0 ps; cells 137416
   after shift: SS setup 446.4 tns 0.0 hold 11.1 tns 0.0 ps; ... FF setup 713.3 tns 0.0 hold 8.1 tns 0.0 ps; cells 137427
   route: 1 clock nets with wires along the corridor, 1 given new guides by hand (clknet_u_ring_target.gated_clk_tap)

The clock repeater of the ring port's gate stands half way to the gate, and no later session
found a clock pin over the mark. The ECO route went through 940, 33, 21 and 0 violations (14:27 to
15:38).

The threshold swaps' sessions ended at 16:11:

.. code-block:: text

   func: 19951 LVT cells to RVT, 1277 kept (setup slack under 60.0 ps), 61 kept (slew over 200.0 ps), ...
   func: round 1, 165 endpoints fail, 2079 swaps undone, first max u_fft_inverse.u_lanes.u_butterfly_2.g_lane[1].g_output_register.result_held[21]$_DFF_P_/D -232.6 ps
   func: round 2, 2 endpoints fail, 53 swaps undone, first max u_dac_output.clip_count[1]$_SDFF_PN0_/D -9.2 ps
   func: 17819 cells swapped, 2132 undone here, SLVT share 0.65%, ...
   after func: SS setup 4.4 hold 23.6 ps; TT setup 182.7 hold 15.2 ps; FF setup 266.1 hold 8.1 ps;

The session ended in the stage's check sessions, before ``power.odb`` was written, so Q11 has no
verdict.

What is open
------------

- Release 2.0 is not signed off. Q9 passed the sign-off command (SIGNOFF PASS with
  ``--record``), but it was made in steps across commits 8541fdc, 5b9b67e, 9c06867 and f2e2383
  (README, section Rebuilding a release), so it is not the release's sign-off.
- The clean builds Q10 (commit e2ddbf4) and Q11 (commit b2ef619) have not ended: the session
  ended Q10 in its sign-off steps and Q11 in its threshold swap stage. ``make signoff`` started
  again in the same clone goes on from the stage that stopped.
- The release bars (``signoff run --release``) have run on no release 2.0 build.
- The databases of Q5's ECO and swap stages, which Q9 kept, were made before commit f2e2383, by
  sessions that timed every net without extraction with pin loads alone (run Q7, above).
- From the breakdown the gated ports are worth 11.17 mW and the unit gates about 0.55 mW, an
  estimate.
- The scan enable tree groups leaves into branches by x alone (branch 16 reached from y = 2 to
  212 um), and the clock tree does not split a leaf of fewer than eight registers however far it
  reaches (a ring target leaf reached 28 um across and 41 um down the band). Both rely on the
  closure's repeaters for the slew limits.
- The slew of long update engine nets after routing (Q1, above): placement and global route repair
  slew 15% under the limit from commit 8541fdc on, and in Q5 no update engine pin was over the
  limit at sign-off.
- Cell power recovery is now the LVT to RVT swaps alone (specification, section Cell power
  recovery). In Q5 they swapped 17,814 cells, 14,006 of them scan flops. The timer's own estimate
  at TT with default activity fell from 289.998 to 288.004 mW, of which leakage 1.7876 to 1.7493
  mW. Q5's sign-off run read 140.69 mW (run Q5, above).
