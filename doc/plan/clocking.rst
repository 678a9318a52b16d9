Clocking, resets and modes
==========================

The slice has four clock inputs and no clock of its own. The two fast clocks enter through an
on-chip clock controller (OCC) each, the ring clock through a test multiplexer, and scan_clk drives
the OCC program chain directly. Every domain has its own reset pin, synchronized in that domain.

Clocks
------

========  ========  ======  =================  ================  ================================================
Clock     Pin side  Period  Setup uncertainty  Hold uncertainty  Registers
========  ========  ======  =================  ================  ================================================
dsp_clk   west      1000    30                 10                data path, engine, ring port, pass-through, macros
mon_clk   north     1250    35                 10                capture input and capture memory write port
ring_clk  north     10000   300                10                ring node
scan_clk  south     10000   300                10                OCC program chain, every domain in shift
========  ========  ======  =================  ================  ================================================

Times are in ps, and the uncertainties are those of the locked limits. The four clocks are
unrelated, so every path between them is a crossing (see Crossings below).

Clock structure
---------------

Each fast clock passes through its own ``occ`` instance (``u_occ_dsp``, ``u_occ_mon``) before it
reaches any register of its domain. Inside the OCC the fast clock goes through a clock gate
(``u_clock_gate``, an ``ICGx1_ASAP7_75t_R``) and then a two-input clock multiplexer
(``u_clock_mux``) whose other input is scan_clk. The ring domain has only the multiplexer
(``u_ring_clock_mux``), which selects scan_clk when ``test_mode`` is 1.

The kit has no clock multiplexer cell, so ``clock_mux`` is one ``AO22x2_ASAP7_75t_R`` with an
``INVx1_ASAP7_75t_R`` on the select. The AO22 gives each clock one stage and a positive-unate arc
to the output. In each mode the select is under case analysis and the unused clock arc is
disabled, so the timer sees a single clock on every register. This multiplexer is glitch-free only while its select is
static or both clocks are low when it changes. In every mode the select is a case-analysis
constant, and the tester changes ``scan_en`` and ``test_mode`` only while scan_clk is low.

In functional mode the gate enable comes from a flop held at 1, not from a constant. A clock gate
with a constant enable passes no rising edge in OpenSTA, which would leave both fast domains
untimed in the flow.

OCC operation
-------------

The OCC selects its output from ``test_mode`` and ``scan_en``.

=========  =========  ========  ==============================================================
Mode       test_mode  scan_en   OCC output
=========  =========  ========  ==============================================================
func       0          0         fast clock through the open gate
shift      1          1         scan_clk
capture    1          0         exactly pulse_count + 1 fast pulses, then no clock
=========  =========  ========  ==============================================================

The control logic runs on the raw fast clock. ``scan_en`` is synchronized by two flops
(``u_scan_enable_synchronizer``), and a 2-bit pulse counter with its gate enable flop
(``gate_open``) and a done flag follows it. While the synchronized ``scan_en`` is 1 the counter is
held clear and the gate is closed. After its fall the gate opens on the next cycle and stays open
for exactly ``pulse_count + 1`` cycles, then closes until ``scan_en`` rises again. The clock gate
latches its enable while the clock is low, so every pulse it passes is a whole fast-clock cycle.

These flops are never replaced by scan flops and never join a chain. A counter started from
pattern data would give a wrong number of pulses. The pulse counts come from ``occ_program``, four
scan_clk flops on chain 10 that shift only while ``scan_en`` is 1. The programming sequence is in
the OCC programming note.

The first pulse is the fourth fast edge after the fall of ``scan_en`` (the fifth if the
synchronizer resolves late), and a burst of four ends within nine fast cycles of the fall.

Resets
------

Each domain has an active-low pin that ``reset_synchronizer`` takes through two flops of that
domain (``u_dsp_reset``, ``u_mon_reset``, ``u_ring_reset``). The output ``rst`` is active high and
synchronous, and every register uses it synchronously, because the kit's scan flops have no
asynchronous reset. A domain therefore needs a running clock for two cycles before reset reaches its
logic. In shift the synchronizers run on scan_clk like the rest of their domain.

Each domain can be reset alone. What a reset of one domain does to the others is defined by the
crossings: a reset of either side of an event synchronizer can lose an event that is in flight, but
never creates or repeats one.

Modes and case analysis
-----------------------

The three sign-off modes differ in the two case-analysis constants, in the clock arcs that are
disabled at the multiplexers and in the clock that times each port. OpenSTA's clock network (the one
behind check_setup) ignores case analysis, so each mode also disables the unused clock arc of every
multiplexer with ``set_disable_timing``. Without it every register behind a multiplexer is reported
with two clocks.

=========  =========  ========  ==============  ===============  ================
Mode       test_mode  scan_en   dsp and mon     ring domain      Port clock
=========  =========  ========  ==============  ===============  ================
func       0          0         own fast clock  ring_clk         own clock
shift      1          1         scan_clk        scan_clk         scan_clk
capture    1          0         own fast clock  scan_clk         own clock, ring ports on scan_clk
=========  =========  ========  ==============  ===============  ================

In capture the launch and capture pulses are timed at 1000 ps and 1250 ps, and the path from
``gate_open`` to the clock gate enable is timed as a clock gating check at the full fast rate.

Crossings
---------

Every crossing goes through ``synchronizer`` (a level, two or more flops, no reset) or
``event_synchronizer`` (a single-cycle event). Multi-bit fields are held stable from before their
event and are sampled only when the event arrives.

=====================  =================  ====================================================  ============
From                   To                 Signals                                               Scheme
=====================  =================  ====================================================  ============
dsp_clk                mon_clk            capture request, block-start marker                   event
dsp_clk                mon_clk            capture sequence, delay and wait-marker fields        held
dsp_clk                mon_clk            dsp_clk reset level                                   level
mon_clk                dsp_clk            capture done                                          event
mon_clk                dsp_clk            done sequence bit                                     held
mon_clk                dsp_clk            mon_clk reset level                                   level
ring_clk               dsp_clk            register request                                      event
ring_clk               dsp_clk            request word                                          held
dsp_clk                ring_clk           register response                                     event
dsp_clk                ring_clk           response word and error                               held
dsp_clk                ring_clk           dsp ready level                                       level
scan_clk               dsp_clk, mon_clk   OCC pulse counts                                      static
scan_en pin            dsp_clk, mon_clk   OCC synchronizers                                     level
reset pins             own domain         reset synchronizers                                   reset
slice_id, test_mode    all                straps                                                static
=====================  =================  ====================================================  ============

The capture memory is written on mon_clk and read on dsp_clk only after the done event has
crossed, so no timing path runs through it between the two clocks. ``scan_en`` is a case-analysis
constant in every sign-off mode, so its OCC synchronizers show no crossing there.

Event synchronizer
------------------

An event flips a source toggle, which reaches the destination through three flops. The destination
compares it with a previous-value flop and gives a one-cycle ``dst_event``. A source reset returns
the toggle to 0, which would look like an event, so the source side runs a four-phase handshake:

1. While the source is in reset a flag rises (once the previous echo has fallen).
2. The flag reaches the destination through two flops and makes it quiet, and the destination's
   copy is echoed back to the source through two more.
3. Only when the echo arrives does the source clear its toggle, and only after that and the end of
   its reset does the flag fall.
4. The destination stays quiet for three cycles after the flag falls. The toggle takes one stage
   more than the flag, so its return to 0 always lands inside the quiet window.

The destination reloads its previous-value flop in every quiet cycle, so toggles that arrive then
are discarded. A destination reset also makes it quiet, and for three cycles after. The handshake
makes a source reset of any length safe, even a single cycle of a 1 GHz source against a 100 MHz
destination. Its cost is that events offered during the handshake are dropped, which takes about
three destination cycles plus three source cycles after the source reset ends. Events must be
spaced by at least three destination cycles.

Memories
--------

The SRAM wrappers (``sram_1r1w_64x64``, ``sram_1r1w_32x46``, ``sram_1p_128x64``) hold the macro
as ``u_macro``. Read data is registered at the read clock edge, appears one cycle after the read
and holds while the read enable is low. A regfile write writes only the bits whose mask bit is 1.
The single-port wrapper writes whole words, and a write cycle leaves the read data unchanged. All
enables are active high, as the macros' Liberty views state.

The 1R1W wrappers have a parameter ``SAME_CLOCK`` (default 1). With it set, an immediate assertion
fails when a read and a write address the same word in one cycle, because the macro defines no
result for that case. The capture memory sets it to 0, because its ports run on unrelated clocks.
Synthesis reads the RTL with assertions ignored.

The kit ships no usable simulation model for these macros (the regfile models have the wrong
ports and the fakeram model ORs writes into the array), so ``tb/macros`` holds the project's own, with the
pins of the macros' LEF and Liberty views.

Constraints
-----------

``constraints/func.sdc``, ``shift.sdc`` and ``capture.sdc`` each set the mode's case analysis and
port clocks and then read the shared parts.

==================  ===========================================================================
File                Content
==================  ===========================================================================
clocks.sdc          the four clocks at their pins, uncertainty, propagation, 5% derates
environment.sdc     ``BUFx4_ASAP7_75t_R`` on every input, 5 fF on every output
ports.sdc           port budgets by interface, counted from the mean clock arrival
crossings.sdc       bounds on crossings, reset pins and the slice strap
==================  ===========================================================================

The macros have only a typical view, so they take 10% derates instead of 5%. Port budgets are
given below in ps. Every -min is 0, and the same budgets hold in all three modes, counted from the
clock that runs the port's registers in that mode.

===================================  ======  =======  ======================
Ports                                Input   Output   Clock
===================================  ======  =======  ======================
samp_valid, samp_data                450              dsp_clk
samp_ready                                   550      dsp_clk
dac_valid, dac_data                          550      dsp_clk
rx_in, rx_out                        500     500      dsp_clk
cap_valid, cap_data                  600              mon_clk
ring_in_*, ring_out_*                4000    4000     ring_clk (scan_clk in test)
scan_en, scan_in, scan_out           2000    2000     scan_clk
===================================  ======  =======  ======================

``samp_ready`` mirrors the input budget of its interface, so the sender keeps the same 550 ps to
act on it that it has to launch ``samp_data``. It comes from a flop, so the slice needs only
clock-to-output and the wire to the west edge. The tester gets 2 ns at each side of the 10 ns
scan_clk period. ``test_mode`` is a constant in every mode and has no budget.

Each path between two clocks is bounded by ``set_max_delay -ignore_clock_latency`` at the shorter
period of the pair (1000 ps for pairs with dsp_clk, 1250 ps between scan_clk and mon_clk), with
``set_false_path -hold``. A held field then settles before its event crosses, and a toggle keeps
its order against the reset flag beside it. The reset pins are bounded by one period of their
domain, and ``slice_id`` by one ring period. There are no clock groups and no full false paths.

The sign-off crossing list names the source registers of each crossing (``source_toggle``,
``source_flag``, ``reset_later_stages``, ``synchronizer_later_stages`` and the held fields), so these
names must be kept.

Checks
------

The primitives were checked with standalone Verilator benches, which are not part of the repository,
and the constraints with OpenSTA and with the sign-off command on the flat synthesized netlist
(136,554 cells) and on its floorplan with scan flops in place.

=====================================================  =================================================
Check                                                  Result
=====================================================  =================================================
Events across unrelated clocks, eight period pairs     18 events sent and 18 received in every pair
from 1 ns to 10 ns, odd and even counts, each side
reset alone, both reset, a 200-cycle source reset
OCC pulses, counts 0 to 3 on both OCCs, six captures   1 to 4 pulses as programmed, none while waiting,
                                                       4 scan_clk pulses and no fast pulse in each shift
OCC functional mode                                    100 of 100 dsp_clk edges passed
Memory models behind the wrappers, random traffic      no mismatch, and a same-word read and write on
with masks                                             one clock stops the simulation
OpenSTA, three modes                                   no unmatched name; check_setup clean in func and
                                                       capture
Sign-off, early run on the synthesized netlist         sdc, constrained and exceptions pass in all modes
Sign-off crossings on a floorplanned netlist           16 of 16 entries pass
=====================================================  =================================================

Each bench was also run against a faulty design and failed: the first event synchronizer without
the handshake (12 errors on a 1 ns source against a 10 ns destination), one without the
destination hold-off, an OCC counting one pulse too many, an OCC gate held closed in functional
mode, and memory models that OR their writes. Moving the toggle synchronizer from three stages to
two is not caught, because Verilator does not model metastability.

In shift, OpenSTA leaves the registers behind the engine's clock gate untimed, because its test
enable is ``scan_en`` and so a constant there. The sign-off command times them, and its
constrained check passes in shift.
