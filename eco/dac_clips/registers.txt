# New and changed registers of the patch. Every other register keeps its cone from release 1.0,
# and sign-off's equivalence check against the patched netlist proves it unchanged.
u_dac_output.clip_count[*]
u_ring_target.clip_transit_east[*]
u_ring_target.clip_transit_north[*]
u_ring_target.dac_clips[*]
u_ring_target.response_data[*]
u_ring_target.response_error
