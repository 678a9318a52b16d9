# EXTRACTION
# The kit has one set of extraction rules, so a single extraction serves SS, TT and FF, as it
# does for sign-off. The database is never written back, because a routed database that has been
# extracted and saved no longer routes cleanly in an ECO.
set handoff $::env(HANDOFF)
read_db $::env(OUT)/final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $handoff/work/extracted.spef
