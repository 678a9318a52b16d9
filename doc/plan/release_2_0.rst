Release 2.0: power
==================

Release 2.0 is a new full build of the slice. Its RTL carries release 1.1's function, with the
``DAC_CLIPS`` register merged in, and it keeps the pins, the pin order, the outline and every
target of release 1.0. Its own target is the power on the sustained workload at TT, which must
fall from release 1.1's 154.2 mW to at most 143 mW. With 48 slices on the die the difference is
more than 0.5 W. The workload is that of the bench's ``test=workload`` run, and the bench does not
change, so no power is bought with lighter traffic.

Where the power goes
--------------------

Release 1.1's sign-off (release run R12, on the database of ECO run D2) splits the 154.2 mW as
below. Leakage is contained in the four groups. The breakdown by unit and by macro port is in the
run record *Power of release 1.1*.

===============================================  =========
Kind                                             mW at TT
===============================================  =========
Macros, views and the per-macro figures          87.8
Sequential cells                                 26.1
Combinational cells                              26.9
Clock network                                    13.5
Total                                            154.2
Of which leakage                                 1.8
===============================================  =========

The SRAM views charge their clock energy on every rise and fall of a macro clock pin, whatever
the enables do, so a 64x64 port clocked at 1 GHz draws about 2.7 mW and one on mon_clk about
2.15 mW. In the steady stream both capture memory ports are idle, the coefficient write ports are
idle (the coefficients change only in the identity fill, an apply sweep or a ring write), and the
overlap buffer's write port is idle one cycle in four. The bin buffer ports, the delay RAMs, the
coefficient read ports and the overlap read port are used in every cycle of a block.

Port clock gates
----------------

``sram_1r1w_64x64`` has two parameters, ``GATE_WRITE_CLOCK`` and ``GATE_READ_CLOCK``. A gated port
takes its clock through a ``clock_gate`` whose enable is the port's own enable, the signal that
the macro samples at the same edge, and whose test enable is ``scan_en``. The macro then sees an
edge only in a cycle in which it acts on that port, so the function is unchanged. In shift every
edge passes.

===========================  ============  ===========  ==========================
Memory                       Port          Clock        Enable
===========================  ============  ===========  ==========================
Capture                      write         mon_clk      ``capture_write_enable``
Capture                      read          dsp_clk      ``capture_read_enable``
Coefficients, C-low          write         dsp_clk      ``write_enable``
Coefficients, C-high         write         dsp_clk      ``write_enable``
Overlap buffer               write         dsp_clk      ``write_valid``
===========================  ============  ===========  ==========================

Ports used in every cycle of a block stay ungated, because a gate there only adds its own delay
and power. The scratch memory is already behind the engine's gate.

The gate is a cell of the register tree and stands next to the macro's clock pin, where an
ungated pin has its own leaf buffer. The clock tree balances the gated pin with the registers that
launch into and capture from the macro. The gate's enable must arrive before the gate's clock,
which is earlier than the macro's own clock by the gate's delay, so the enable paths are timed as
clock gating checks at the full rate in ``func`` and ``capture``.

.. include:: unit_clock_gates.rst

Cell power recovery
-------------------

Cell power is recovered by threshold swaps, where the change costs no routing.

``repair_timing -recover_power`` is not used. In build Q3 it ran in the repair stage's SS session
and took its downsizing from every cell that repair may use, hold delay cells and xp33 cells
included. It turned placement repair buffers into delay cells (a ``BUFx8`` over 60 loads became
an ``HB3xp67``), and after routing 7,115 pins were over the 320 ps slew limit at SS, which the
ECO's sizing cannot mend.

Threshold swaps run on the routed database once the ECO is routed. An RVT cell keeps the
footprint, pins and wires of its LVT twin, so a swap needs no routing. The candidates are LVT logic
cells and scan flops. Clock tree cells, the clock controllers, clock gates, ties, cells with a
dont_touch and the flops on port paths keep their cells. At SS an RVT cell is 31 to 40% slower, so
a cell is swapped only where the worst setup path through it has 60 ps of slack in ``func`` and
no load of its output sees more than 200 ps of slew, so that the slew stays under the limit. One
session for each mode then times SS, TT and FF on extracted parasitics. Where an endpoint falls
below 10 ps of setup or 8 ps of hold and has lost slack, the swaps on its path, on the loads of its
nets and, failing those, on its clock net are undone. Flops on other clock nets can still move an
edge by a fraction of a picosecond, so such an endpoint may lose up to 1 ps, and the report says
how much. An endpoint that loses more with none of these swapped may stay if it keeps half its
guard (5 ps of setup, 4 ps of hold); the report names it and its loss. The cause of such a loss
is not known: in build Q4 one func endpoint lost 1.2 ps, and the levels of its clock tree above
the leaf net hold only buffers. Each mode is finally checked on a new extraction against its slack before the swaps, and
a failure stops the build. The SLVT share does not change.

The figures below were measured on release 1.0's databases from release run R12. Power is our own
estimate at TT with the workload activity of that run's sign-off, before the slew bar was added.
Downsizing was measured on placement parasitics before the detailed route, so its figure is less
certain than that of the swaps.

=======================================  ============================  ========================
Step                                     Cells changed                 Saving at TT
=======================================  ============================  ========================
Downsizing, repair stage                 13,521 resized or moved Vt,   0.86 mW (0.51 internal,
                                         254 hold buffers added        0.34 switching)
Threshold swaps, after the ECO           18,874 to RVT (14,760 scan    1.03 mW (0.84 internal,
                                         flops, 4,114 logic cells)     0.15 switching, 0.04
                                                                       leakage)
=======================================  ============================  ========================

=======  ================  ================  ================
Mode     SS setup, hold    TT setup, hold    FF setup, hold
=======  ================  ================  ================
func     6.7, 18.6 ps      170.1, 12.3 ps    255.8, 6.8 ps
         6.2, 21.1 ps      170.0, 13.2 ps    255.8, 8.1 ps
capture  6.7, 18.6 ps      170.1, 12.3 ps    255.8, 6.8 ps
         6.2, 21.1 ps      170.0, 13.2 ps    255.8, 8.1 ps
shift    555.3, 10.8 ps    657.2, 12.9 ps    712.2, 8.0 ps
         544.9, 27.9 ps    652.5, 20.2 ps    709.6, 8.8 ps
=======  ================  ================  ================

Each mode's first row is the ECO's result and the second row follows the swaps. The worst setup
path in ``func`` and ``capture`` lost 0.5 ps through clock pin loads on other clock nets.

Closure round
-------------

A second ECO round (``make closure``, ``closure.odb``) runs on the swapped database before the
final stage. It is the ECO of ``flow/eco.tcl`` again, one session for each mode on a new
extraction and one detailed route, under its own report (``closure.rpt``). It mends what the ECO
route and the swaps leave: the ECO times each net that it changes on an estimate of its new global
route, and the swaps slow the cells that they change. Both ECO rounds read the constraints after
the parasitics, so that the port budgets take their reference register from the extracted clock
arrivals, as sign-off does.

In ``shift``, ``scan_en`` holds the SE pin of every unit clock gate at 1, and OpenSTA passes no
clock edge through an ICG whose SE or ENA is held at 1. The registers behind those gates were
therefore untimed in the flow's shift sessions, though sign-off times them. Every flow session
now sets such an SE pin to 0 for its own timer (``stage_open_test_gates`` in
``flow/stage.tcl``), so the gate passes the clock by its enable, which is not constant. On the
final database of build Q5 in ``shift`` at SS this took the flow's worst hold from +30.6 ps to
-32.5 ps, against -30.7 ps at sign-off (``cap_data`` to ``u_capture_control.beat_data``).

Besides the resizer's repair, each round makes the mends of ``flow/eco_fixes.tcl``. Each acts only
where it finds its fault:

- A scan chain that ends on a run of synchronizing registers (the rule of the scan stitch, in
  ``flow/scan_rules.tcl``) moves the flop before that run to its end. The path is traced from the
  ``scan_out`` port, since repair may have replaced the stitch's output buffer.
- A register, clock gate or macro clock pin over 56 ps at TT (sign-off's limit is 60 ps) gets a
  ``BUFx8`` SLVT repeater in the row of its net's driver, below the centre of the pins over the
  limit. It takes those pins and every pin nearer to it than to the driver. A leaf buffer stands
  at the corridor's edge and reaches the registers in the band below M5, so its input net then
  crosses the band on one horizontal wire. The tree's own buffers are left alone, so the tree
  above the leaves keeps its balance.
- These edits are made in the database after the session's last resizer command: a buffer made
  there before ``repair_timing`` stopped it with EST-0104, and the resizer's own
  ``insert_buffer`` stopped the session with a floating point exception. The sessions that
  follow time the new clock latency and scan paths on estimates of their global routes and
  repair them, and the shift session comes last.
- A data net with a pin over 280 ps whose driver has no larger size gets a ``BUFx12f``
  repeater half way from the driver to the farthest such pin, which takes every load nearer to
  it than to the driver.

The ECO route (``flow/eco_route.tcl``) keeps clock wires off M5 and M7 in the pass-through
corridor, where the bus runs. It looks for clock nets that run along the band for 1 um or more
on those layers, by their wires or, for a net that an ECO session changed, by the guides of that
session's global route. That route counts only the demand of the nets that it routes again, so
it sees the bus's tracks as free: in build Q6 it took the output net of the ring target's clock
repeater 41 um down the band on M5. A net of two pins on either side of the band gets guides by
hand, one M6 piece across it. Any other such net is made anew on the same pins, under its own
name, type and wiring rule, and routed globally again with M5 and M7 closed over the band and
1 um beyond each edge, so that it steps between rows outside the band and crosses it on M6. The
incremental router routes a net again only when its pins change, hence the new net.

Duplicate flops
---------------

Synthesis keeps every RTL register as a flop of its own, so that the netlist's registers pair with
the RTL's. Registers that always equal another one are therefore merged in the RTL itself. The run
record *Duplicate flops* lists them.

Spare cells
-----------

Release 2.0 is the base for later metal-only ECOs, so it carries spare cells. They are placed by
``flow/spares.tcl``, which the global placement stage runs once the pass-through stages stand.
The core is divided into a grid of 7 columns and 9 rows, 24.3 um by 24.5 um. A grid point inside
a macro keep-out (the 2 um halo or the pin strip) or in the pass-through's stage rows (the 30 um
corridor from each edge to the inner end of its stage block) gets no cluster. Every other point
gets a cluster within 6 um, clear of the ten rows along each core edge where the port buffers
stand. Eight points fall in keep-outs, so the set has 55 clusters, none farther than 1.1 um from
its grid point. A cluster is named after its grid point, for example ``spare_4_1_nand2_0``, and
holds the cells below in two rows.

===================  ======  =========  ==============
Cell                 Count   Inputs     Area (um2)
===================  ======  =========  ==============
INVx1                3       low        0.1312
BUFx2                1       low        0.0729
BUFx4                1       low        0.1021
NAND2xp5             3       low        0.1750
NOR2xp33             3       high       0.1750
AOI22xp5             2       low        0.1750
OAI22xp5             2       high       0.1750
TIELOx1, TIEHIx1     1 each  -          0.0875
Cluster              17                 1.0935
===================  ======  =========  ==============

The set is 55 x 1.0935 = 60.1 um2, 0.36% of the 16,588 um2 of cells and 0.16 points of
utilization. The starting utilization with the set counted is 51.4% (section Size of the
floorplan). Every cell is RVT. An unused spare costs only leakage, and at TT the set leaks 45 nW
in RVT against 405 nW in LVT. Each input is tied where the cell leaks least, NAND2 and AOI22 low,
NOR2 and OAI22 high, to a tie cell of the cluster's own. Outputs are open.

The set holds no flop. A scan flop with its clock tied low is an unclocked register to the
timer, and ``check_setup -no_clock`` reports it even with case analysis on its clock pin. The
placement stage stops on any ``check_setup`` finding, and the sign-off's constrained check
requires a clean ``check_setup``. An ECO that needs a new register therefore changes the base
layers.

The cells are placed fixed and carry the database's do-not-touch flag, as do their tie nets, so
repair, tie fanout repair (which serves only the LVT tie cells), legalization, fill and the ECO
leave them as they are. The floorplan check holds them to this: every free grid point has a
complete cluster within 6 um, each cell is fixed and flagged, outside the keep-outs and the edge
rows, with its inputs on the cluster's tie cells and its outputs open. The sign-off's structure
check needs no allowance for the set. Run on release run R12's final database with the set added,
it passed all six items with 0 unlisted constant outputs, unread inputs and undriven nets.

Tests
-----

Every run of release 1.1's bench passes on the RTL and on the final netlist. A bench file of its
own, beside the locked bench, resets each domain alone while the unit gates of that domain are
closed and checks that every flop behind each gate reaches its reset value, as seen at the ports,
and that a capture in the first cycles after a mon_clk reset alone stores the block unrotated. The
clock controller check of the netlist keeps its exact pulse count at the two OCC outputs, and
checks each new gate against its own enable in capture and for passing every pulse in shift.
Skew, insertion delay and port register arrival are measured with the gated branches included.
