# SCAN FLOP REPLACEMENT
# Every DFFHQN becomes the SDFH of the same drive and threshold. The OCC control flops run on
# the raw fast clock and the OCC program chain is already a shift register, so both stay plain.
# SE and SI are tied low here and taken over by the chain stitching after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_instance [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie_instance findITerm L] connect $tie_net

set replaced 0
set kept 0
foreach instance [$block getInsts] {
  set master_name [[$instance getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }

  set name [$instance getName]
  if {[regexp {^u_occ_(dsp|mon|program)\.} $name]} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master == "NULL"} {
    error "no scan twin for $master_name"
  }

  set data_net [[$instance findITerm D] getNet]
  set clock_net [[$instance findITerm CLK] getNet]
  set output_net [[$instance findITerm QN] getNet]
  odb::dbInst_destroy $instance

  set scan_instance [odb::dbInst_create $block $scan_master $name]
  [$scan_instance findITerm D] connect $data_net
  [$scan_instance findITerm CLK] connect $clock_net
  if {$output_net != "NULL"} {
    [$scan_instance findITerm QN] connect $output_net
  }
  [$scan_instance findITerm SE] connect $tie_net
  [$scan_instance findITerm SI] connect $tie_net
  incr replaced
}

puts "scan replacement: $replaced flops replaced, $kept OCC flops kept"
