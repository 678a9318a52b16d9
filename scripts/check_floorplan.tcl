# SETTINGS
set database $::env(CHECK_ODB)
set utilization_low 50.0
set utilization_high 60.0
set halo 2.0
set chain_spread_limit 0.05

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
# Cells, taps, spare cells and macros over the core, as the sign-off placement figure counts them.
set occupied 0.0
set spare_occupied 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set occupied [expr {$occupied + $area}]
  if {[string match spare_* [$instance getName]]} {
    set spare_occupied [expr {$spare_occupied + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $occupied / $core_area}]
set spare_share [expr {100.0 * $spare_occupied / $core_area}]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  fail [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $utilization_low $utilization_high]
} else {
  pass [format "utilization %.1f%%, of which spare cells %.2f%%" $utilization $spare_share]
}

# MACROS
# Orientation follows the data flow: pins face the logic that each macro serves.
set expected_orientation [dict create \
  u_overlap_buffer.u_ram.u_macro MY \
  u_fft_forward.u_lane0_delay.u_macro MY \
  u_fft_forward.u_lane1_delay.u_macro MY \
  u_bin_buffer.u_x_low.u_macro MY \
  u_bin_buffer.u_x_high.u_macro MY \
  u_coefficient_store.u_c_low.u_macro MY \
  u_bin_buffer.u_y_low.u_macro R0 \
  u_bin_buffer.u_y_high.u_macro R0 \
  u_coefficient_store.u_c_high.u_macro R0 \
  u_fft_inverse.u_lane0_delay.u_macro R0 \
  u_fft_inverse.u_lane1_delay.u_macro R0 \
  u_capture_memory.u_macro MY \
  u_update_engine.u_scratch.u_macro R0]

set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
  }
}
if {[llength $macros] != [dict size $expected_orientation]} {
  fail "[llength $macros] macros, expected [dict size $expected_orientation]"
}

set halo_dbu [expr {round($halo * $dbu)}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![dict exists $expected_orientation $name]} {
    fail "macro $name is not in the floorplan"
    continue
  }
  if {[$macro getOrient] != [dict get $expected_orientation $name]} {
    fail "macro $name is [$macro getOrient], expected [dict get $expected_orientation $name]"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other == $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] + $halo_dbu && [$other_box xMin] < [$box xMax] + $halo_dbu &&
        [$box yMin] < [$other_box yMax] + $halo_dbu && [$other_box yMin] < [$box yMax] + $halo_dbu} {
      fail "macro $name is within the halo of [$other getName]"
    }
  }
}

# Keep-outs: no standard cell inside a macro's halo. Global placement is not legal yet, so a
# database from before detailed placement (CHECK_LEGAL 0) is not judged here.
set intruders 0
set judge_keepouts [expr {![info exists ::env(CHECK_LEGAL)] || $::env(CHECK_LEGAL) != 0}]
if {!$judge_keepouts} {
  puts "NOT JUDGED keep-outs around the macros: the database is from before legalization"
}
foreach instance [$block getInsts] {
  if {!$judge_keepouts} {
    break
  }
  set master [$instance getMaster]
  if {[$master isBlock] || ![$instance isPlaced]} {
    continue
  }
  set box [$instance getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo_dbu && [$macro_box xMin] - $halo_dbu < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] + $halo_dbu && [$macro_box yMin] - $halo_dbu < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$instance getName] inside the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0 && $judge_keepouts} {
  pass "[llength $macros] macros placed, oriented and clear of cells within $halo um"
} elseif {$intruders == 0} {
  pass "[llength $macros] macros placed and oriented"
}

# PINS
# Side of every port, by name
proc expected_side {name} {
  foreach {pattern side} {
    samp_* west dsp_clk west dsp_rst_n west
    dac_* east
    cap_* north mon_clk north mon_rst_n north ring_* north slice_id* north rx_in* north
    rx_out* south scan_* south test_mode south
  } {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return unknown
}

set pin_failures 0
set rx_positions [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    incr pin_failures
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side unknown
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  }
  set expected [expected_side $name]
  if {$side != $expected} {
    fail "port $name on the $side side, expected $expected"
    incr pin_failures
  }
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    fail "port $name on $layer"
    incr pin_failures
  }
  if {[regexp {^rx_(in|out)\\?\[([0-9]+)\\?\]$} $name -> direction bit]} {
    dict set rx_positions $direction $bit [list [$box xMin] $layer]
  }
}

# Pass-through bits run straight: each rx_out bit directly below its rx_in bit
for {set bit 0} {$bit < 256} {incr bit} {
  if {![dict exists $rx_positions in $bit] || ![dict exists $rx_positions out $bit]} {
    fail "pass-through bit $bit lacks a pin"
    incr pin_failures
  } elseif {[dict get $rx_positions in $bit] != [dict get $rx_positions out $bit]} {
    fail "pass-through bit $bit is not straight: in [dict get $rx_positions in $bit], out [dict get $rx_positions out $bit]"
    incr pin_failures
  }
}
if {$pin_failures == 0} {
  pass "[llength [$block getBTerms]] ports on their sides, pass-through pins aligned"
}

# SUPPLIES
set unconnected 0
foreach instance [$block getInsts] {
  foreach iterm [$instance getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        fail "supply pin [$instance getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
if {$unconnected == 0} {
  pass "every supply pin connected"
}

# SCAN
# Only the OCC control flops and the OCC program chain may stay plain flops.
set plain 0
set scan_flops {}
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {[string match "DFF*" $master]} {
    if {![regexp {^u_occ_(dsp|mon|program)\.} [$instance getName]]} {
      incr plain
      if {$plain <= 5} {
        fail "flop [$instance getName] ($master) has no scan twin"
      }
    }
  } elseif {[string match "SDF*" $master]} {
    lappend scan_flops $instance
  }
}
if {$plain == 0} {
  pass "[llength $scan_flops] scan flops, no plain flop outside the OCCs"
}

# Chains are traced from each scan_in pin through SI and QN
proc port_bterm {name} {
  set block [ord::get_db_block]
  return [$block findBTerm $name]
}

# Nets reached from a net through buffers, since repair buffers long scan wires too
proc buffered_nets {net} {
  set reached [list $net]
  for {set index 0} {$index < [llength $reached] && $index < 64} {incr index} {
    foreach iterm [[lindex $reached $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match "BUF*" [$master getName]] && [[$iterm getMTerm] getName] == "A"} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend reached $output
        }
      }
    }
  }
  return $reached
}

proc next_scan_flop {net} {
  foreach reached [buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      if {[[$iterm getMTerm] getName] == "SI"} {
        return [$iterm getInst]
      }
    }
  }
  return "NULL"
}

set stitched 0
foreach flop $scan_flops {
  set net [[$flop findITerm SI] getNet]
  if {$net != "NULL" && [$net getName] != "scan_tie_low"} {
    incr stitched
  }
}

if {$stitched == 0} {
  puts "NOTE scan chains not stitched yet"
} else {
  set on_chain [dict create]
  set dsp_lengths {}
  for {set chain 0} {$chain < 10} {incr chain} {
    set net [[port_bterm "scan_in\[$chain\]"] getNet]
    set length 0
    set last "NULL"
    while {$net != "NULL"} {
      set next [next_scan_flop $net]
      if {$next == "NULL"} {
        break
      }
      if {[dict exists $on_chain [$next getName]]} {
        fail "flop [$next getName] on two chains"
        break
      }
      dict set on_chain [$next getName] $chain
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$length == 0} {
      fail "chain $chain is empty"
      continue
    }
    if {[regexp {first_stage|\.stage\\?\[0\\?\]} [$last getName]]} {
      fail "chain $chain ends on a synchronizer first stage [$last getName]"
    }
    set out_net [[port_bterm "scan_out\[$chain\]"] getNet]
    set reaches [expr {[lsearch -exact [buffered_nets [[$last findITerm QN] getNet]] $out_net] >= 0}]
    if {!$reaches} {
      fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$chain < 8} {
      lappend dsp_lengths $length
    }
    puts "chain $chain: $length flops"
  }
  if {[dict size $on_chain] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops on no chain"
  }
  if {[llength $dsp_lengths] == 8} {
    set longest [tcl::mathfunc::max {*}$dsp_lengths]
    set shortest [tcl::mathfunc::min {*}$dsp_lengths]
    if {double($longest - $shortest) / $longest > $chain_spread_limit} {
      fail "dsp_clk chains from $shortest to $longest flops, more than 5% apart"
    } else {
      pass "eight dsp_clk chains of $shortest to $longest flops"
    }
  }
}

# FLOW SETTINGS
# Every stage sets its routing layers, most of them through flow/stage.tcl, and each setting must
# hold signals to M2..M7.
set settings_found 0
set settings_wrong {}
foreach script [lsort [glob flow/*.tcl]] {
  set channel [open $script r]
  set text [read $channel]
  close $channel
  foreach {match bottom top} [regexp -all -inline {set_routing_layers -signal (M[0-9])-(M[0-9])} $text] {
    incr settings_found
    if {$bottom != "M2" || $top != "M7"} {
      lappend settings_wrong "$script $bottom-$top"
    }
  }
}
if {$settings_found == 0 || [llength $settings_wrong] > 0} {
  fail "signal routing not held to M2-M7 ($settings_found settings found, off: $settings_wrong)"
} else {
  pass "signal routing layers M2-M7 in $settings_found settings"
}

# PASS-THROUGH REGISTERS
# Each stage register stays beside its own pin: at most 3 um along the edge and 8 um into the core.
source flow/passthrough.tcl
set along_limit 3.0
set across_limit 8.0
set far_registers 0
foreach {port_name finder} {rx_in register_from_input rx_out register_from_output} {
  for {set bit 0} {$bit < 256} {incr bit} {
    set bterm [$block findBTerm "$port_name\[$bit\]"]
    if {[catch {$finder $bterm} register]} {
      fail $register
      incr far_registers
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set box [$register getBBox]
    set along [expr {abs([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0 / $dbu}]
    set across [expr {abs([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0 / $dbu}]
    if {$along > $along_limit || $across > $across_limit} {
      incr far_registers
      if {$far_registers <= 5} {
        fail [format "%s of %s is %.1f um along and %.1f um across from its pin" [$register getName] \
          "$port_name\[$bit\]" $along $across]
      }
    }
  }
}
if {$far_registers == 0} {
  pass "512 pass-through registers within $along_limit um along and $across_limit um across from their pins"
} elseif {$far_registers > 5} {
  fail "$far_registers pass-through registers in all away from their pins"
}

# SPARE CELLS
# Each point of a 25 um grid over the core that lies outside the keep-outs holds a cluster named
# after it (spare_ROW_COLUMN_*) within 6 um: every kind of gate, inputs on the cluster's own tie
# cells, outputs open, fixed and flagged against repair. A cluster stays outside the macro halos,
# the pin strips, the stage rows over the corridor and the rows along the core's edges.
set spare_pitch 25.0
set spare_shift 6.0
set spare_edge 2.7
set spare_kinds {INV BUF NAND2 NOR2 AOI22 OAI22 TIELO TIEHI}

set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list "the halo of [$macro getName]" [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list "a pin strip" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set corridor_low [expr {$die_middle - round(15.0 * $dbu)}]
set corridor_high [expr {$die_middle + round(15.0 * $dbu)}]
set north_inner [$core yMax]
set south_inner [$core yMin]
for {set bit 0} {$bit < 256} {incr bit} {
  if {![catch {register_from_input [$block findBTerm "rx_in\[$bit\]"]} register]} {
    set north_inner [expr {min($north_inner, [[$register getBBox] yMin])}]
  }
  if {![catch {register_from_output [$block findBTerm "rx_out\[$bit\]"]} register]} {
    set south_inner [expr {max($south_inner, [[$register getBBox] yMax])}]
  }
}
lappend keepouts [list "the north stage rows" $corridor_low $north_inner $corridor_high [$core yMax]]
lappend keepouts [list "the south stage rows" $corridor_low [$core yMin] $corridor_high $south_inner]

proc keepout_of {x_low y_low x_high y_high} {
  foreach keepout $::keepouts {
    lassign $keepout name other_x_low other_y_low other_x_high other_y_high
    if {$x_low < $other_x_high && $other_x_low < $x_high && $y_low < $other_y_high && $other_y_low < $y_high} {
      return $name
    }
  }
  return ""
}

# Clusters by name, with their cells' box
set clusters [dict create]
set spare_failures 0
set spare_cells 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spare_cells
  if {![regexp {^spare_([0-9]+)_([0-9]+)_} $name -> row column]} {
    fail "spare cell $name is not named after a grid point"
    incr spare_failures
    continue
  }
  set box [$instance getBBox]
  set cluster "${row}_$column"
  if {![dict exists $clusters $cluster]} {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
  }
  lassign [dict get $clusters $cluster] x_low y_low x_high y_high kinds
  regexp {^[A-Z]+[0-9]*} [[$instance getMaster] getName] kind
  dict set clusters $cluster [list [expr {min($x_low, [$box xMin])}] [expr {min($y_low, [$box yMin])}] \
    [expr {max($x_high, [$box xMax])}] [expr {max($y_high, [$box yMax])}] [lappend kinds $kind]]

  set problems {}
  if {[$instance getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "not fixed ([$instance getPlacementStatus])"
  }
  if {![$instance isDoNotTouch]} {
    lappend problems "not flagged against repair"
  }
  set edge [expr {round($spare_edge * $dbu)}]
  if {[$box xMin] < [$core xMin] + $edge || [$box xMax] > [$core xMax] - $edge ||
      [$box yMin] < [$core yMin] + $edge || [$box yMax] > [$core yMax] - $edge} {
    lappend problems "within $spare_edge um of the core's edge"
  }
  set inside [keepout_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$inside != ""} {
    lappend problems "inside $inside"
  }
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $kind in {TIELO TIEHI}} {
      continue
    }
    if {[$iterm isOutputSignal] && $net != "NULL"} {
      lappend problems "output [[$iterm getMTerm] getName] on [$net getName]"
    } elseif {[$iterm isInputSignal]} {
      set driver ""
      if {$net != "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getName]
          }
        }
      }
      if {![string match "spare_${cluster}_tie_*" $driver]} {
        lappend problems "input [[$iterm getMTerm] getName] not held by the cluster's tie cell"
      }
    }
  }
  if {[llength $problems] > 0} {
    incr spare_failures
    if {$spare_failures <= 5} {
      fail "spare cell $name: [join $problems {, }]"
    }
  }
}

# Every free grid point holds a whole cluster within the shift
set grid_columns [expr {max(1, round(double([$core dx]) / $dbu / $spare_pitch))}]
set grid_rows [expr {max(1, round(double([$core dy]) / $dbu / $spare_pitch))}]
set expected 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set point_x [expr {round([$core xMin] + ($column + 0.5) * double([$core dx]) / $grid_columns)}]
    set point_y [expr {round([$core yMin] + ($row + 0.5) * double([$core dy]) / $grid_rows)}]
    set cluster "${row}_$column"
    if {[keepout_of $point_x $point_y [expr {$point_x + 1}] [expr {$point_y + 1}]] != ""} {
      if {[dict exists $clusters $cluster]} {
        incr spare_failures
        fail "spare cluster $cluster stands at a grid point inside a keep-out"
      }
      continue
    }
    incr expected
    if {![dict exists $clusters $cluster]} {
      incr spare_failures
      fail [format "no spare cluster at grid point %s (%.1f %.1f um)" $cluster \
        [expr {double($point_x) / $dbu}] [expr {double($point_y) / $dbu}]]
      continue
    }
    lassign [dict get $clusters $cluster] x_low y_low x_high y_high kinds
    set missing [lmap kind $spare_kinds {expr {$kind in $kinds ? [continue] : $kind}}]
    if {[llength $missing] > 0} {
      incr spare_failures
      fail "spare cluster $cluster lacks $missing"
    }
    set distance [expr {hypot(($x_low + $x_high) / 2.0 - $point_x, ($y_low + $y_high) / 2.0 - $point_y) / $dbu}]
    if {$distance > $spare_shift} {
      incr spare_failures
      fail [format "spare cluster %s stands %.1f um from its grid point" $cluster $distance]
    }
  }
}
if {[dict size $clusters] > $expected} {
  incr spare_failures
  fail "[dict size $clusters] spare clusters for $expected free grid points"
}
if {$spare_failures == 0} {
  pass [format "%d spare clusters on the free grid points, %d cells, %.1f um2, fixed and clear of the keep-outs" \
    [dict size $clusters] $spare_cells [expr {$spare_occupied / $dbu / $dbu}]]
}

# VERDICT
if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
