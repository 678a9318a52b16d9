# DATABASE
set out $::env(OUT)
read_db $out/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# FIRST PLACEMENT
# A placement by wire length alone gives the chains their order. The tie net that holds SE and
# SI until now is left out of it by its fanout.
global_placement -density 0.62

# SCAN CHAIN STITCHING
# dsp_clk flops form eight chains of equal length, mon_clk and ring_clk flops one chain each.
# SDFH has only QN, so every stage inverts. Chain 10 is the OCC program register in the RTL and
# is left alone.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock domain of a flop, found by walking its clock net back through gates and buffers to
# the OCC or clock multiplexer that roots it. Clock nets are large, so each is walked once.
set domain_of_net [dict create]
proc clock_domain {instance} {
  global domain_of_net
  set clock_net [[$instance findITerm CLK] getNet]
  if {![dict exists $domain_of_net $clock_net]} {
    dict set domain_of_net $clock_net [trace_clock $clock_net]
  }
  return [dict get $domain_of_net $clock_net]
}

proc trace_clock {net} {
  for {set step 0} {$step < 16} {incr step} {
    if {$net == "NULL"} {
      return unknown
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return unknown
    }
    set source [$driver getInst]
    set name [$source getName]
    if {[string match "u_occ_dsp.u_clock_mux.*" $name]} {
      return dsp
    }
    if {[string match "u_occ_mon.u_clock_mux.*" $name]} {
      return mon
    }
    if {[string match "u_ring_clock_mux.*" $name]} {
      return ring
    }
    set master [[$source getMaster] getName]
    if {[string match "ICG*" $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[string match "BUF*" $master] || [string match "CKBUF*" $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return unknown
    }
  }
  return unknown
}

proc location_of {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order in horizontal bands, for the single chains
proc serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry instance x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $instance $x $y]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lrange $item 2 4]
  }
  return $ordered
}

# Up the west half of a strip and down its east half, so both ends lie near the south pins
proc strip_order {entries} {
  set by_x [lsort -integer -index 1 $entries]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# A chain ends on the last register that no other domain synchronizes (flow/scan_rules.tcl).
source flow/scan_rules.tcl
proc fix_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![synchronizing_register [[lindex $chain $index 0] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain of synchronizer stages only"
  }
  if {$index != $last} {
    set entry [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $entry
  }
  return $chain
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# COLLECT
set domains [dict create dsp {} mon {} ring {}]
foreach instance [$block getInsts] {
  if {![string match "SDFH*" [[$instance getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $instance]
  if {![dict exists $domains $domain]} {
    error "scan flop [$instance getName] has no known clock root"
  }
  dict lappend domains $domain [concat $instance [location_of $instance]]
}

# ORDER
set chains {}
set dsp_entries [lsort -integer -index 1 [dict get $domains dsp]]
set dsp_count [llength $dsp_entries]
set chain_count 8
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $dsp_count / $chain_count}]
  set last [expr {($chain + 1) * $dsp_count / $chain_count - 1}]
  lappend chains [list $chain dsp [strip_order [lrange $dsp_entries $first $last]]]
}
set band [expr {round(5.4 * $dbu)}]
lappend chains [list 8 mon [serpentine [dict get $domains mon] $band]]
lappend chains [list 9 ring [serpentine [dict get $domains ring] $band]]

# SCAN ENABLE TREE
# The enable reaches every scan flop. A buffer tree is built here from the chain order, one leaf
# buffer for each run of 24 flops, 16 leaves for each branch, 8 branches for each trunk and
# one root beside the pin. Timing repair handles a net of this fanout very slowly, and it leaves
# the tree alone in functional mode, where scan_en is a constant.
proc centre_of {instances} {
  set x 0
  set y 0
  foreach instance $instances {
    lassign [location_of $instance] instance_x instance_y
    incr x $instance_x
    incr y $instance_y
  }
  set count [llength $instances]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc add_buffer {master name input loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lassign [centre_of $loads] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set branch_master [$db findMaster BUFx6f_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set leaf_size 24
set branch_size 16
set trunk_size 8

# CONNECT
set scan_enable [port_net scan_en]
set enable_loads {}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set channel [open $out/scan_chains.rpt w]
foreach item $chains {
  lassign $item index domain chain
  if {[llength $chain] == 0} {
    error "chain $index ($domain) is empty"
  }
  set chain [fix_chain_end $chain]

  set previous [port_net "scan_in\[$index\]"]
  foreach entry $chain {
    set instance [lindex $entry 0]
    [$instance findITerm SE] disconnect
    lappend enable_loads $instance
    [$instance findITerm SI] disconnect
    [$instance findITerm SI] connect $previous
    set output [$instance findITerm QN]
    set previous [$output getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "[$instance getName]_scan_out"]
      $output connect $previous
    }
  }

  # The tie or buffer that held the output low goes, and a buffer beside the last flop drives it
  set output_net [port_net "scan_out\[$index\]"]
  foreach iterm [$output_net getITerms] {
    set holder [$iterm getInst]
    $iterm disconnect
    set loads 0
    foreach other [$holder getITerms] {
      if {[$other getNet] != "NULL" && [$other isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $holder
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  lassign [location_of [lindex $chain end 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $channel "chain $index $domain [llength $chain] [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]"
  puts "scan chain $index: $domain, [llength $chain] flops"
}
close $channel

set leaves {}
for {set first 0} {$first < [llength $enable_loads]} {incr first $leaf_size} {
  set group [lrange $enable_loads $first [expr {$first + $leaf_size - 1}]]
  lappend leaves [list $group [centre_of $group]]
}
# Root beside the scan_en pin
set enable_pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set pin_box [$enable_pin getBBox]
set root [odb::dbInst_create $block $trunk_master scan_enable_root]
set root_net [odb::dbNet_create $block scan_enable_root_net]
[$root findITerm A] connect $scan_enable
[$root findITerm Y] connect $root_net
set core [$block getCoreArea]
$root setLocation [$pin_box xMin] [$core yMin]
$root setPlacementStatus PLACED

# Branches group leaves by x, trunks group branches by x
set ordered_leaves [lsort -integer -index 0 [lmap leaf $leaves {list [lindex $leaf 1 0] $leaf}]]
set branches {}
for {set first 0} {$first < [llength $ordered_leaves]} {incr first $branch_size} {
  lappend branches [lrange $ordered_leaves $first [expr {$first + $branch_size - 1}]]
}

set leaf_index 0
set branch_index 0
set trunk_index 0
for {set first 0} {$first < [llength $branches]} {incr first $trunk_size} {
  set trunk_branches [lrange $branches $first [expr {$first + $trunk_size - 1}]]
  set trunk_loads {}
  foreach branch $trunk_branches {
    foreach item $branch {
      set trunk_loads [concat $trunk_loads [lindex $item 1 0]]
    }
  }
  set trunk_net [add_buffer $trunk_master "scan_enable_trunk_$trunk_index" $root_net $trunk_loads]
  incr trunk_index
  foreach branch $trunk_branches {
    set branch_loads {}
    foreach item $branch {
      set branch_loads [concat $branch_loads [lindex $item 1 0]]
    }
    set branch_net [add_buffer $branch_master "scan_enable_branch_$branch_index" $trunk_net $branch_loads]
    incr branch_index
    foreach item $branch {
      set group [lindex $item 1 0]
      set leaf_net [add_buffer $leaf_master "scan_enable_leaf_$leaf_index" $branch_net $group]
      incr leaf_index
      foreach instance $group {
        [$instance findITerm SE] connect $leaf_net
      }
    }
  }
}
puts "scan enable tree: 1 root, $trunk_index trunk, $branch_index branch and $leaf_index leaf buffers"

# TIE REMOVAL
set tie_net [$block findNet scan_tie_low]
if {$tie_net != "NULL"} {
  if {[llength [$tie_net getITerms]] > 1} {
    error "scan flops left on the tie net"
  }
  odb::dbInst_destroy [$block findInst scan_tie_low]
  odb::dbNet_destroy $tie_net
}

global_connect

write_db $out/scan.odb
