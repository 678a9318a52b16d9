# DATABASE
set handoff $::env(HANDOFF)
set design $::env(DESIGN)
read_db $::env(OUT)/final.odb

# ABSTRACT
# Each layer that the block wires is obstructed over the whole outline: the pass-through corridor
# on M5 and M7 and the M7 gaps between the supply straps included. The M7 straps are the supply
# pins.
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# NETLISTS
# Fill, decap and tap cells have no signal pin and are left out of both netlists, as in the
# netlists that sign-off writes from the layout.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $handoff/${design}_pg.v
