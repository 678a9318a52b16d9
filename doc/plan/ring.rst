Register ring bridge
====================

The register ring reaches the slice through three modules. ``ring_node`` runs on the ring clock
after the ring clock multiplexer and owns the ring ports. ``ring_port`` is the dsp_clk end of the
bridge between the two domains. ``ring_target`` holds the register map, drives the update engine
and shares the coefficient store's access port between the ring and the engine. The ring map gives
what firmware sees. This note gives the structure, the latency budget and the crossings.

=================  ===========  ===============================================================
Instance           Clock        Contents
=================  ===========  ===============================================================
``u_ring_node``    ring_clk     16-stage delay line, request decode, access state, response
                                substitution, response and readiness synchronizers
``u_ring_port``    dsp_clk      request synchronizer, one access at a time, readiness, held
                                response
``u_ring_target``  dsp_clk      registers, engine control, coefficient port arbiter, reference
                                read-modify-write
=================  ===========  ===============================================================

Node
----

Every word passes through a line of 16 registers (valid and 32 data bits). The data bits have no
reset. The valid bits are cleared in every cycle of ``ring_rst``, so no word leaves valid that did
not enter after the reset, power-up contents included. The node decodes the word at ``ring_in``
before the first register. A request for this slice is executed when no access is outstanding and
the dsp_clk side is ready. Its fields are loaded into held registers and the request event is
raised at the same edge at which the word enters the line, and a tag bit travels with the word. A
request that meets an outstanding access is rewritten as ``RESPONSE_ERROR`` ``BUSY`` as it enters
the line, and one that finds the dsp_clk side not ready is rewritten as ``NOT_READY``. Nothing else
is changed on entry.

When the tagged word moves into the last register, the node substitutes the response. It gives
``NOT_READY`` if the synchronized readiness was low in any cycle since the request entered, the
dsp_clk response if it has arrived (straight from the held response if it arrives in that very
cycle), and ``TIMEOUT`` otherwise. An access is outstanding exactly while its tag is in the line,
so no lost event can hold the slice busy for longer than one pass. The node takes a response only
while a tag is in the line, and the dsp_clk side never sends one so late that it could arrive
after its own word has left.

The request synchronizer drops events until its reset handshake with the dsp_clk side has finished,
which takes up to about eight ring_clk cycles after a ring reset. The node therefore executes
nothing for 15 ring_clk cycles after ``ring_rst`` falls (the hold-off), and it passes every word
on unchanged in that time.

Dsp side
--------

``ring_port`` accepts a request when it is ready and idle, presents it to ``ring_target`` as a
one-cycle ``request_valid`` with the fields held, and returns the single response that
``ring_target`` gives for it. It answers ``NOT_READY`` itself while the dsp_clk domain is not
ready, and ``BUSY`` if a request arrives while an access is still in progress. Its readiness level
is registered as not in reset and ``fill_done``, so it is low from reset entry until the identity
fill has written all 64 word pairs, at least 65 dsp_clk cycles.

A response that ``ring_target`` gives more than 93 dsp_clk cycles after the request was accepted is
dropped. The access still completes at the target, because a coefficient store request cannot be
withdrawn. Without the deadline a late response could reach the node after its word has left and be
taken for the next request, or overwrite the held response of the next request before the node has
sampled it. With it, every response that is sent reaches the node in time, and a ring reset needs no
handling on the dsp_clk side. The response to a request sent before a ring reset toggles at most
95 dsp_clk cycles after accept, so it reaches the node before the node leaves its 15-cycle hold-off
and finds no access outstanding.

``ring_target`` answers register accesses in one cycle. A coefficient field access claims the
coefficient store port, takes it in the next cycle and answers when the store's ``coef_done``
arrives. The port signals to the store come from registers, because the store feeds them into its
macros and its sweep compare in the same cycle. A
coefficient write is a masked write of one 16-bit field into the word of the bin's bank, so no read
is needed. A reference field read is one request to the engine's reference port, and a write adds a
second request that writes the merged word. The coefficient port arbiter grants one requester at a
time and holds the grant until ``coef_done``. When the ring and the engine ask in the same cycle the
ring wins. Because the ring touches coefficients only while the engine is not busy, the two meet
only in that corner.

Latency budget
--------------

The node latency of 16 ring_clk cycles must cover the slowest access, which is one coefficient
store access of up to 79 dsp_clk cycles. Edge E1 is the ring_clk edge at which the request enters
the line and its event toggles. The node loads the response into the output register at E16. The
response event is registered in the node after three synchronizer stages, so the dsp_clk side must
toggle its response before E12, or before E11 when the first stage goes metastable and resolves a
cycle late.

==========================================================  =========
Ring side                                                   ring_clk
==========================================================  =========
Capture and request toggle, to E1                           1
Dsp side window, E1 to E11 (100 ns)                         10
Metastability allowance, E11 to E12                         1
Synchronizer stages and event register, E12 to E15          3
Output register, E15 to E16                                 1
Total                                                       16
==========================================================  =========

=============================================================  ========
Dsp side window                                                dsp_clk
=============================================================  ========
Request synchronizer, three stages and event register          4
Metastability allowance                                        1
Accept to ``request_valid``                                    1
Coefficient port claim and grant                               2
Coefficient store request to ``coef_done``, worst case         79
Target response register                                       1
Port response register and response toggle                     2
Total                                                          90
Margin to E11                                                  10
=============================================================  ========

A reference write takes two reference requests of at most four cycles each and a few cycles of
sequencing, and a register access takes about 10 cycles, so the coefficient access sets the
budget. The response deadline of the port lies between the slowest legal response, which toggles
85 cycles after accept, and the last response that still toggles before E11, 95 cycles after
accept.

Crossings
---------

==============================  ===========  ====================================================================
Signal                          Direction    Method
==============================  ===========  ====================================================================
``bridge_request_event``        ring to dsp  ``u_request_synchronizer`` (``event_synchronizer``) in ``ring_port``
``bridge_request_*`` fields     ring to dsp  held from the toggle edge until the next request, at least
                                             16 ring_clk cycles
``bridge_response_event``       dsp to ring  ``u_response_synchronizer`` (``event_synchronizer``) in ``ring_node``
``bridge_response_*`` fields    dsp to ring  held from one dsp_clk cycle before the toggle until the next
                                             response
``bridge_ready``                dsp to ring  ``u_ready_synchronizer`` (two stages) in ``ring_node``
==============================  ===========  ====================================================================

The held request fields change at the same ring_clk edge as the request toggle and are sampled at
the fourth dsp_clk edge after the toggle is first seen, at least 3 ns later, so their paths need a
maximum delay of 2 ns between the clocks.
The held response fields change one dsp_clk cycle before the response toggle and are sampled at
least three ring_clk cycles later, so 10 ns is ample. The held registers have no reset, so a reset
of either domain never changes a word that is crossing.

Resets
------

A ring reset clears the node's tags, its result and the valid bits of the line, so an executed
request still in the line leaves invalid. The dsp_clk side completes an access in progress, and
the request synchronizer keeps the toggle's return to zero from reaching the dsp_clk side as an
event. The node's hold-off covers the synchronizer's reset handshake.

A dsp_clk reset clears ``ring_port`` and ``ring_target``, restores the registers and drops the
readiness level. The node answers ``NOT_READY`` to any access whose lifetime touches the not-ready
interval. A request in flight when the reset enters is lost in the synchronizer or answered
``NOT_READY`` by the port during the fill, and no write can reach the coefficient store before
``fill_done``. The readiness level takes up to three ring_clk cycles to reach the node, so a reset
that enters within that time before a response leaves is not seen. A write that completed before
such a reset is answered ``RESPONSE_OK`` and then restored by the fill, which is the order in which
the two events happened.
