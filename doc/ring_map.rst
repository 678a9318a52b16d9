Ring map
========

Firmware reaches every slice over one register ring. Each slice has a node on the ring that passes
every word on to the next node exactly 16 ring_clk cycles after it entered, whether the word is
valid or not. A word is executed only if it is valid, its opcode is ``READ`` or ``WRITE`` and its
slice field equals the ``slice_id`` strap. The node then replaces it by a response with the same
slice and address, in the same ring cycle in which the request would have left. Outside a ring
reset all other words pass unchanged, so a request for another slice and any response travel on
untouched.

Ring word
~~~~~~~~~

=======  =======  ====================================================================
Bits     Field    Meaning
=======  =======  ====================================================================
31:30    opcode   see below
29:24    slice    compared with ``slice_id``
23:16    address  register address
15:0     data     write value, read value, or error code
=======  =======  ====================================================================

======  ==================  ==============================================================
Code    Opcode              Data
======  ==================  ==============================================================
2'b00   ``READ``            ignored in the request
2'b01   ``WRITE``           value to write
2'b10   ``RESPONSE_OK``     value read, or for a write the value that the request carried
2'b11   ``RESPONSE_ERROR``  error code
======  ==================  ==============================================================

======  ===============  =====================================================================
Code    Error            Cause
======  ===============  =====================================================================
1       ``NOT_READY``    The dsp_clk domain was in reset or in the identity fill at some time
                         between the request's arrival and its response.
2       ``REFUSED``      Coefficient field access, or reference field write, while
                         ``STATUS.BUSY`` is 1.
3       ``BUSY``         Another access to this slice was outstanding, or after a ring reset
                         the dsp_clk side was still serving an access from before it.
4       ``BAD_ADDRESS``  Address 0x10 or above (0x0F or above in release 1.0).
5       ``TIMEOUT``      No response from the dsp_clk domain within the node latency. The
                         latency covers the slowest access, so this code is never expected.
======  ===============  =====================================================================

Registers
~~~~~~~~~

Registers are 16 bits wide. Unused bits read 0 and ignore writes. A write to a read-only register
changes nothing and is answered ``RESPONSE_OK``. Reset values apply after a dsp_clk reset, and a
ring reset changes no register.

=======  ==================  ======  ========  ====================================================
Address  Name                Access  Reset     Fields
=======  ==================  ======  ========  ====================================================
0x00     ``ID``              RO      0x1C01    block identifier, the same in every slice
0x01     ``CONTROL``         RW      0x0000    bit 0 ``START`` (write 1 to start an update, reads 0),
                                               bit 1 ``FREEZE``, bit 2 ``CLEAR_ERRORS`` (write 1 to
                                               clear ``STATUS`` bits 6:4, reads 0)
0x02     ``STATUS``          RO      0x0001    bit 0 ``READY``, bit 1 ``BUSY``, bit 2 ``FROZEN``,
                                               bit 3 ``PASS_B``, bit 4 ``CAPTURE_ABORTED``, bit 5
                                               ``CAPTURE_TIMEOUT``, bit 6 ``WRITE_REFUSED``, bits
                                               15:8 ``UPDATE_COUNT``
0x03     ``CAPTURE_DELAY``   RW      0x0000    bits 9:0, mon_clk cycles waited after the
                                               block-start marker, or after the capture request
                                               when ``WAIT_MARKER`` is 0, before beats are stored
0x04     ``CAPTURE_MODE``    RW      0x0001    bit 0 ``WAIT_MARKER`` (1 waits for the marker)
0x05     ``STEP``            RW      0x0004    bits 3:0, step size mu = 2^-STEP
0x06     ``COEF_INDEX``      RW      0x0000    bits 6:0, bin of the coefficient fields
0x07     ``COEF_A_I``        RW      identity  A in-phase part of bin ``COEF_INDEX``
0x08     ``COEF_A_Q``        RW      identity  A quadrature part of bin ``COEF_INDEX``
0x09     ``COEF_B_I``        RW      0x0000    B in-phase part of bin ``COEF_INDEX``
0x0A     ``COEF_B_Q``        RW      0x0000    B quadrature part of bin ``COEF_INDEX``
0x0B     ``REF_INDEX``       RW      0x0000    bits 6:0, bin of the reference fields
0x0C     ``REF_I``           RW      none      in-phase part of reference bin ``REF_INDEX``
0x0D     ``REF_Q``           RW      none      quadrature part of reference bin ``REF_INDEX``
0x0E     ``DELAY_ESTIMATE``  RO      0x0000    last capture delay estimate, signed, in units of
                                               1/512 sample
0x0F     ``DAC_CLIPS``       RC      0x0000    components saturated at the DAC since the last
                                               read, stops at 0xFFFF (release 1.1)
=======  ==================  ======  ========  ====================================================

``STATUS`` bits 3:0 show the engine and the coefficient store as they are, except that ``BUSY``
falls one cycle after the engine, together with the outcome of the update. Bits 6:4 are sticky and
are cleared only by ``CLEAR_ERRORS`` or a dsp_clk reset. An event that sets one of them in the same
cycle as a clear leaves it set. ``UPDATE_COUNT`` counts completed updates modulo 256 and is cleared
only by a dsp_clk reset. ``READY`` always reads 1 over the ring, because a request that reaches the
registers before the identity fill has finished is answered ``NOT_READY``.

Every write to ``CONTROL`` loads ``FREEZE`` from bit 1. A write that sets ``START`` or
``CLEAR_ERRORS`` must therefore carry the ``FREEZE`` value that is to stay.

``DAC_CLIPS`` counts the output components that the rounding stage saturates, in beats that leave
on ``dac_data`` with ``dac_valid`` high. A beat carries four components, so the count grows by 0 to 4
a cycle, and it stops at 0xFFFF. The overlap positions of a block are never sent and never counted.
A read returns the count and restarts it from the clips that reach the register in the cycle of the
read, so no clip is lost between a read and the next. RC marks this read-and-restart access. A write
changes nothing, as for every read-only register. ``CONTROL`` has no bit for the count, because every
``CONTROL`` write also loads ``FREEZE``. A read that is answered ``NOT_READY`` or ``BUSY`` is not
executed and restarts nothing. ``DAC_CLIPS`` exists from release 1.1 on; release 1.0 answers 0x0F
with ``BAD_ADDRESS``, which lets firmware tell the two apart.

The count lags the port by a fixed three dsp_clk cycles. A read that the register map takes in
dsp_clk cycle r returns the clips of every beat sent in cycles r - 3 and earlier that the previous
read did not return, and the beats of cycles r - 2 and r - 1 go to the next read. Counting dsp_clk
rising edges from the ring_clk edge at which the request enters the node, the register map takes
the read in the cycle that starts at the fifth edge, or at the sixth when the first synchronizer
stage resolves late (*Register ring bridge*, section Latency budget). A beat sent in a cycle that
starts at the second edge or earlier is therefore always in the count of that read, unless an
earlier read returned it, and a beat sent in a cycle that starts at the fourth edge or later never
is.

The coefficient fields address bin ``COEF_INDEX`` in the coefficient store. Bins 0 to 63 are word k
of C-low, bin 64 is word 0 of C-high and bin 128 - k is word k of C-high. A field write is a masked
write of 16 bits, so the other three fields of the word are untouched. After a dsp_clk reset,
``COEF_A_I`` and ``COEF_A_Q`` read the 16-sample delay that the identity fill writes, and the B
fields read 0.

The reference fields address bin ``REF_INDEX`` in the reference memory, which holds two bins per
64-bit word. A field write reads the word, replaces 16 bits and writes the word back. The reference
memory has no reset, so firmware must write every reference bin before the first update.

``CAPTURE_DELAY``, ``CAPTURE_MODE`` and ``STEP`` read back what was written at once. The engine sees
a new value only while ``STATUS.BUSY`` is 0, so an update always runs with the values that were in
place when it started.

Access rules
~~~~~~~~~~~~

One access per slice can be outstanding. It is outstanding from the cycle in which its request
enters the node until its response leaves, 16 ring_clk cycles later. A request to the same slice
that enters in any of the 15 cycles after it leaves as ``RESPONSE_ERROR`` ``BUSY`` and changes
nothing. The first access completes undisturbed. A request that is answered as it enters, with
``BUSY`` or ``NOT_READY``, is not an access and holds off no request after it.

The coefficient fields are open to the ring only while ``STATUS.BUSY`` is 0, that is while the
engine is idle or frozen. Reads and writes are both refused otherwise, because an apply sweep can
hold the coefficient store for up to 80 dsp_clk cycles per access, and a ring access queued behind
it would not finish within the node latency. The reference fields can be read at any time. A
reference write is refused while ``STATUS.BUSY`` is 1. Every refused write sets
``STATUS.WRITE_REFUSED``.

A request is answered ``NOT_READY`` when the node sees the dsp_clk domain not ready at its arrival
or at any time before its response leaves. The dsp_clk domain is not ready from reset entry to the
end of the identity fill, at least 65 dsp_clk cycles, so the node always sees it. A request that
reaches the dsp_clk domain in that time is not executed. A request that enters in the first ring
cycle in which the node sees the domain ready again is executed normally. A request that meets an
outstanding access is answered ``BUSY``, also while the dsp_clk domain is not ready.

The node's reset follows ``ring_rst_n`` through a two-stage synchronizer. While the node's reset
is asserted, words in the node leave invalid, and from its release on, words pass unchanged. At
the ports, the words that leave in the first two ring_clk cycles after ``ring_rst_n`` falls are
not yet affected. Every word that is still in the node at the third ring_clk edge after
``ring_rst_n`` falls, or that enters between that edge and the second edge after ``ring_rst_n``
rises, leaves with ``ring_out_valid`` low. Words that enter from the third edge on pass
unchanged. From the third edge to the 17th (the hold-off) the node executes nothing and passes
request words on unchanged too, so the first request that it can execute is one that enters at
the 18th edge after ``ring_rst_n`` rises. A synchronizer that resolves late moves each of these
points one ring_clk cycle later.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two requests to this slice, the second within 15 cycles of the first
     - The second leaves as ``RESPONSE_ERROR`` ``BUSY``. The first completes normally.
   * - Coefficient field read or write while ``STATUS.BUSY`` is 1
     - ``RESPONSE_ERROR`` ``REFUSED``. A refused write sets ``STATUS.WRITE_REFUSED``. Nothing is
       written.
   * - Coefficient field access while the engine is idle or frozen
     - The store serves it within 80 dsp_clk cycles, whether blocks flow or not. A read returns the
       word that the correction reads in that cycle, or a direct read of it. A write never lands in
       the cycle in which the correction reads the same word, so a block sees either the old or the
       new field.
   * - Ring and engine request the coefficient port in the same cycle
     - Does not occur, because the engine uses the port only while it is busy, and the ring's
       coefficient field accesses are refused then. The port arbiter would serve the ring first.
   * - Reference field read while the engine uses the scratch memory
     - The ring is served first, within four cycles.
   * - Reference field write while ``STATUS.BUSY`` is 1
     - ``RESPONSE_ERROR`` ``REFUSED`` and ``STATUS.WRITE_REFUSED``. Nothing is written.
   * - ``FREEZE`` written during an apply sweep
     - Answered at once. The sweep completes and ``STATUS`` then shows ``FROZEN`` = 1 and ``BUSY`` =
       0, after which coefficient and reference writes are accepted. Until then they are refused.
       A freeze in the pass A sweep ends the update there, so blocks run with the new A and the
       old B and ``UPDATE_COUNT`` is unchanged. A freeze in the pass B sweep lets the update
       complete. A ``FREEZE`` that is cleared again before the sweep ends has no effect, and the
       update goes on.
   * - ``FREEZE`` written while an update runs outside an apply sweep
     - Answered at once. The update is abandoned as soon as no coefficient read of the engine is
       in progress, with no further coefficient write, no error bit and ``UPDATE_COUNT`` unchanged.
       ``FROZEN`` rises as ``BUSY`` falls. Clearing ``FREEZE`` leaves the engine idle, and the
       update must be started again.
   * - ``START`` while ``BUSY`` or ``FROZEN``
     - Answered ``RESPONSE_OK``. The engine ignores it. A ``START`` written with bit 1 at 0 while
       frozen also clears ``FREEZE``, so the engine returns to idle without starting. A write that
       sets ``START`` and ``FREEZE`` together while the engine is idle freezes it and starts
       nothing.
   * - ``CLEAR_ERRORS`` in the cycle of a new error
     - The new error stays set.
   * - Request while the dsp_clk domain is in reset or in the identity fill
     - ``RESPONSE_ERROR`` ``NOT_READY``. Nothing is executed.
   * - dsp_clk reset while a request is being served
     - ``RESPONSE_ERROR`` ``NOT_READY``. The access may or may not have taken effect before the
       reset, and the reset restores every register and coefficient anyway. A reset that enters
       less than three ring_clk cycles before the response leaves is not yet seen by the node, and
       a write that completed before it is answered ``RESPONSE_OK``. No write is executed during
       the identity fill.
   * - ring_clk reset while a request is being served
     - The request's word leaves invalid if it is still in the node when the node's reset is
       asserted, and no response reaches the controller. The dsp_clk side completes the access,
       and its response is dropped. A request sent after the reset that reaches the dsp_clk side
       before that access has finished is answered ``BUSY``.
   * - ring_clk reset alone, after any number of requests
     - No request reaches the registers.
   * - ring_clk reset while a read of ``DAC_CLIPS`` is outstanding
     - The read is taken on the dsp_clk side and restarts the count, and its response is dropped,
       so the count that it returned is lost. Firmware that must not lose clips reads again only
       after the node has left its reset.
   * - ``DAC_CLIPS`` read in a cycle in which a clipped beat reaches the register
     - The read returns the count before that beat, and the count restarts from that beat's clips.
   * - ``DAC_CLIPS`` at 0xFFFF while clipped beats go on arriving
     - The count stays at 0xFFFF until it is read.

This map was compared with the RTL at commit 9af2e89 (``ring_node``, ``ring_port``,
``ring_target``, ``coefficient_store``, ``update_engine`` and ``capture_control``) and with what the
ring, resets, freeze, update and capture runs of the testbench drive and check. Every item of
``signoff run signoff/iqpc_slice.toml --only bench`` passed on that RTL (17 items). Three rows rest on the RTL alone,
because no run reaches them: a clear in the cycle of a new error, a reference read during an engine
access to the scratch memory, and the ring-first rule of the coefficient port arbiter.

The ring reset rule under Access rules and the row on a ring_clk reset while a request is being
served were compared with ``ring_node`` at commit 8541fdc and with a simulation of ``ring_node``
and its reset synchronizer alone, which is not part of the repository. It gave the edge counts
above. The ``BUSY`` rule for a slice that is not ready, ``START`` together with ``FREEZE`` and a
``FREEZE`` cleared within a sweep were compared with the RTL alone.

The ``DAC_CLIPS`` register, its lag and its rows above were compared with release 1.1's patched RTL
and with the patched bench, whose runs read the count against the model in the workload, loaded,
ring, freeze and clips runs. Every item of ``signoff run signoff/iqpc_slice_dac_clips.toml --only
bench`` passed (18 items). The bench cannot tell a lag of two cycles from three at the ports,
because the ring crossing's own uncertainty covers one cycle, so the lag rests on the RTL and on a
probe of the register map's request cycle that is not part of the bench.
