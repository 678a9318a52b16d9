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
