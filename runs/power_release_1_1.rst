Power of release 1.1
====================

Release 1.1 draws 154.2 mW at TT on the sustained workload. Release 2.0 must bring that to at most
143 mW, so we took the figure apart by kind, by unit and by macro port, and checked the plan's
estimates against it (architecture plan, section Release 2.0: power recovery on a new build).

The data come from release run R12's sign-off of the ECO at commit 16681df, whose databases are byte
for byte those of ECO run D2 (``build/signoff/dac_clips`` in R12's clone, SIGNOFF PASS with
``--release``). Power is the command's, at the TT corner in func mode with TT parasitics, on the
activity of the bench run ``test=workload``. No power window is set, so the figures cover the whole
run of 3,958.3 ns, which holds the steady stream (369 ns to 3,121 ns) and the start and end of the
run. The macro views are the kit's abstract SRAM models, so every figure that contains them is an
estimate, as the command's own note says. Glitch power is left out, since the activity comes from a
simulation without cell delays.

Every table below is written by ``scripts/power_breakdown.py``:

.. code-block:: text

   python3 scripts/power_breakdown.py <R12 clone>/build/signoff/dac_clips power.rst

It reads ``power/instances.tsv``, ``activity/activity.tcl``, ``report.json``, the command's macro
Liberty files ``power/macro*.lib`` and ``layout/final.odb`` (through ``openroad -python``), and the
specification's per-macro figures from ``signoff/iqpc_slice.limits.toml``. It ran in 35 s and
exited 0.

How cells are classed
---------------------

The command splits ``power_mw`` into ``macro_power_mw``, ``clock_power_mw``,
``sequential_power_mw`` and ``combinational_power_mw``, and its ``power/clocks.tcl`` shows how. An
instance is sequential when the timer's ``all_registers`` lists it, which takes in the 13 macros,
and it is clock when any of its output pins carries a clock. We class the rows of
``instances.tsv`` from the netlist of ``final.odb`` by rules of our own and compare the sums.

- Macro views are the 13 instances whose cell has a figure under ``[power] macro_mw`` in the limits.
  The script stops if a block master of the database has none.
- The clock network is every cell, other than a flop, latch or macro, with an input on a net that is
  reached from a clock port (``dsp_clk``, ``mon_clk``, ``ring_clk``, ``scan_clk``) through such
  cells. This takes in the OCC gates and multiplexers, the engine's gate and every clock buffer.
- Sequential cells are the kit's flops and latches outside the clock network (17,173 cells).
- Combinational cells are all the rest, fill, decap and tap cells included.

We compared our sets once with the group lines that ``clocks.tcl`` printed in the command's log. The
clock sets are equal (942 cells), and the command's 17,186 sequential lines are our 17,173 flops
and the 13 macros, whose power ``sequential_power_mw`` leaves out. A first version of the clock
rule took only the drivers of clock nets and missed the 17 dummy loads that clock tree synthesis
leaves with an open output (``clkload0`` to ``clkload16``), 0.016 mW in all. With the rule above,
every kind, the total and the leakage agree with ``report.json`` to within 0.0005 mW. The script
prints any difference and exits non-zero when one is over 0.1 mW.

The specification's per-macro figures are not a row of ``instances.tsv``. ``macro_power_mw``
(87.814 mW) less the 13 views' own rows (65.814 mW) leaves 22.000 mW, and the limits give
8 x 2 mW for ``fakeregfile_64x64``, 1 x 2 mW for ``fakeram7_128x64`` and 4 x 1 mW for
``fakeregfile_32x46``, 22 mW. The command therefore adds each macro's figure once to its view
power, and ``macro_power_mw`` is the views plus 22 mW.

A cell with a hierarchical name (``u_unit.name``, every flop and macro and the kit cells that the
RTL instantiates) belongs to that unit, and to its sub-unit when the name has one. Synthesis and the
flow name their cells ``_NNNNN_``, ``placeNNNN``, ``holdNNNN``, ``wireNNN``, ``rebufferNN``,
``clkbuf_...`` and so on. Such a cell is attributed through the netlist. We follow its output nets
forward level by level until a level reaches named cells, and take the unit that holds most of them
(ties go to the first name in order). A cell whose fan-out reaches only output ports is traced back
through its inputs in the same way. A clock network cell goes to the unit that holds at least 75% of
the flops and macros that it clocks, and otherwise to a line of its own, the shared clock tree (212
cells, 3.582 mW, trunk and branch buffers). The 155,629 fill, decap and tap cells have no signal
pins and stand on their own line with no power. No cell was left unattributed.

Breakdown
---------

Power by kind
~~~~~~~~~~~~~

Power in mW at TT over the whole workload run (3958.3 ns). Command is the sign-off's own split in
report.json, Summed the rows of power/instances.tsv in our classes. The command gives the views and
the per-macro figures together as macro_power_mw (87.814), so the two rows split it, the per-macro
row's Summed being 1 x 2 (fakeram7_128x64) + 4 x 1 (fakeregfile_32x46) + 8 x 2 (fakeregfile_64x64) =
22 mW from the limits. Leakage (1.795 mW, command 1.795) is inside the groups. Clocks traced:
dsp_clk, mon_clk, ring_clk, scan_clk.

=================================  ======  ========  =========  =======  =======  =======  ==========
Kind                                Cells  Internal  Switching  Leakage  Command   Summed  Difference
=================================  ======  ========  =========  =======  =======  =======  ==========
macro views                            13    64.043      0.095    1.676   65.814   65.814      +0.000
specification's per-macro figures      13     0.000      0.000    0.000   22.000   22.000      +0.000
clock network                         942     7.359      6.041    0.056   13.457   13.457      +0.000
sequential                          17173    22.690      3.336    0.045   26.072   26.072      +0.000
combinational                      270271    12.407     14.471    0.017   26.896   26.896      +0.000
total                              288399   106.499     23.944    1.795  154.238  154.238      +0.000
=================================  ======  ========  =========  =======  =======  =======  ==========

Standard cells by origin and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power in mW of every cell but the macros, by how the cell's name shows where it came from.

================================  ======  ======  ======  ======  =======  ======
Origin                             Cells     RVT     LVT    SLVT  Leakage   Total
================================  ======  ======  ======  ======  =======  ======
RTL-named (registers, kit cells)   17570   0.000  26.072   0.000    0.045  26.072
synthesis                          92352  16.871   0.959   0.000    0.013  17.830
clock network                        942   0.004   0.229  13.224    0.056  13.457
timing repair buffers              10962   7.545   0.000   0.000    0.001   7.545
hold buffers                        9208   1.244   0.000   0.000    0.000   1.244
other flow cells                    1723   0.009   0.267   0.000    0.003   0.277
fill, decap and tap               155629   0.000   0.000   0.000    0.000   0.000
================================  ======  ======  ======  ======  =======  ======

Power by unit
~~~~~~~~~~~~~

Power in mW. A cell with a hierarchical name (u_unit.name) belongs to its unit. A synthesis-made or
flow-made cell (By netlist) goes to the unit that holds most of the named cells at the first level
of its fan-out that reaches any (or of its fan-in when the fan-out reaches only output ports). A
clock buffer goes to the unit that holds at least 75% of the registers and macros it clocks, and
otherwise to the shared clock tree. Unattributed: 0 cells, 0.000 mW.

================================================  ======  ==========  ======  =========  =====  ==========  =============  =======  ======
Unit                                               Cells  By netlist   Views  Per-macro  Clock  Sequential  Combinational  Leakage   Total
================================================  ======  ==========  ======  =========  =====  ==========  =============  =======  ======
u_fft_inverse                                      45656       39374  11.032      2.000  4.371      11.766         11.612    0.291  40.781
  u_fft_inverse.u_lane0                            19560       16784   0.000      0.000  2.100       5.252          4.791    0.015  12.143
  u_fft_inverse.u_lane1                            19597       16854   0.000      0.000  2.016       5.231          4.895    0.015  12.142
  u_fft_inverse.u_lane1_delay                        167         118   5.517      1.000  0.044       0.000          0.046    0.129   6.607
  u_fft_inverse.u_lane0_delay                        167         118   5.516      1.000  0.044       0.000          0.045    0.129   6.604
  u_fft_inverse.u_split_multiplier                  5254        4865   0.000      0.000  0.166       0.749          1.636    0.002   2.551
  u_fft_inverse.(own)                                911         635   0.000      0.000  0.000       0.535          0.199    0.001   0.735
u_fft_forward                                      34896       30136  11.019      2.000  2.972       8.759          8.758    0.282  33.508
  u_fft_forward.u_lane1                            14025       12073   0.000      0.000  1.430       3.670          3.310    0.011   8.409
  u_fft_forward.u_lane0                            14206       12252   0.000      0.000  1.361       3.674          3.238    0.010   8.274
  u_fft_forward.u_lane1_delay                        138          65   5.510      1.000  0.044       0.000          0.028    0.129   6.582
  u_fft_forward.u_lane0_delay                        138          65   5.510      1.000  0.044       0.000          0.026    0.129   6.579
  u_fft_forward.u_radix_multiplier                  5062        4682   0.000      0.000  0.074       0.796          1.918    0.002   2.788
  u_fft_forward.(own)                               1327         999   0.000      0.000  0.018       0.619          0.239    0.001   0.876
u_bin_buffer                                         788         710  22.057      8.000  0.179       0.126          0.638    0.516  31.001
  u_bin_buffer.u_x_high                              126         125   5.513      2.000  0.046       0.000          0.160    0.129   7.719
  u_bin_buffer.u_x_low                               127         126   5.515      2.000  0.045       0.000          0.153    0.129   7.712
  u_bin_buffer.u_y_high                              134         133   5.514      2.000  0.044       0.000          0.141    0.129   7.699
  u_bin_buffer.u_y_low                               120         119   5.515      2.000  0.044       0.000          0.131    0.129   7.690
  u_bin_buffer.(own)                                 281         207   0.000      0.000  0.000       0.126          0.054    0.000   0.180
u_coefficient_store                                  369         358  11.054      4.000  0.089       0.011          0.020    0.258  15.175
  u_coefficient_store.u_c_high                       177         176   5.526      2.000  0.044       0.000          0.018    0.129   7.589
  u_coefficient_store.u_c_low                        139         138   5.527      2.000  0.045       0.000          0.001    0.129   7.573
  u_coefficient_store.(own)                           53          44   0.000      0.000  0.000       0.011          0.001    0.000   0.013
u_overlap_buffer                                     608         438   5.511      2.000  0.044       0.132          0.101    0.129   7.788
  u_overlap_buffer.u_ram                             220         131   5.511      2.000  0.044       0.000          0.050    0.129   7.606
  u_overlap_buffer.(own)                             388         307   0.000      0.000  0.000       0.132          0.051    0.000   0.183
u_capture_memory                                     234         169   4.969      2.000  0.023       0.000          0.057    0.129   7.049
u_correction                                       22297       20337   0.000      0.000  1.187       2.993          2.426    0.012   6.606
  u_correction.u_direct_low                         5303        4843   0.000      0.000  0.342       0.772          0.970    0.003   2.084
  u_correction.u_direct_high                        5256        4796   0.000      0.000  0.201       0.769          0.915    0.002   1.885
  u_correction.u_image_low                          5222        4762   0.000      0.000  0.376       0.615          0.204    0.003   1.195
  u_correction.u_image_high                         5236        4776   0.000      0.000  0.268       0.617          0.153    0.003   1.038
  u_correction.(own)                                1280        1160   0.000      0.000  0.000       0.220          0.185    0.001   0.405
u_rx_passthrough                                    3164        2652   0.000      0.000  0.436       1.264          2.658    0.003   4.358
(clock tree shared)                                  212         212   0.000      0.000  3.582       0.000          0.000    0.012   3.582
u_update_engine                                    19044       16541   0.170      2.000  0.066       0.056          0.380    0.157   2.673
  u_update_engine.u_scratch                          128         127   0.170      2.000  0.000       0.000          0.000    0.129   2.171
  u_update_engine.(own)                            12219       10373   0.000      0.000  0.050       0.041          0.314    0.021   0.406
  u_update_engine.u_multiplier                      5265        4805   0.000      0.000  0.011       0.010          0.066    0.005   0.087
  u_update_engine.u_cordic                          1424        1229   0.000      0.000  0.003       0.004          0.000    0.002   0.007
  u_update_engine.u_clock_gate                         8           7   0.000      0.000  0.002       0.000          0.000    0.000   0.002
u_ring_target                                       1770        1470   0.000      0.000  0.282       0.378          0.055    0.002   0.715
u_capture_control                                    783         577   0.000      0.000  0.167       0.303          0.087    0.001   0.557
  u_capture_control.(own)                            625         465   0.000      0.000  0.157       0.252          0.084    0.001   0.493
  u_capture_control.u_marker_synchronizer             48          34   0.000      0.000  0.011       0.015          0.003    0.000   0.028
  u_capture_control.u_done_synchronizer               50          36   0.000      0.000  0.000       0.016          0.000    0.000   0.016
  u_capture_control.u_request_synchronizer            47          33   0.000      0.000  0.000       0.015          0.000    0.000   0.015
  u_capture_control.u_monitor_reset_synchronizer       5           3   0.000      0.000  0.000       0.002          0.000    0.000   0.003
  u_capture_control.u_dsp_reset_synchronizer           8           6   0.000      0.000  0.000       0.002          0.000    0.000   0.002
u_ring_node                                         2144        1537   0.000      0.000  0.030       0.125          0.029    0.002   0.184
u_dac_output                                         404         368   0.000      0.000  0.000       0.061          0.073    0.000   0.134
u_ring_port                                          288         221   0.000      0.000  0.019       0.078          0.000    0.000   0.097
u_occ_dsp                                             32          22   0.000      0.000  0.005       0.007          0.000    0.000   0.012
u_occ_mon                                             42          32   0.000      0.000  0.005       0.006          0.000    0.000   0.011
u_dsp_reset                                            6           4   0.000      0.000  0.000       0.002          0.000    0.000   0.003
u_mon_reset                                            5           3   0.000      0.000  0.000       0.002          0.000    0.000   0.002
u_ring_reset                                           6           4   0.000      0.000  0.000       0.000          0.000    0.000   0.000
u_ring_clock_mux                                       3           1   0.000      0.000  0.000       0.000          0.000    0.000   0.000
u_occ_program                                         19          15   0.000      0.000  0.000       0.000          0.000    0.000   0.000
(no signal pins: fill, decap, tap)                155629      155629   0.000      0.000  0.000       0.000          0.000    0.000   0.000
unattributed                                           0           0   0.000      0.000  0.000       0.000          0.000    0.000   0.000
================================================  ======  ==========  ======  =========  =====  ==========  =============  =======  ======

Macro ports
~~~~~~~~~~~

Clock rate is half the clock pin's toggle rate and High % the enable's duty, both over the whole
workload run. Clock pin mW is the views' charge per rise and fall (fakeram7_128x64 clk 1.345 pJ,
fakeregfile_32x46 rclk 1.345 pJ, fakeregfile_32x46 wclk 1.345 pJ, fakeregfile_64x64 rclk 1.345 pJ,
fakeregfile_64x64 wclk 1.345 pJ) times the pin's toggle rate, and Idle part mW is that times the
share of time the enable is low. View mW is the macro's total in power/instances.tsv (both ports and
leakage). The clock pins' charge is 99.99% to 100.00% of each view's internal power.

====================================  =================  =======  =====  ======  ======  ============  ============  =======
Macro                                              Port    Clock    MHz  Enable  High %  Clock pin mW  Idle part mW  View mW
====================================  =================  =======  =====  ======  ======  ============  ============  =======
u_bin_buffer.u_x_high.u_macro               read (rclk)  dsp_clk  999.7  ren_in    77.6         2.689         0.602    5.513
u_bin_buffer.u_x_high.u_macro              write (wclk)  dsp_clk  999.7  wen_in    77.6         2.689         0.602    5.513
u_bin_buffer.u_x_low.u_macro                read (rclk)  dsp_clk  999.7  ren_in    77.6         2.689         0.602    5.515
u_bin_buffer.u_x_low.u_macro               write (wclk)  dsp_clk  999.7  wen_in    77.6         2.689         0.602    5.515
u_bin_buffer.u_y_high.u_macro               read (rclk)  dsp_clk  999.7  ren_in    77.6         2.689         0.602    5.514
u_bin_buffer.u_y_high.u_macro              write (wclk)  dsp_clk  999.7  wen_in    77.6         2.689         0.602    5.514
u_bin_buffer.u_y_low.u_macro                read (rclk)  dsp_clk  999.7  ren_in    77.6         2.689         0.602    5.515
u_bin_buffer.u_y_low.u_macro               write (wclk)  dsp_clk  999.7  wen_in    77.6         2.689         0.602    5.515
u_capture_memory.u_macro                    read (rclk)  dsp_clk  999.7  ren_in     0.0         2.689         2.689    4.969
u_capture_memory.u_macro                   write (wclk)  mon_clk  799.7  wen_in     0.0         2.151         2.151    4.969
u_coefficient_store.u_c_high.u_macro        read (rclk)  dsp_clk  999.7  ren_in    77.6         2.689         0.602    5.526
u_coefficient_store.u_c_high.u_macro       write (wclk)  dsp_clk  999.7  wen_in     3.1         2.689         2.605    5.526
u_coefficient_store.u_c_low.u_macro         read (rclk)  dsp_clk  999.7  ren_in    77.6         2.689         0.602    5.527
u_coefficient_store.u_c_low.u_macro        write (wclk)  dsp_clk  999.7  wen_in     3.1         2.689         2.605    5.527
u_fft_forward.u_lane0_delay.u_macro         read (rclk)  dsp_clk  999.7  ren_in   100.0         2.689         0.000    5.510
u_fft_forward.u_lane0_delay.u_macro        write (wclk)  dsp_clk  999.7  wen_in   100.0         2.689         0.000    5.510
u_fft_forward.u_lane1_delay.u_macro         read (rclk)  dsp_clk  999.7  ren_in   100.0         2.689         0.000    5.510
u_fft_forward.u_lane1_delay.u_macro        write (wclk)  dsp_clk  999.7  wen_in   100.0         2.689         0.000    5.510
u_fft_inverse.u_lane0_delay.u_macro         read (rclk)  dsp_clk  999.7  ren_in   100.0         2.689         0.000    5.516
u_fft_inverse.u_lane0_delay.u_macro        write (wclk)  dsp_clk  999.7  wen_in   100.0         2.689         0.000    5.516
u_fft_inverse.u_lane1_delay.u_macro         read (rclk)  dsp_clk  999.7  ren_in   100.0         2.689         0.000    5.517
u_fft_inverse.u_lane1_delay.u_macro        write (wclk)  dsp_clk  999.7  wen_in   100.0         2.689         0.000    5.517
u_overlap_buffer.u_ram.u_macro              read (rclk)  dsp_clk  999.7  ren_in    77.2         2.689         0.613    5.511
u_overlap_buffer.u_ram.u_macro             write (wclk)  dsp_clk  999.7  wen_in    58.2         2.689         1.124    5.511
u_update_engine.u_scratch.u_macro     single port (clk)  dsp_clk   15.4   ce_in     0.0         0.041         0.041    0.170
====================================  =================  =======  =====  ======  ======  ============  ============  =======

Idle register groups
~~~~~~~~~~~~~~~~~~~~

Registers of at least 32 flops, grouped by RTL name without bit indices, whose clock pins toggle at
least half as often as their clock's source (not behind a closed gate) and whose Q outputs toggle
less than 10 times per flop in 1000 clock cycles over the workload run, largest first (13 of 13, 916
flops and 1.156 mW in all).

===============================================  =====  =======  =====  =========================  =============
Register                                         Flops    Clock    MHz  Q toggles per 1000 cycles  Sequential mW
===============================================  =====  =======  =====  =========================  =============
u_correction.u_image_high.g_tree.held_row          226  dsp_clk  999.7                       0.08          0.286
u_correction.u_image_low.g_tree.held_row           226  dsp_clk  999.7                       0.08          0.285
u_correction.u_image_high.total                     66  dsp_clk  999.7                       0.00          0.083
u_correction.u_image_low.total                      66  dsp_clk  999.7                       0.00          0.083
u_ring_target.ref_write_data                        64  dsp_clk  999.7                       0.00          0.081
u_correction.u_image_high.g_tree.high_carry_row     34  dsp_clk  999.7                       0.09          0.043
u_correction.u_image_high.g_tree.high_sum_row       34  dsp_clk  999.7                       0.14          0.043
u_correction.u_image_low.g_tree.high_carry_row      34  dsp_clk  999.7                       0.09          0.043
u_correction.u_image_low.g_tree.high_sum_row        34  dsp_clk  999.7                       0.14          0.043
u_correction.u_image_low.g_tree.low_sum             34  dsp_clk  999.7                       0.01          0.043
u_correction.u_image_high.g_tree.low_sum            34  dsp_clk  999.7                       0.01          0.043
u_ring_target.write_half_low                        32  dsp_clk  999.7                       0.00          0.040
u_ring_target.write_half_high                       32  dsp_clk  999.7                       0.00          0.040
===============================================  =====  =======  =====  =========================  =============

Findings
--------

- The macros take 87.8 mW, 57% of the total, and 64.0 mW of their 65.8 mW of view power is the
  charge of their clock pins. ``power/macro0.lib`` to ``macro2.lib`` are the kit's Liberty files of
  the three macros, changed only in the timing type of the read data arcs. They give 1.345 pJ on each
  rise and fall of ``rclk``, ``wclk`` and ``clk``, flat over slew and with no ``when`` condition, and
  0.013 pJ on the other inputs. The clock pins' charge at their toggle rates makes up 99.99% to
  100.00% of every view's internal power. The capture memory's enables never rise in the run, yet it
  draws 4.840 mW of internal power, which is 1.345 pJ x (1.99934 + 1.59942) x 10^9 toggles per
  second. The views thus charge 1.345 pJ per clock edge whatever the enables do, so a 64x64 port on
  dsp_clk costs 2.689 mW and one on mon_clk 2.151 mW.
- The split matches the plan's one of release 1.0 (155.1 mW) closely. Release 1.1 has 87.814 mW
  in the macros (plan 87.8), 26.072 mW sequential (26.3), 26.896 mW combinational (27.5),
  13.457 mW in the clock network (13.4) and 1.795 mW of leakage inside them (1.8).
- Only 0.119 mW of the leakage is in standard cells. The rest is the 13 views' 0.129 mW each.
- 13.224 mW of the 13.457 mW clock network is in SLVT buffers (771 ``BUFx16f`` and 93 ``BUFx24``).
- The transforms hold nearly half of the power. ``u_fft_inverse`` and ``u_fft_forward`` take
  40.8 mW and 33.5 mW with their delay RAMs, and the bin buffer 31.0 mW, nearly all of it in its
  four macros.

Against the release 2.0 estimates
---------------------------------

=================================  ===============  ==================  ===================================
Measure                            Plan (mW)        Data support (mW)   Basis
=================================  ===============  ==================  ===================================
Port clock gates, five ports       about 10.9       11.17               clock pin power x idle share
Unit clock gates                   about 0.5        up to 0.65          capture_control, ring_target
Cell power recovery                1 to 2           not measured        at most 0.12 of it from leakage
Duplicate flops merged (152)       at most 0.55     about 0.35          mean power of a flop and its clock
Sum without recovery               11.95            12.18               154.24 mW would fall to 142.06 mW
=================================  ===============  ==================  ===================================

Port clock gates. The plan counts 2.7 + 2.15 mW for the two capture ports, 2 x 2.7 mW for the
coefficient write ports and a quarter of 2.7 mW for the overlap write port, idle one cycle in four
in the steady stream. From the macro port table, the saving is each port's clock pin power times the
share of the run in which its enable is low.

- Capture read, 2.689 x 1.000 = 2.689 mW, and capture write, 2.151 x 1.000 = 2.151 mW.
- C-high and C-low write, 2.689 x 0.969 = 2.605 mW each (the enables are high 3.1% of the run).
- Overlap write, 2.689 x 0.418 = 1.124 mW (the enable is high 58.2% of the whole run).

That is 11.174 mW. Five kit ICGs cost about 0.008 mW, judging by the OCC's and the engine's gates
(1.1 to 1.8 uW each in ``instances.tsv``), so the data support about 11.17 mW, 0.27 mW more than
the plan. The overlap write port idles more of the whole run than of the steady stream. The port
gates alone would leave 154.238 - 11.174 = 143.06 mW, just over the 143 mW goal.

The eleven other data path ports (the bin buffer's eight, the two coefficient read ports and the
overlap read port) have their enables low for 22.4% to 22.8% of the run, 0.602 to 0.613 mW each and
6.63 mW in all. That idle time lies at the start and end of the run, outside the steady stream, so
a gate there would lower the sign-off figure without saving power in steady operation. We count
none of it. The delay RAMs' enables are tied high.

Unit clock gates. No capture runs in the workload, since the capture memory's enables never rise.
``u_capture_control`` without its five synchronizers draws 0.493 mW (0.157 mW clock, 0.252 mW
sequential, 0.084 mW combinational). Its ``beat_data`` and ``capture_write_data`` registers, 128
flops and 0.219 mW of it, load ``cap_data`` on every beat, so their outputs toggle about 500 times
per 1000 cycles and the idle register list cannot show them. The list does show ``u_ring_target``'s
``ref_write_data``, ``write_half_low`` and ``write_half_high``, 128 flops and 0.161 mW, which only
ring writes load. Gates on these two groups would save up to 0.493 + 0.161 = 0.654 mW. The other
groups in the list (788 flops and 0.995 mW in the image half of ``u_correction``) load every cycle
and sit still only because the image coefficients keep their reset value of zero in this workload
(no update runs, since the engine's scratch port is never enabled). They have no load enable that a
unit gate could use, and we do not count them.

Cell power recovery. This data cannot confirm 1 to 2 mW. Standard cells leak only 0.119 mW, so LVT
to RVT swaps can remove at most about 0.1 mW of leakage, and any larger saving must be dynamic
power. ``repair_timing -recover_power`` can resize the synthesis cells (17.830 mW) and the timing
repair buffers (7.545 mW). 1 to 2 mW is 3.9% to 7.9% of their 25.375 mW. The flops (26.072 mW) are
already the kit's smallest scan flop almost everywhere, and the hold buffers (1.244 mW) are needed
for hold. A trial on a copy of the database is needed before the figure can be relied on.

Duplicate flops. A flop draws 26.072 mW / 17,173 = 1.518 uW on average, and the clock network
carries 13.457 mW / 17,173 = 0.784 uW per flop. Merging 152 flops saves 152 x 1.518 = 0.231 mW of
sequential power and at most 152 x 0.784 = 0.119 mW of clock power if the tree shrinks in
proportion, about 0.35 mW against the plan's upper bound of 0.55 mW.

With these figures the gates and the merge give 11.174 + 0.654 + 0.350 = 12.178 mW, and 154.238 mW
would fall to 142.06 mW before any cell power recovery. The margin to 143 mW then rests on the unit
gates and the merge, whose figures are upper bounds, so the recovery step is still needed for a
safe margin.

Checks and what was not checked
-------------------------------

The script was seen to fail on bad inputs, each time in a copy of the sign-off folder under
``/tmp`` with one file changed. It exited 1 with these lines.

.. code-block:: text

   # instances.tsv cut in the middle of a line
   power_breakdown: .../power/instances.tsv:106871: cannot read 'u_fft_inverse.u_lane1.u_butterfly_5.delay[1][5]$_DFF_'
   # instances.tsv cut after 200,000 lines
   power_breakdown: 88400 instances of final.odb have no power row, for example FILLER_485_1739
   # instances.tsv with leakage_w renamed
   power_breakdown: .../power/instances.tsv: no column leakage_w
   # one flop's total_w raised by 0.2 mW
   MISMATCH sequential: instances give 26.272 mW, report.json 26.072 mW
   MISMATCH total: instances give 154.438 mW, report.json 154.238 mW
   power_breakdown: 2 kind sums differ from report.json by more than 0.1 mW
   # activity.tcl cut after 300,000 lines
   power_breakdown: .../activity/activity.tcl: ends before the loop that applies the activity
   # report.json missing
   power_breakdown: missing .../report.json

No fragment was written in any of these runs. The savings above are taken from release 1.1's data
alone, and no gate, merge or recovery was tried. The idle shares are time shares of the enables.
They equal the share of clock edges with the enable low when the enables change only just after
clock edges, which we did not check pin by pin. The duplicate flops were not identified in this netlist, so their
figure uses the mean flop. The macro figures rest on the abstract views and the specification's
per-macro figures, so the port gate saving is an estimate of the same kind.
