# DATABASE
set out $::env(OUT)
read_db $out/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core xMax] - [$core xMin]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. M5 straps cross every macro at a pitch below the
# narrowest macro width (6.08 um), so each macro meets both nets. The M7 straps are the block's
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps leave the pass-through corridor (the middle 30 um of the core) open for the
# receive bus, so they stand in a west group and an east group.
set m7_pitch 10.8
set m7_width 0.544
set m7_spacing 0.512
set corridor_west [expr {$core_width / 2.0 - 15.0}]
set corridor_east [expr {$core_width / 2.0 + 15.0}]
set m7_offset 1.0
set west_straps [expr {int(($corridor_west - $m7_offset - 2 * $m7_width - $m7_spacing) / $m7_pitch) + 1}]
set east_offset [expr {$corridor_east + $m7_offset}]
set east_straps [expr {int(($core_width - $east_offset - 2 * $m7_width - $m7_spacing) / $m7_pitch) + 1}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset -number_of_straps $west_straps
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $east_offset -number_of_straps $east_straps

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays stand 34 nm apart and the rule wants 45, hence the cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRIDS
# The core pitch crosses a 6.08 um delay RAM with a single strap of each net, and the whole macro
# current then runs through that strap and its bar vias. The delay RAMs get three strap pairs of
# their own, which replace the core straps over them and their 2 um side halos. The halo is 1 um
# at the ends, so the cut core straps still reach the first rail beyond the row gap.
define_pdn_grid -name delay_macros -macro -cells {fakeregfile_32x46} -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {2.0 1.0 2.0 1.0} -grid_over_boundary
add_pdn_stripe -grid delay_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 0.9
add_pdn_connect -grid delay_macros -layers {M4 M5}
add_pdn_connect -grid delay_macros -layers {M5 M6}

# The other macros' M4 supply bars are joined to the M5 straps that cross them.
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $out/pdn.odb
