# SESSION
# OpenRCX leaves its RC network in the database it extracts, and a detailed route of such a
# database reported over a million violations in its first pass. This session therefore writes
# the SPEF and nothing else, and the repair sessions read a database that was never extracted.
set platform_dir $::env(PLATFORM_DIR)

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# NET NAMES
# A SPEF node is named net:index, so the timer reads a node of a net that shares its name with an
# instance as a pin of that instance and loses it. The 390 tree nets named after their buffer
# then had no wire delay, which put the dsp_clk leaves 74 ps early at FF. Such nets take the
# suffix that flow/eco.tcl gives them too.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] != "NULL" && ![$net rename "${name}_net"]} {
    error "net $name could not be renamed"
  }
}

# EXTRACTION
# The kit's rules hold one process corner, so one SPEF serves SS, TT and FF. The via resistances
# are the kit's and are already in the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
