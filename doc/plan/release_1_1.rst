Release 1.1: DAC clip counter
=============================

The precompensation raises the peak of the component that it boosts, and the rounding stage at the
DAC then saturates it with no trace at the port. Release 1.1 adds the register ``DAC_CLIPS`` (ring
map, address 0x0F), which counts the saturated components, so that firmware can back off the
drive or the step size and tell clipping from a failed update. Nothing changes at the pins, in the
data path or in the other registers. Release 1.1 is made as a functional ECO on the final database
of release 1.0, whose RTL, scripts and ``make signoff`` stay as they are.

Function
--------

``dac_output`` takes the count from the same rounding that drives ``dac_data``. A component clips
when the upper eleven bits of its rounded value, sat8's overflow test, are not all equal. The number
of clipped components of a sent beat (0 to 4, and 0 for an overlap position or an idle cycle) is
registered in ``clip_count`` beside the beat. Two registers in ``ring_target``
(``clip_transit_east``, ``clip_transit_north``) carry it from the east edge to the register map,
where ``dac_clips`` adds it and stops at 0xFFFF. A read takes the count and loads the arriving
value in its place, so no clip falls between two reads.

=========================================  ======  ==============================================
Stage                                      Cycle   Register
=========================================  ======  ==============================================
Beat on ``dac_data`` with its clip count   t       ``u_dac_output.clip_count``
East transit                               t + 1   ``u_ring_target.clip_transit_east``
North transit                              t + 2   ``u_ring_target.clip_transit_north``
In the count                               t + 3   ``u_ring_target.dac_clips``
=========================================  ======  ==============================================

A read taken in cycle t + 3 or later returns the beat's clips, which gives the fixed lag of three
cycles in the ring map. The two transit stages give the 150 um or so between the DAC flops on the
east edge and the ring target in the north band a whole cycle each, so the path meets 1 GHz at SS
by its pipeline and needs no exception.

A dsp_clk reset clears the count and both transit stages. A ring reset changes nothing on the
dsp_clk side. A read whose response a ring reset drops has still restarted the count, so its clips
are lost, as the ring map states.

ECO
---

The change is a script stage on release 1.0's ``final.odb``. The patches in ``eco/dac_clips/``
apply to a copy of the checkout, and the frozen synthesis script synthesizes the copy. The new
registers (``clip_count``, the two transit stages and ``dac_clips``) and the changed ones
(``response_data``, ``response_error`` and ``response_valid`` of ``ring_target``) take their
fan-in cones from that netlist, and the gates of the replaced cones are swept once they drive
nothing. Every other register keeps its cone, which the sign-off's equivalence check against the
patched netlist proves.

- Fill is removed first, because new cells cannot be legalized into a filled row.
- New flops are scan flops. Each joins the dsp_clk chain of its nearest neighbour, and the eight
  dsp_clk chains stay within 5% of each other.
- Each new flop's clock pin joins a dsp_clk leaf net of the release tree, the leaf of the nearest
  register among the leaves that have no pin in the pass-through corridor, with at most eight new
  flops on one leaf. The net that carries the RTL clock's name is the clock controller's output,
  ahead of the trunk and the tree levels, and a flop there would run well over 200 ps early.
- New flops stand at least 3 um clear of the corridor, which keeps their leaves off the bus
  layers M5 and M7 there. The stage stops if the global route still gives a changed clock net a
  guide along the corridor on M5 or M7.
- New cells are placed with every unchanged cell locked, and only the changed nets are routed
  again, leaf nets under the clock wiring rule.
- Release 1.0's timing ECO then repairs setup and hold in every mode at SS, TT and FF on
  extracted wires, fills and routes, and the GDS follows.

The ECO has its own sign-off configuration with the locked limits, a ``[frozen]`` table against
release 1.0's final database and goals of at most 600 added cells and 1,500 rerouted nets. The
second goal became 2,000 once run D1 showed that the detailed router reroutes about 500 standing
neighbours of the changed nets.
