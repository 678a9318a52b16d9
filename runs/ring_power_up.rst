Ring node words after power-up
==============================

The ring node delays every word by 16 ring_clk cycles in a line of valid and data registers. Up to
commit f3f6a53 neither had a reset, so that words kept moving while the node was in reset. After
the documented power-up reset (all three resets low for 30 ns, then released) the line still held
whatever its 16 stages powered up with, and any stage that powered up valid left ``ring_out`` as a
ring word that never entered the node. A node further down the ring that had left its hold-off
would execute such a word if it named that slice.

Fix
---

The line's valid bits are now cleared in every cycle of the node's synchronized ring reset
(``rtl/ring_node.sv``, commit 8541fdc). The data bits keep no reset. The ring rule is restated in
the ring map (Access rules) and the interface (Register ring, Resets): while the node's reset is
asserted, words in the node leave invalid, and from its release on they pass unchanged. Words that
enter during a reset are therefore dropped, where they used to pass.

In the synthesized netlist the 16 valid flops take a synchronous reset, and nothing else changes.
Every RTL register without reset that marks a word or an event as valid was also read through
against the same fault, from a Yosys listing of flops without reset and the ``always_ff`` blocks.
None other reaches a port or another block with its power-up value after the reset: each is
reloaded from reset sources in every cycle of its domain's reset (the event synchronizer's output,
``ring_port``'s readiness, the pulses of ``capture_control`` and the update engine behind gates
that the reset opens), or it is read only under a flag that the reset clears (held request and
response fields, ``ring_target``'s port registers, the bin buffer's banks).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Previous RTL (f3f6a53)
     - Fixed RTL
   * - Added bench, run ``power_up`` (*Verification*, section Release 2.0)
     - fails: ``word 1:69010002 left in ring cycle 8 before any word entered``, ``CONTROL``
       reads 0x0002
     - passes
   * - Four-state reset check, 30 ns power-up reset, synthesized netlist
     - fails: ``ring_out_valid`` unknown at 13 of 131 samples, 30 to 150 ns
     - passes, no unknown sample
   * - Locked bench, 18 items
     - not run
     - passes
   * - Coverage and mutants (lock, design, bench, coverage, mutants in one sign-off run)
     - not run
     - pass: lines 99.5%, branches 97.8%, mutants 27 of 30 and 19 of 20

The bench of the lock now accepts a word that leaves invalid when the node's reset acted while
the word was in it, and the added bench's ring checker does the same. Before that change the four
earlier runs of the added bench failed on the fixed RTL with ``ring word 1:ab59ead2 left as
0:ab59ead2``. The four-state check used to hold the resets for 200 ns, which let the known 0 on
``ring_in_valid`` reach the end of the line before checking began and so hid the fault.

The fix is laid out in the release 2.0 builds Q3 and Q4 (*Release 2.0 power builds*, sections Run Q3
and Run Q4).
