Unit clock gates
----------------

Three register groups that are idle in the steady stream get a ``clock_gate`` of their own in
release 2.0, beside the update engine's gate of release 1.0. Each gate's test enable is
``scan_en``, so every gated flop takes every edge in shift. The flop counts are those of the
synthesized netlist.

===================  =======  =====  ================================================  ===========
Unit                 Clock    Flops  Enable, besides the reset term                    Reset term
===================  =======  =====  ================================================  ===========
``capture_control``  mon_clk  158    capture request event, ``state`` not ``IDLE``,    ``mon_rst``
                                     ``done_pulse``, ``capture_write_enable``
``ring_target``      dsp_clk  241    ``request_valid``, ``ring_pending``,              ``dsp_rst``
                                     ``coef_request``, ``engine_coef_request``,
                                     ``ref_done``
``ring_port``        dsp_clk  49     request arrival event (``request_arrived``),      ``dsp_rst``
                                     ``busy``
``update_engine``    dsp_clk  2,499  ``state`` not ``IDLE`` or ``FROZEN``,             ``rst``
                                     ``engine_start``, a change of ``engine_freeze``,
                                     ``ref_request``, ``ring_active``, ``ref_done``,
                                     outcome pulses
===================  =======  =====  ================================================  ===========

Each gate is ``u_clock_gate.u_cell`` inside its unit after flattening (for example
``u_ring_target.u_clock_gate.u_cell``). The engine's ``rst`` is ``dsp_rst``.

The groups behind the gates are these. In ``capture_control`` the monitor input registers
(``beat_valid``, ``beat_data``), the capture sequence and the capture memory write port registers.
In ``ring_target`` the configuration registers, the ring request fields of coefficient and
reference accesses, the coefficient port registers, the reference write word and the response
word. In ``ring_port`` the request fields, the response word and the service count. In release
1.1's sign-off these flops drew about 0.61 mW at TT on the sustained workload (0.25, 0.30 and
0.06 mW), almost all of it clock pin power, and none of the three groups loads in the workload's
power window. Each dsp_clk gate adds the gate cell and a trunk tap buffer that never stop, about
16 uW together in release 1.1's engine branch, so we expect about 0.55 mW net. These figures are
estimates until the release 2.0 power run.

Enable and reset rule
~~~~~~~~~~~~~~~~~~~~~

A gate is open in every cycle in which a flop behind it can load a new value that is used later.
The event that starts a group's work enters the enable directly. The cell's latch samples the
enable while the clock is low, so the edge that registers the event is passed. A group that drives
a one-cycle pulse (``done_pulse``, ``capture_write_enable``) keeps its gate open for the edge that
clears the pulse.

The domain's synchronized reset is ORed into the enable of every unit gate. The logic resets
synchronously, so a reset reaches a flop only on an edge, and without this term a reset that
arrives while the group is idle would leave every flop behind the gate at its old value. With it,
the gate is open for every cycle of the synchronized reset, which lasts as long as the reset pin
is low plus the two synchronizer cycles. The domain's clock must run during the reset, as for
every other register.

What stays on the ungated clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =============================================  ======================================
Unit                 Registers on the ungated clock                 Reason
===================  =============================================  ======================================
``capture_control``  request, marker and done event synchronizers,  They must see every edge. A marker or
                     the dsp reset synchronizer into mon_clk, the   a request can arrive in any cycle, and
                     mon reset synchronizer and the done registers  the hold-off counters run after each
                     on dsp_clk                                     reset.
``ring_target``      engine start pulse, engine parameters, status  Engine outcome pulses and clips arrive
                     flags, update count, clip transit and          in any cycle, and the pulses must fall
                     ``DAC_CLIPS``, coefficient port arbiter,       at the next edge.
                     reference sequencer, ``response_valid``
``ring_port``        readiness, ``busy``, ``request_valid``,        A request can arrive in any cycle, and
                     ``bridge_response_event``, the request         the pulses must fall at the next edge.
                     synchronizer
===================  =============================================  ======================================

The monitor input registers are behind the gate because they are read only in ``STORE``, and at
least one cycle of ``DELAY``, with the gate open, comes before ``STORE``. A block-start marker that
arrives while no capture waits for it is ignored, with or without the gate. The coefficient
store reads the coefficient port registers only while ``coef_request`` is high, and the gate is
open from the cycle before it rises.

Not gated: the ring node, whose 512-flop delay line moves every ring word in every ring_clk cycle
and whose other flops draw about 19 uW in all at 100 MHz. The DAC output registers load in every
beat of the workload, and the receive pass-through must follow ``rx_in`` in every cycle.

A reset of one domain
~~~~~~~~~~~~~~~~~~~~~

A mon_clk reset alone opens the ``capture_control`` gate for every cycle of ``mon_rst``. Behind it
``state`` returns to ``IDLE``, ``beat_count`` and ``capture_write_address`` to 0, and
``capture_write_enable``, ``done_pulse``, ``done_sequence`` and ``beat_valid`` to 0, whatever the
gate did before the reset. The captured sequence bit, the delay count and the data registers have
no reset. Each is loaded before it is used. The dsp_clk gates are not affected. At the ports a
capture that was running shows ``STATUS.CAPTURE_ABORTED``, no capture memory word is written
during the reset, and a capture started in the first cycles after it stores the next 64 beats at
words 0 to 63 in arrival order, so the update's coefficients equal the reference model's for an
unrotated capture.

In ``capture_control`` the reset term is a second guard that the ports cannot show. A request
event also returns ``beat_count`` to 0 and loads the sequence bit and the delay, and a capture
that is running keeps the gate open, so the reset reaches it in any case. With the term removed
the ``mon_reset`` and ``mon_capture`` runs of the gate bench still pass, while the same removal on
the dsp_clk gates fails the ``dsp_reset`` run with 20 errors, each a register read that returns
its value from before the reset.

A dsp_clk reset alone opens the ``ring_target``, ``ring_port`` and engine gates for every cycle of
``dsp_rst``. ``FREEZE``, ``CAPTURE_DELAY``, ``CAPTURE_MODE``, ``STEP``, ``COEF_INDEX`` and
``REF_INDEX`` take their reset values and the ring port's service count returns to 0. The ring
request fields, the reference word, the coefficient port registers and the response words keep
their values, and the response word held for the ring node is never changed by a reset. The
``capture_control`` gate opens only if a capture is running, which the dsp reset then ends. At the
ports, after ``STATUS.READY`` rises, ring reads of ``CONTROL``, ``CAPTURE_DELAY``,
``CAPTURE_MODE``, ``STEP``, ``COEF_INDEX`` and ``REF_INDEX`` return 0x0000, 0x0000, 0x0001,
0x0004, 0x0000 and 0x0000, even when they were written to other values and the ring was idle at
the reset. A ring request in the first cycle after ``READY`` is served normally.

A ring_clk reset alone reaches no gated flop, because no unit gate is on ring_clk. A request that
the ring port is serving keeps its gate open until the target answers, and the next request after
the ring reset is served normally.

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

The two dsp_clk gates hang on the trunk as unit gates with their own subtrees (section Clock tree).
``u_ring_target.u_clock_gate.u_cell`` with 241 flops gets a tree of depth three, and
``u_ring_port.u_clock_gate.u_cell`` with 49 flops one of depth one, so its registers sit nearer
the trunk than those of the main tree and the skew and port register checks must include them.
``u_capture_control.u_clock_gate.u_cell`` stands on the mon_clk net that the tree builder serves,
with the capture input port registers behind it. Every enable term is a register output of the
gate's own domain, and each enable path is timed as a clock gating check at the full rate in
``func`` and ``capture``. The engine's ``engine_coef_request`` and ``ref_done`` cross the floorplan
to the ring target's gate, which is the longest of these paths.
