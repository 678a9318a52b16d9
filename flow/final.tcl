# DATABASE
set out $::env(OUT)
read_db $out/closure.odb
set block [ord::get_db_block]

# NET NAMES
# The scripted clock tree named each buffer's output net after the buffer. A Verilog netlist can't
# hold a net and an instance of one name, so such nets take a suffix before the netlist is written.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] != "NULL"} {
    if {[$block findNet "${name}_net"] != "NULL" || ![$net rename "${name}_net"]} {
      error "net $name could not be renamed"
    }
    incr renamed
  }
}
puts "nets renamed: $renamed"

# CHECKS
check_placement -verbose
global_connect

# Signoff reads the database and the DEF that the GDS is streamed from.
write_db $out/final.odb
write_def $out/final.def
