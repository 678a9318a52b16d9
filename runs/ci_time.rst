CI time of releases 1.0 and 1.1
===============================

CI aims at 20 minutes. These are the measurements taken while the flow's stages were release 1.0's
and could not change.

The CI run of the latest landing of release 1.0 took 1,337 s, 137 s over the 20-minute aim. Release
1.1's CI runs the patched design's function checks beside release 1.0's, and moves the early
sign-off check from after global placement to beside it, on the scan database. CI's runs took 1,318
s at commit 30f114f and 1,262 s at commit 16681df, the first with the function checks at a lower
priority (``nice``) than the flow. CI reports only its total. A ``make ci`` of commit 8e53521 in a
clean clone on an otherwise idle machine (CI's commands, empty HOME) took 1,237 s: the function job
ended after 492 s, and the flow job is the whole critical path, with synthesis 214 s, floorplan 24
s, power grid 145 s, scan 151 s and global placement with the floorplan check about 770 s. That
commit gave the flow 14 threads in place of 8; global placement on 8 threads alone on the machine
then took 662 s and wrote the same database, so the extra threads bought nothing and were taken
back. A second such ``make ci``, of a trial change on commit 067ca5b (not committed) that gave the
function checks 12 jobs in place of 24, with the flow on 8 threads, took 1,215 s: synthesis 220 s,
power grid 152 s, scan 132 s, global placement with the check 685 s, the function job 623 s. Fewer
function jobs thus did not speed the single-threaded stages, and that change is not kept. The early
sign-off checks now run at the function checks' priority beside global placement (not measured
apart). The flow's stages are release 1.0's and stay unchanged, so the aim stays open, 62 s over at
16681df.

Release 2.0
-----------

We timed the flow job's stages one command at a time on commit 50933ec, with copies of its netlist
and of the floorplan, power grid and scan databases kept as the inputs for every comparison. Runs
used 4 threads (``THREADS=4``) unless stated. Other jobs kept the machine's load at 12 to 17 on 15
cores, so a single figure varies by 10 to 20%, and each before and after pair below ran side by
side. Every change kept the stage's output byte for byte: the netlist, and the floorplan, power
grid, scan and global placement databases.

.. list-table:: Paired runs of the changed stages
   :header-rows: 1

   * - Stage
     - Netlist
     - Before (s)
     - After (s)
     - Database
   * - Floorplan
     - 50933ec, first pair
     - 15.7
     - 8.9
     - identical
   * - Floorplan
     - 50933ec, second pair
     - 20.8
     - 12.4
     - identical
   * - Floorplan
     - working tree with clock gates (110,044 cells)
     - 24.5
     - 12.1
     - identical
   * - Power grid
     - 50933ec, first pair
     - 124.3
     - 93.6
     - identical
   * - Power grid
     - 50933ec, second pair
     - 129.5
     - 99.2
     - identical
   * - Power grid
     - working tree with clock gates
     - 125.1
     - 112.5
     - identical

Floorplan. The stage read the 18 Liberty files of the SS corner, which took 11.4 s of its 24 s,
and used none of them. The only trace they leave in the database is on the three macro masters,
which the macro views mark as sequential with clock pins of type CLOCK. The stage now reads only
the three macro views. Without any view the DEF was the same but the database was not, since the
macro flags were missing.

Power grid. ``pdngen`` takes 1.6 s. The two ``check_power_grid`` calls took 51 s and 82 s of the
143 s stage. Each supply's rails carry M1 to M2 via rows with 1.71 million cuts in all (the 139
rows that span the core hold 4,719 cuts each), and the check builds its network from them
(``psm::IRNetwork::mergeNodes``, ``Connection::compare`` and the allocator lead the profile). The
``-floorplanning`` option took as long (43 s and 75 s). The second check is the slow one whichever
net comes first (VSS first gave 51 s and 72 s). Dropping the first net's network between the
checks with ``psm::clear_solvers`` gives 43 s and 42 s in place of 44 s and 71 s.

Scan. The first placement by wire length takes 132 s of the 136 s stage (37 s of conjugate
gradient initial placement, the rest in 389 Nesterov iterations). The chain ordering and the
scan enable tree take under 2 s together, and the flop replacement inside the floorplan stage
2.7 s. The placement orders the chains and is the start of global placement, so no setting of it
can change without changing every later stage. The stage used 1.6 cores on average on 4 threads.
Nothing was changed.

Synthesis. Yosys's own table gives 76 to 83 s in 54 ``opt_clean`` calls, 51 to 55 s in 95
``opt_expr`` calls and 44 to 53 s in ``abc``. By command, the fine script takes 54 s, ``abc`` 44 to
60 s (46 s of it in ABC itself, mostly ``dc2`` with 13 s, ``&dch`` with 12 s and ``&nf`` with 7 s),
the ``opt`` after flop mapping 20 to 28 s and the three ``opt`` runs of the coarse part 25 s. The
calls are the iterations of these scripts over the flat design, and they do real work. Leaving out
the ``opt`` after flop mapping gave 131 more cells. Leaving out the second ``opt`` of the coarse
part, or the one after ``share``, gave 112,576 and 112,573 cells against 112,754 (11.0 and 4.8 um2
less) and saved about 9 s and 4 s. Those netlists are not proved equivalent and would move every
later stage for a gain inside the noise, so they are not taken. Removing the ``src`` attributes kept
the netlist and saved no measurable time. The synthesis script is unchanged.

Allocator. Yosys and OpenROAD spend much of their time in the C library's allocator, and with
jemalloc (Debian package libjemalloc2, preloaded) every stage wrote the same files byte for byte.
This needs a change of the Makefile and of the CI script, which we have not made.

.. list-table:: Stages with jemalloc preloaded
   :header-rows: 1

   * - Stage
     - C library allocator (s)
     - jemalloc (s)
     - Output
   * - Synthesis, runs in sequence
     - 206 and 211
     - 175 and 184
     - identical netlist
   * - Power grid with the change above, runs in sequence
     - 94 to 109
     - 72
     - identical database
   * - Scan, runs in sequence
     - 109 and 135
     - 112
     - identical database
   * - Global placement, 2 threads, side by side
     - 618.5
     - 520.1
     - identical database

Power grid check beside scan. The two checks take about 35 s each with jemalloc and depend on the
power grid database only. In a trial, a power grid stage without the checks took about 8 s, and
the two checks ran beside the scan stage, each in a session of its own. Power grid and scan then
took 107 s together (scan on 2 threads) against 184 s in sequence, with the same databases. A
check that fails stops the make. This also needs a change of the Makefile, which we have not made.

Global placement. We ran global placement on our own scan database of 50933ec with the flow's
script, and timed each phase from its log. One timing-driven step, at iteration 0, takes 85% of
the run. The scan stage leaves the placement at an overflow of 0.149, below both of the step's
overflow points, so the step runs at once, and the second one never runs. Within it, the buffer
rebuild that follows ``repair_design`` (7,402 buffers removed, 10,225 inserted over 110,706 pins)
is the largest part.

.. list-table:: Phases of global placement
   :header-rows: 1

   * - Phase
     - 4 threads (s)
     - 2 threads (s)
     - 2 threads, jemalloc (s)
   * - Session, pass-through placement, set-up
     - 27
     - 22
     - 24
   * - Timing before repair
     - 36
     - 45
     - 44
   * - ``repair_design`` (4,629 buffers)
     - 23
     - 20
     - 18
   * - No output, before the buffer rebuild
     - 96
     - 91
     - 96
   * - Buffer rebuild
     - 481
     - 382
     - 281
   * - Worst slack
     - 12
     - 11
     - 11
   * - Nesterov iterations to overflow 0.1 (296)
     - 72
     - 47
     - 46
   * - Whole run
     - 748
     - 619
     - 520

The 4 thread run ran at another time and under more load. On 2 and 4 threads the database is the
same byte for byte, and the runs used 1.1 to 1.2 cores on average, so more threads buy little.
For the timing estimate each database was legalized with ``detailed_placement`` and timed with
``estimate_parasitics -placement`` at SS in func mode, after the flow's own session procedures.
Since the variants without kept buffers then fail on slew, each was also timed after a
``repair_design`` before legalization, as the placement stage does.

.. list-table:: Global placement options (4 threads)
   :header-rows: 1

   * - Options added
     - Time (s)
     - Legalized HPWL (um)
     - WNS (ps)
     - TNS (ns)
     - After ``repair_design``, WNS (ps)
     - After ``repair_design``, TNS (ns)
   * - none, as in the flow
     - 748
     - 560,550
     - -138.2
     - -7.6
     - -51.4
     - -1.5
   * - ``-timing_driven_nets_percentage 5``
     - 627
     - same database
     - -138.2
     - -7.6
     - 
     - 
   * - ``-keep_resize_below_overflow 0``
     - 795
     - 562,241
     - -6,931.0
     - -12,744
     - -1,522.4
     - -398.3
   * - without ``-timing_driven``
     - 78
     - 555,981
     - -6,545.5
     - -12,898
     - -1,522.2
     - -450.0

A virtual step (``-keep_resize_below_overflow 0``) still runs the whole repair and buffer rebuild,
then throws the buffers away, so it takes as long and leaves the placement 1.5 ns worse. Without
timing-driven mode the placement takes 78 s, but after the same repair the worst slack is -1,522 ps
against -51 ps and the HPWL after repair is 4.7% longer (586,894 um against 560,603 um). A smaller
net percentage only changes the net weights, which here left the database the same. We did not run
other reweight overflow points. By the log, any point above 0.149 runs the same single step at once,
and points below 0.1 never run it, which is the run without timing-driven mode. We therefore propose
no change of the global placement options. Jemalloc is the one measured way to shorten it, by about
100 s, with the same database. The spare cell stage that now runs before global placement was not in
these runs.

We estimate the effect on CI from these figures, without a CI run. The two changes made save about
40 s of the flow job (floorplan about 10 s, power grid about 30 s), which alone brings CI from
1,262 s to near 1,220 s. Jemalloc would save about 30 s in synthesis, 25 s in the power grid and
100 s in global placement, and the checks beside scan the remaining 60 to 70 s of the power grid,
for about 250 s more. Not measured were a whole ``make ci``, a run on 8 threads as in CI, and the
function job.

Whole CI run at commit d4a5739
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The allocator preload, the floorplan change and the grid checks beside scan went in at commit
d4a5739. A ``bash .ci/run`` of a clean clone of that commit, with the locked files beside it,
``CI=true`` and an empty HOME, took 834 s and ended in ``ci: 2 passed, 0 failed``. The machine
also ran a routing session on 8 threads and other work at the time, so the figure is not one of an
idle machine. Mutants were the longest step of the function job (756 s).

The landing of commit f3f6a53, which holds these changes, passed CI in 823 s, within the
20-minute aim, so the CI time no longer stands in the pending list.
