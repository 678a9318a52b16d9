# DATABASE
set out $::env(OUT)
read_db $out/route.odb

# CHECKS
check_placement -verbose
global_connect

# Signoff reads the database and the DEF that the GDS is streamed from.
write_db $out/final.odb
write_def $out/final.def
