OCC programming note
====================

The slice has one on-chip clock controller (OCC) on dsp_clk and one on mon_clk. In capture each
gives a programmed number of functional-rate pulses to its domain, from one to four. The tester
loads both counts on scan chain 10 in the same shift that loads the pattern, so every capture can
have its own counts.
Clock structure and timing are described in the plan, section Clocking, resets and modes.

Program chain
-------------

Chain 10 runs from ``scan_in[10]`` to ``scan_out[10]`` through four scan_clk flops. It shifts on
every rising scan_clk edge while ``scan_en`` is 1 and holds while ``scan_en`` is 0, so the counts
survive capture. The chain has no reset and does not invert. Its contents are unknown after
power-up, so it is loaded in every shift.

=====  ======================  ================================================
Bit    Field                   Meaning
=====  ======================  ================================================
0      dsp_pulse_count[0]      dsp_clk pulses minus one, low bit
1      dsp_pulse_count[1]      dsp_clk pulses minus one, high bit
2      mon_pulse_count[0]      mon_clk pulses minus one, low bit
3      mon_pulse_count[1]      mon_clk pulses minus one, high bit
=====  ======================  ================================================

Bit 0 is nearest ``scan_out[10]``. The last four bits shifted into ``scan_in[10]`` are, in order,
dsp_pulse_count[0], dsp_pulse_count[1], mon_pulse_count[0] and mon_pulse_count[1]. Chain 10 is
much shorter than the other chains, so the bits shifted in before these four fall off the end and
can be anything. During unload ``scan_out[10]`` gives the previous counts in the same order,
bit 0 first, on the first four shift cycles.

==============  ======
Count field     Pulses
==============  ======
0               1
1               2 (launch and capture)
2               3
3               4
==============  ======

Capture sequence
----------------

1. Set ``test_mode`` to 1 and ``scan_en`` to 1 with scan_clk low. Every domain, including the
   ring domain, now runs on scan_clk. The switch can leave any state in the functional flops,
   which the first shift replaces.
2. Shift every chain with scan_clk (10 ns period), the counts last on chain 10.
3. With scan_clk low, set ``scan_en`` to 0. Each OCC synchronizes the fall on its raw fast clock
   and passes exactly the programmed number of pulses. The first pulse is the fourth fast edge
   after the fall, or the fifth if the synchronizer resolves late, and a burst of four ends within
   nine fast cycles of the fall (9 ns on dsp_clk, 11.25 ns on mon_clk). The two OCCs run
   independently, so their pulses are not aligned with each other.
4. If the ring domain is to capture, give one scan_clk pulse after the fast pulses have ended.
   The program chain holds through it.
5. Wait at least 20 ns after the fall of ``scan_en``, then set ``scan_en`` to 1 with scan_clk low
   and unload while loading the next pattern.

dsp_clk and mon_clk must run throughout, in shift as well, because the OCC control logic runs on
them. While ``scan_en`` is 1 the OCC passes no fast pulse, whatever the counts.

To return to functional mode, set ``scan_en`` and ``test_mode`` to 0 with scan_clk low. Each OCC
opens its gate at the first fast edge after ``test_mode`` falls and passes the fast clock from the
next edge on. The ring domain changes to ring_clk at once, and ring_clk is not aligned with
scan_clk, so that switch can clip a pulse. Every domain still holds pattern data, so the three
resets are applied before functional traffic.

Hazards
-------

- The OCC multiplexer follows the raw ``scan_en``. Changing it while scan_clk is high clips a
  scan_clk pulse on every dsp_clk and mon_clk register.
- Raising ``scan_en`` before the last fast pulse has ended switches the domain to scan_clk in the
  middle of the burst and can clip a fast pulse.
- The OCC counter and its synchronizer are not on any chain, so they never hold pattern data and
  need no initialization beyond a few fast cycles with ``scan_en`` at 1.
- The ring node's delay line is on chain 9, so every shift loads the 16 words in it with chain
  data. Ring words that are in the node during a shift are lost, and while ``test_mode`` is 1 the
  ring moves one word per scan_clk pulse.

This note was compared with the RTL at commit 9af2e89 (``occ``, ``occ_program``, ``clock_gate``,
``clock_mux``, ``synchronizer`` and the clock section of ``iqpc_slice``) and with the sequences that
the occ run of the testbench, ``scripts/occ_pulses`` and ``scripts/scan_shift`` drive. The occ run
passes on that RTL. On the netlist synthesized from it, ``scripts/occ_pulses`` gave exactly the
programmed one to four pulses at both controllers in all eight captures, no fast edge in any shift
and the previous counts on unload. A standalone simulation of ``occ`` with the kit's cell models,
which is not part of the repository, put the first pulse on the fourth fast edge after the fall of
``scan_en`` and the last of four on the seventh. The scan shift check and the runs on the placed
and final netlists were not repeated for this comparison.
