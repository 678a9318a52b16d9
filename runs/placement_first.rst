First placed runs at 1.0 GHz
============================

Each run took the whole RTL through ``make place``: synthesis, the floorplan with scan replacement,
the power grid, scan stitching, timing-driven global placement, repair and detailed placement. Timing
is at SS 0.63 V 100 C with 5% derates, 30 ps of dsp_clk setup uncertainty and ideal clocks, read
from ``build/iqpc_slice/place_timing.rpt``. The floorplan starts at 52.0% utilization.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - Run
     - Change
     - Cells (synthesis)
     - Core (um)
     - dsp_clk WNS (ps)
     - Utilization after placement
   * - P1
     - Booth carry-save multiplier, ABC delay target 1000 ps
     - 109,766
     - 168.9 x 219.2
     - -193.7
     - 55%
   * - P2
     - Same RTL, ABC delay target 750 ps
     - 109,766
     - 168.9 x 219.2
     - -76
     - 55%
   * - P3
     - RTL with the ring target's field merge rewritten
     - 109,196
     - 168.9 x 219.2
     - -61.7
     - 54.4%
   * - P4
     - Kogge-Stone adders in synthesis
     - 112,080
     - 169.9 x 220.9
     - -10.9
     - 54%
   * - P5
     - Scan ports held in func mode (below)
     - 112,080
     - 169.9 x 220.9
     - +5.3
     - 54%

The first synthesis, before the multiplier was rewritten, had 136,599 cells and a core of
183.9 x 239.2 um, and was not placed to the end. A run between P2 and P3 on slightly older RTL gave
-30.4 ps, so about 30 ps of the differences between P2 and P3 is the spread of placement itself.

P1 and P2 differ only in ABC's delay target. ABC sees no wires, derates, uncertainty or setup time,
so a target of 1000 ps left about 200 ps to the placed netlist. A target of 750 ps gave less area
as well.

Diagnosis of P3
---------------

All 15 failing dsp_clk endpoints of P3 lay in the second butterfly of the inverse transform's lanes.
The worst path ran from the twiddle multiplier's output register through the 23-bit add of the
butterfly to its delay register, and the add was a ripple carry of 20 majority gates in a row:

.. code-block:: text

   Startpoint: u_fft_inverse.u_lane1.u_twiddle_2.data_out[1]$_DFF_P_
   Endpoint:   u_fft_inverse.u_lane1.u_butterfly_2.delay[0][21]$_DFF_P_
       2    2.0   19.5   40.4  515.2 v _105763_/Y (MAJx2_ASAP7_75t_L)
       2    1.8   18.5   37.0  552.2 v _105764_/Y (MAJx2_ASAP7_75t_L)
       ...
                            1008.0   data arrival time
                             946.3   data required time
                             -61.7   slack (VIOLATED)

Yosys maps every adder to a ripple carry unless it is told otherwise. For P4 the synthesis script
maps adders with the Kogge-Stone carry network of the Yosys library. The cell count rose by 2.6% and
the cell area by 1.3%. P4 met the target of the trial netlist, a worst dsp_clk slack no worse than
5% of the period.

P3 also showed the scan chain ends timed against scan_clk in func mode, at -1,296 ps, and P4 the
scan inputs of the first flop of each chain, at -1,029 ps. The chains do not shift in func and
capture mode. A false path on ``scan_in`` left the scan inputs of those flops as unconstrained
endpoints, which the flow rejects, so in those modes the constraints now hold ``scan_in`` at 0 by
case analysis, as the test controller does, and give ``scan_out`` a false path. Shift mode times
both against scan_clk. P5 is the same netlist placed with these constraints:

.. code-block:: text

   worst_setup_slack dsp_clk 5.3 ps
   worst_setup_slack mon_clk 520.1 ps
   worst_setup_slack ring_clk 5172.6 ps
   worst_setup_slack scan_clk 9484.9 ps
   tns 0.0 ps
   Design area 20349 um^2 54% utilization.

Every clock meets setup after placement at SS in func mode. ``check_setup`` is clean, and the
layout picture in ``runs/place.png`` is of P5.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passed on P5 (utilization 54.2%, 13 macros placed and oriented,
757 ports on their sides, every supply pin connected, 17,115 scan flops, eight dsp_clk chains of
2,040 flops, signal layers M2 to M7). On a scratch copy with X-low turned to R0 and
``samp_data[3]`` moved to the east edge it failed with exit status 1. ``signoff run --early`` on
P5 passed lock, placement (taps), exceptions, constrained and sdc in all three modes.

Not checked
-----------

Hold, the fast corner, the shift and capture modes, clock trees, routing and power were not run.
The figures come from the flow's own OpenSTA report, not from ``signoff``.
