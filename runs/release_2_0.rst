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

What is open
------------

- No release 2.0 build has reached sign-off, so the power figure, the slack of every mode and the
  project's clock, congestion, corridor and dft checks of release 2.0 are not measured. From the
  breakdown the gated ports are worth 11.17 mW and the unit gates about 0.55 mW, an estimate.
- The slew of long update engine nets after routing (Q1, above) needs a fix before the ECO, for
  example a margin on ``repair_design`` in placement.
- Cell power recovery is in the flow from commit 9814ddd on: downsizing in
  the repair stage's SS session with FF hold repaired again in every mode, and LVT to RVT swaps
  after the ECO route with a check of every mode (specification, section Cell power recovery). It
  was measured only on release run R12's databases (0.86 and 1.03 mW, our own estimates) and has
  not yet run in a release 2.0 build. 14,760 of the 18,874 swaps there were scan flops, which
  carry about 90% of the swaps' saving.
