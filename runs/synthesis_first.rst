First synthesis of the whole RTL
================================

The complete RTL was synthesized at full size with ``flow/synth.tcl`` (Yosys with ``read_slang``, ASAP7
SS libraries, LVT flops, LVT and RVT logic, ABC mapped for a 1000 ps delay target). The flat netlist
had 136,599 cells, 18,825 flops and 21,400 um2 of cell area, against the plan's estimate of about
53,000 placed instances and 7,800 um2. Synthesis took 88 s.

Count by unit
-------------

The second, hierarchical pass of the same script gives the count by top-level instance. Its total
is 148,330 cells, a little above the flat count because cross-boundary optimization is lost.

=======================  ============  ==========  ===========  ==========
Unit                     Cells first   Flops       Cells after  Flops
=======================  ============  ==========  ===========  ==========
u_fft_inverse            52,773        7,057       41,960       6,567
u_fft_forward            40,415        5,516       33,190       5,022
u_correction             27,058        2,400       19,590       1,960
u_update_engine          20,162        2,624       18,304       2,514
u_ring_target            2,265         465         2,265        465
u_ring_node              1,490         607         1,477        607
u_rx_passthrough         1,280         512         1,280        512
u_capture_control        616           207         616          207
u_coefficient_store      494           9           494          9
u_bin_buffer             451           72          451          72
u_mirror_crossbar        388           0           388          0
u_overlap_buffer         335           81          334          81
u_ring_port              272           67          272          67
u_dac_output             228           33          228          33
clocking and resets      102           22          102          22
Total (hierarchical)     148,330       19,672      120,952      18,138
=======================  ============  ==========  ===========  ==========

The "after" columns are the same pass after the multiplier change below.

Diagnosis
---------

The fifteen instances of ``complex_multiplier`` (five in each transform, four in the correction,
one in the engine) were about 8,000 cells, 610 flops and 1,063 um2 each, so they made up about
120,000 of the cells. The module cut the wider operand into four slices, multiplied each slice with
a generic ``*`` that Yosys builds as ripple adder arrays and ABC restructures for delay, and
registered all sixteen slice products.

Fix
---

``complex_multiplier`` was rewritten with the same ports and latency of 4 cycles: radix-4 Booth
recoding of the narrower operand, both products of each output component merged into one
carry-save tree of 3:2 compressors, the four rows two levels before the end of the tree registered,
and the final addition split over the last two stages. Measured alone at the widest width pair in
use (21 x 16), it fell from 7,955 cells, 610 flops and 1,065.5 um2 to 5,447 cells, 520 flops and
768.5 um2. A plain behavioural product through the Yosys ``booth`` pass gave 8,146 cells and could
not be pipelined, so it was not used. Every width pair in use was simulated bit-exact over 200,000
random vectors and 1,296 corner vectors.

=====================  ==========  ==========
Figure                 Before      After
=====================  ==========  ==========
Cells (flat)           136,599     109,766
Flops                  18,825      17,129
Cell area (um2)        21,400      17,900
=====================  ==========  ==========

POINTS
------

POINTS stays at 2. With one point per cycle through the transforms the slice would carry 0.75
samples per cycle, which is below the 1.5 samples per cycle that the specification requires and
that the bench's goal figure checks, so POINTS = 1 was not built. The count stays about twice the
planned 53,000 instances. The difference comes from the multipliers, which the plan's estimate
counted at about 0.09 um2 a cell, and is listed as open in the README.
