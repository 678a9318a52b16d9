# SCAN CHAIN ENDS
# A chain must not end on a synchronizer stage or on a register that another domain synchronizes
# (the later stages, the event toggles and flags, the ring port's ready), since that register's
# output then also reaches the scan_out port, and sign-off's crossing check fails such a source.
# flow/scan_stitch.tcl orders each chain by this rule, and flow/eco_fixes.tcl mends a routed
# database whose stitch came before it (build Q5: chain 9 ended on u_ring_reset.reset_later_stages).
proc synchronizing_register {name} {
  return [regexp {first_stage|later_stages|\.stage\\?\[0\\?\]|source_toggle|source_flag|u_ring_port\.ready} $name]
}
