Design review
=============

The plan was reviewed in two rounds, with only the requirements and the plan as input, by working
concrete cases through it. The first round looked at ordinary operation (O), limits, errors and mode
changes (L) and budgets (B). The second round (S) worked five further cases through the update
engine, the ring and the bin buffer. Every case held for the plan as written. The first table gives
the fix and the test or run that covers it now. Bench runs are named by their plusargs in
``design.json`` and are described in *Verification*. Every bench run named in the first table, those
of the second round included, also passes on the final netlist of release run R10, the release run
of release 1.0, in the sign-off's ``gatesim`` check (22 of 22 items over the synthesized and the
final netlist, from three random initial states and from all ones). R10's databases are byte for
byte those of the earlier release run R9, so figures in the first table that R10's run record gives
only as a passed check are R9's and hold for R10.

The release 1.1 change, the ``DAC_CLIPS`` register added as a functional ECO on release 1.0's routed
database, was reviewed in the same way in a third round (E), with the requirements, the plan and
release 1.0's specification as input. Each case was checked against release 1.0's RTL, and the plan
was changed as the second table (section Release 1.1 change) states.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 32 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Scratch holds one 128-bin vector, but dA and dB together need twice that, E must outlive
       dA, and the apply needs 128 bits a cycle from a 64-bit single-port memory.
     - serious
     - Two passes per update, A then B, each from a fresh transform of the capture. Gradients are
       stored as mirror pairs and each pass writes its half of the coefficient word by mask.
       Blocks between the sweeps run new A with old B.
     - Bench run ``test=update``: coefficients after each pass bit-exact against the engine model.
   * - O2
     - Identity at tap 0 with a window of taps 0 to 31 drops the negative-lag half of an I/Q
       skew's image response.
     - serious
     - A resets to a 16-sample delay, A[k] = W128^(16k), B = 0, so the window is centred on the
       main tap. Latency grows by 8 cycles.
     - ``model/closed_loop.py``: image rejection of at least 30 dB from update 12 on, with gain
       error and skew. Bench run ``test=workload`` checks the reset coefficients end to end.
   * - O3
     - The block-start marker crosses asynchronously, so the capture slides by 0 to 2 samples and
       the error swamps the skew term.
     - serious
     - The engine estimates the common delay from the phase slope of M[k] conj(R[k]) and derotates
       M[k] before forming the error.
     - ``model/closed_loop.py`` with offsets of 0, 1, 2 and 1.37 samples. Bench runs
       ``test=update`` (offset 0) and ``test=capture`` (a capture late by 1.37 samples), bit-exact
       against the engine model. The offset-2 vectors are generated but not run.
   * - O4, L1
     - With no input no correction sweep runs, so a snooped coefficient read, the apply sweep and
       freeze wait for ever and the fixed-latency ring node misses its slot.
     - serious
     - With no block in flight the coefficient port serves the ring and the sweep directly. The
       node latency (16 ring_clk cycles) covers the worst service time.
     - Bench runs ``test=ring`` (input idle and at full rate) and ``test=update``.
   * - O5, B5
     - A whole-block start was said to overrun the two-block banks. It does not, but costs about
       80 cycles of latency.
     - minor
     - Occupancy rule restated. The order tables are kept for latency.
     - ``model/bin_schedule.py --check`` and the occupancy assertion in ``bin_buffer`` during every
       traffic run. Latency measured in ``test=workload``.
   * - L2
     - A ring write accepted during the identity fill after a dsp_clk reset is acknowledged and
       then overwritten.
     - serious
     - The fill counts as busy. The dsp side shows not-ready from reset entry to the end of the
       fill, and overlapping requests complete with ``NOT_READY``.
     - Bench run ``test=resets``.
   * - L3
     - A mon_clk reset alone resets a toggle synchronizer, which then shows a false marker.
     - serious
     - Reset-safe event synchronizers. Capture is a request and acknowledge pair with a sequence
       bit. A mon_clk reset or a time-out aborts the engine with an error status.
     - Bench run ``test=resets`` (each reset alone in mid-update).
   * - L4
     - A dsp_clk reset held the pass-through registers and lost receive-path words.
     - serious
     - The two pass-through stages have no reset.
     - Bench run ``test=resets``: ``rx_out`` checked through a dsp_clk reset.
   * - L5
     - Replacing every flop put the OCC's scan_en synchronizer and pulse counter into a chain.
     - serious
     - The OCC's own control flops are never scanned, and its counter is held clear while the
       synchronized scan_en is 1.
     - ``scripts/occ_pulses/run.py`` (exact pulses per capture for counts 1 to 4, none in shift)
       and ``scripts/scan_shift/run.py`` (every chain shifts at its length, the OCC flops on none of
       the stitched chains), first on the placed netlist of run P5. ``make dft-check`` runs both on
       the final netlist of release run R10, and both pass there. On R9's final netlist, which is
       the same, eleven chains shift at their stitched lengths (2,042 or 2,043 flops on dsp_clk,
       185 on mon_clk, 609 on ring_clk and the four program flops on scan_clk), and eight captures
       give exactly their programmed pulses.
   * - B1
     - Port registers must arrive within 50 ps of the mean clock arrival, and edge registers are the
       far leaves of a mid-west tree.
     - serious
     - The tree balances the edge registers to the mean. Output launch flops use LVT.
     - ``make clock-check`` on the extraction of the final database passes in release run R10.
       On R9's extraction of the same database the 602 dsp_clk port registers arrive between
       -11.1 and +13.4 ps (SS), -10.3 and +13.3 ps (TT) and -10.1 and +13.9 ps (FF) from the mean,
       and the 65 mon_clk ones between -6.1 and +15.7, -5.6 and +11.6, and -5.6 and +9.4 ps.
       R10's sign-off clocks check gives 12.0 ps for dsp_clk and 19.2 ps for mon_clk at SS and
       passes. The pass-through stages are placed at their pins by
       ``flow/passthrough.tcl``. On the routed run R1, ``signoff``'s port skew items gave 44.0,
       32.4 and 26.4 ps for dsp_clk and passed.
   * - B2
     - One macro column gives about 265 free tracks for the 256-bit pass-through.
     - serious
     - The corridor spans the whole centre region, M7 straps are sparse over it and the clock
       crosses it on M6.
     - ``make congestion-check`` and ``make corridor-check`` pass in release run R10. On R9's
       repaired global route, which is the same, no layer overflows and no map cell of the
       corridor is above 100%. Mean usage in the corridor is 72.0% over all layers (57.4% outside)
       and 76.1% on M5 (40.4% outside), above R3's 64.2% and 68.9% because the bus now runs the
       whole height between the two pass-through stages. On R9's routed database the clock
       crosses on M6 (162.9 um) and reaches the pass-through stages on M2 to M4, and on M5 only
       10 stubs under 1 um remain (2.8 um in all). R3 had 538 um of clock along the corridor on
       M5 and 12 um on M7.
   * - B3
     - Fifteen complex multipliers at the widest word lengths give 63,000 to 79,000 instances.
     - serious
     - Word lengths no wider than SQNR needs. The first synthesis is counted and the outline
       follows from it. The outline is then fixed at the RTL freeze.
     - The first synthesis record in ``runs/``: 112,033 cells at POINTS = 2, mostly the fifteen
       multipliers, so the specification corrects the planned size to 112,000 cells. Release run
       R10's synthesis gives 112,530 cells, which sign-off's ``size`` check holds to 1.5 times the
       planned size. Its floorplan, which is R9's byte for byte, keeps the frozen die of
       39,228 um2 at 52.4% starting utilization.
   * - S1
     - The LMS gradient is centred on tap 0 while the filter's main tap is tap 16, so a gain error
       grows a pre-echo at tap 0.
     - serious
     - Both gradients are multiplied by W128^(16k) (a 16-tap shift in the tap window) before the
       tap constraint.
     - ``model/closed_loop.py`` gain-only case: tap 16 moves, tap 0 stays at or below 0.002.
       Bench run ``test=update`` checks the RTL against the model.
   * - S2
     - A ring_clk reset alone returns the request toggle to 0 and can send a false request into the
       running dsp_clk domain after an odd number of requests.
     - serious
     - The event synchronizer carries the source's reset status to the destination, which
       discards events and reloads its previous-value flop until the toggle has settled.
     - Bench run ``test=resets`` after odd and even request counts.
   * - S3
     - Back-to-back ring requests to one slice have no defined outcome.
     - serious
     - One access outstanding per slice. A second request leaves as ``BUSY`` and the first is
       undisturbed.
     - Bench run ``test=ring``: requests in consecutive ring_clk cycles.
   * - S4
     - Both bin-buffer start lags are one cycle short, so a word is read while it is written.
     - serious
     - Lags recomputed with write latency and word packing: 17 cycles for the correction and 32 for
       the inverse, which reads in bit-reversed order.
     - ``model/bin_schedule.py --check`` and the same-address assertion in every 1R1W wrapper
       during every traffic run.
   * - S5
     - Firmware coefficient writes can hit the word that the correction reads in that cycle.
     - serious
     - The coefficient store never writes a word in the cycle in which the correction reads it.
     - Bench run ``test=ring`` with input at full rate, with the wrapper assertion on.

Release 1.1 change
------------------

In release 1.1 ``DAC_CLIPS`` (ring address 0x0F) counts the components that the rounding stage
saturates in beats sent to the DAC. The change is a functional ECO on release 1.0's final routed
database (specification, section Release 1.1: DAC clip counter). The bench runs below are those of
the patched design, listed in ``eco/dac_clips/design.json`` at commit 16681df and run by ``signoff run
signoff/iqpc_slice_dac_clips.toml`` there. Release 2.0 merged that design into ``rtl/``, and its
bench runs are those of ``design.json`` now. The checks named for E2 and E3 run on the ECO's own databases.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 32 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A clear bit in ``CONTROL``. Every ``CONTROL`` write also loads ``FREEZE``, so a clear
       written while the engine is frozen in pass A releases it. Pass B then runs and writes B
       coefficients that firmware meant to hold back.
     - serious
     - ``CONTROL`` gets no new bit. ``DAC_CLIPS`` is cleared by its own read (E4).
     - Bench run ``test=freeze`` of the patched design: the engine is frozen in pass A and
       ``DAC_CLIPS`` is then read. ``FROZEN`` must stay set and pass B must not start.
   * - E2
     - New flops copied by name are clocked from the OCC output net, which in release 1.0's
       database drives only the trunk buffer. Their clock then arrives more than 200 ps before
       that of the tree's registers, and skew rises from 44.5 ps to over 80 ps. If the net name
       has gone, the flops are left without a clock.
     - serious
     - Each new flop is connected to the nearest dsp_clk leaf net of the release tree. Changed
       leaf nets are routed under the clock wiring rule.
     - ``make dac-clips-signoff``: its clock check (skew and insertion on the ECO's extracted
       database) and its corridor check, and the clocks check of the ECO's sign-off. In run D1
       the 25 new flops sat on the leaves with the nearest buffer, and the corridor check failed
       on one leaf that ran 3.4 um on M5 along the corridor to flops placed at its edge. Run D2
       keeps new flops 3 um clear of the corridor and takes the leaf of the nearest register
       among leaves with no pin in the corridor, at most eight new flops a leaf. Its corridor
       check passes, and its clock check passes with dsp_clk skew 45.0 / 43.5 / 43.9 ps and
       insertion at most 290.1 / 237.7 / 212.0 ps at SS / TT / FF (release 1.0: 44.5 / 43.1 /
       43.5 ps and 289.5 / 237.2 / 211.6 ps). Release run R12 rebuilt D2's databases byte for
       byte and its clock and corridor checks passed with the same figures.
   * - E3
     - The release database is filled, so new cells cannot be legalized until the fill is
       removed, and the frozen placement check then counts the removed fill as removed cells.
     - minor
     - Fill is removed first and placed again by the route. The frozen check leaves fill out of
       its placement comparison (an ``except`` entry for it matched no change in run D1), so the
       ``[frozen]`` table lists only the gates swept from the replaced cones and the one start
       cell that the timing ECO sized up and moved, with their reason.
     - The frozen check of the ECO's sign-off, which passes in run D2 and in release run R12 (6 of
       6 items each).
   * - E4
     - A read followed by a separate clear, which comes at least 16 ring_clk cycles later, loses
       up to 480 clips at full rate. A count that is never cleared saturates after 21.8 us of
       full clipping.
     - minor
     - The count is cleared on read. A read returns the count and restarts it from the clips of
       the cycle in which the read is taken. A read whose response is lost loses its count, and
       the specification states this.
     - Bench run ``test=clips``: back-to-back reads at full clipping against the model,
       saturation at 0xFFFF, and a read in the first cycle after each reset.

Release 2.0 change
------------------

Release 2.0 is a new full build that lowers the power on the sustained workload (specification,
section Release 2.0: power). The change was reviewed in a fourth round (P) with the requirements
and the plan as input, and findings P3 and P5 were checked against the released specification and
floorplan figures. Bench runs named below are those of ``design.json`` and of the added bench
``tb/iqpc_slice_gates_tb.sv`` (*Verification*, section Release 2.0: reset with closed clock gates).

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 32 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A unit gate closes while its group is idle. Logic resets synchronously, so a reset of that
       domain arriving then clocks none of the group's flops. A capture write address left at 37
       writes the first capture rotated by 74 samples, and both sweeps corrupt A and B. Icarus
       turns an unknown enable into an X edge that resets the flops, so a four-state check would
       pass.
     - serious
     - The domain's synchronized reset is ORed into the enable of every unit gate
       (``capture_control``, ``ring_target``, ``ring_port`` and the engine's), and the capture
       write address also resets.
     - Added bench runs ``test=dsp_reset``, ``test=mon_reset``, ``test=ring_reset`` and
       ``test=mon_capture`` pass on the RTL. They fail on copies with the reset term removed from
       the ``ring_target`` gate or the engine's gate (register reads return their values from
       before the reset) and on a copy whose capture position is restarted only by the reset with
       the gate's reset term removed (31 of 34 bins wrong). The reset terms of the
       ``capture_control`` and ``ring_port`` gates cannot be seen at the ports, because a request
       also restarts those groups, so no run fails when they alone are removed. The added bench is
       not run on a netlist.
   * - P2
     - The breakdown listed leakage beside the groups that already hold it, and the measures
       cleared a 142 mW target by only 0.2 mW at their low end.
     - serious
     - Leakage is stated inside the groups, and the target is 143 mW, a goal of the sign-off
       configuration (``power_mw``). The breakdown is taken from one release 1.1 report first.
     - Run record *Power of release 1.1*: the kinds agree with the sign-off's figures within
       0.0005 mW, and the five gated ports draw 11.17 mW there. Build Q9 reads 140.704 mW, and the
       goal passes there (run record *Release 2.0 power builds*, section Run Q9); Q9 passed the
       sign-off command but was made in steps, so it is not release 2.0's sign-off, and no clean
       build of one commit has measured the power yet.
   * - P3
     - The plan's reset section said the fill writes A = 1, B = 0, while the engine section gives
       the 16-sample delay.
     - minor
     - The specification states the identity fill once, as the 16-sample delay that the RTL
       writes (section Data path, coefficient store).
     - Locked bench: ring reads of the coefficients after a dsp_clk reset against the model
       (``test=ring``, ``test=resets``), and the added run ``test=dsp_reset``.
   * - P4
     - A port gate passes a pulse only when its macro's enable is set, so an OCC check that
       counted pulses at every gated clock would fail on correct hardware.
     - minor
     - The exact pulse count stays at the two OCC outputs. Each new gate is checked against its
       own enable in capture, and for passing every pulse in shift.
     - ``make dft-check`` (clock controller check). On the scan databases of two release 2.0
       builds it passes with 6 and 9 gates, and it fails on netlists with a port gate's enable or
       test enable tied, or a gated clock joined to its input. On the routed final databases of
       builds Q6, Q7 and Q9 it passed (run record *Release 2.0 power builds*).
   * - P5
     - A spare set of 0.7% of the cells would move the starting utilization off the specified
       52%, and the CI floorplan check, which holds 50% to 60%, would not show it.
     - minor
     - A spare set of 60.1 um2 (55 clusters, no flop). The specification states the starting
       utilization with the spare set counted.
     - Floorplan report and the floorplan check. The netlist with the merged flops gives 51.4%
       with the spare set counted (51.3% without). Release 1.1's netlist had given 52.4%, not
       the 52.0% that the finding assumed, so the finding's premise does not hold for these
       netlists.
