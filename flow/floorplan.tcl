# LIBRARIES
set platform_dir $::env(PLATFORM_DIR)
set out $::env(OUT)
set design $::env(DESIGN)

source $platform_dir/liberty_suppressions.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}

# Only the macro views are read, because they mark the macros sequential and their clock pins as
# clocks in the database. The cell views take ten seconds and nothing here uses them, so the
# warning for each cell without a view is suppressed.
suppress_message ORD 2011
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_verilog $out/synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN
source flow/scan_replace.tcl

# SIZE
# The outline is the one frozen with the RTL, 52% utilization of the scan netlist at 1:1.30.
# It stays fixed when synthesis moves the cell area, so every later run keeps the same die.
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.054
set margin 2.16
set core_width 169.884
set core_height 220.860
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.1f%%, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area [expr {100.0 * $utilization}] $core_width $core_height $die_width $die_height]

# MACRO PLAN
# Positions are in core coordinates. Data flows west to east. The north band holds the monitor
# capture, the update engine and the ring, so the data path uses the core below it.
set regfile_width 8.36
set regfile_height 28.0
set delay_height 16.8
set delay_width 6.08
set scratch_height 21.6

set north_band 34.0
set datapath_height [expr {$core_height - $north_band}]
set middle [expr {$core_height / 2.0}]

# West and east edges, the sample and DAC pins sit in the gap between overlap buffer and lane 0
set west_gap_low [expr {$middle - 6.0}]
set west_gap_high [expr {$middle + 8.0}]
set lane1_y [expr {0.15 * $datapath_height}]
set lane0_y $west_gap_high
set overlap_y [expr {$west_gap_low - $regfile_height}]

# Centre columns of three, coefficients in the middle, facing the correction between them
set column_gap 5.4
set stack_bottom [expr {$datapath_height / 2.0 - (3 * $regfile_height + 2 * $column_gap) / 2.0}]
set stack_step [expr {$regfile_height + $column_gap}]
set west_column_x [expr {$core_width / 3.0}]
set east_column_x [expr {2.0 * $core_width / 3.0 - $regfile_width}]

# North band, capture under the cap pins, scratch east of the pass-through corridor
set corridor_half_width 15.0
set capture_x [expr {0.10 * $core_width}]
set scratch_x [expr {$core_width / 2.0 + $corridor_half_width + 1.0}]

set macro_plan [dict create \
  u_fft_forward.u_lane0_delay.u_macro     [list 0.0 $lane0_y MY] \
  u_overlap_buffer.u_ram.u_macro          [list 0.0 $overlap_y MY] \
  u_fft_forward.u_lane1_delay.u_macro     [list 0.0 $lane1_y MY] \
  u_bin_buffer.u_x_low.u_macro            [list $west_column_x [expr {$stack_bottom + 2 * $stack_step}] MY] \
  u_coefficient_store.u_c_low.u_macro     [list $west_column_x [expr {$stack_bottom + $stack_step}] MY] \
  u_bin_buffer.u_x_high.u_macro           [list $west_column_x $stack_bottom MY] \
  u_bin_buffer.u_y_low.u_macro            [list $east_column_x [expr {$stack_bottom + 2 * $stack_step}] R0] \
  u_coefficient_store.u_c_high.u_macro    [list $east_column_x [expr {$stack_bottom + $stack_step}] R0] \
  u_bin_buffer.u_y_high.u_macro           [list $east_column_x $stack_bottom R0] \
  u_fft_inverse.u_lane0_delay.u_macro     [list [expr {$core_width - $delay_width}] $lane0_y R0] \
  u_fft_inverse.u_lane1_delay.u_macro     [list [expr {$core_width - $delay_width}] $lane1_y R0] \
  u_capture_memory.u_macro                [list $capture_x [expr {$core_height - $regfile_height - 0.27}] MY] \
  u_update_engine.u_scratch.u_macro       [list $scratch_x [expr {$core_height - $scratch_height - 0.27}] R0]]

# MACRO PLACEMENT
# Each macro is found by its instance name. A macro missing from the table, or a table entry
# without a macro, stops the flow.
set placed {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set name [$instance getName]
  if {![dict exists $macro_plan $name]} {
    error "macro $name has no place in the floorplan"
  }
  lassign [dict get $macro_plan $name] x y orientation
  set x [expr {$margin + round($x / $site_width) * $site_width}]
  set y [expr {$margin + floor($y / 0.27) * 0.27}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  lappend placed $name
}
foreach name [dict keys $macro_plan] {
  if {[lsearch -exact $placed $name] < 0} {
    error "floorplan names $name, which the netlist lacks"
  }
}

# KEEP-OUTS
# Rows stop 2 um from every macro. A further 4 um strip on the pin edge is a soft blockage:
# global placement keeps logic out of it, and the hold buffers that the macro inputs need later
# can still be legalized into it. A partial density blockage would be taken as hard by the
# detailed placer, which then rejects the row-end taps inside it.
set halo 2.0
set pin_strip 4.0
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set box [$instance getBBox]
  set x_low [expr {double([$box xMin]) / $dbu}]
  set x_high [expr {double([$box xMax]) / $dbu}]
  set y_low [expr {double([$box yMin]) / $dbu}]
  set y_high [expr {double([$box yMax]) / $dbu}]
  if {[$instance getOrient] == "MY"} {
    set strip [list [expr {$x_high + $halo}] $y_low [expr {$x_high + $halo + $pin_strip}] $y_high]
  } else {
    set strip [list [expr {$x_low - $halo - $pin_strip}] $y_low [expr {$x_low - $halo}] $y_high]
  }
  lassign $strip strip_x_low strip_y_low strip_x_high strip_y_high
  set core_x_low $margin
  set core_x_high [expr {$margin + $core_width}]
  set strip_x_low [expr {max($strip_x_low, $core_x_low)}]
  set strip_x_high [expr {min($strip_x_high, $core_x_high)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($strip_x_low * $dbu)}] [expr {round($strip_y_low * $dbu)}] \
    [expr {round($strip_x_high * $dbu)}] [expr {round($strip_y_high * $dbu)}]]
  $blockage setSoft
}

# PINS
# North and south pins are on the vertical layers M5 and M7, west and east pins on M4. Each
# pin sits on a track of its layer.
set m5_offset 0.012
set m5_pitch 0.048
set m7_offset 0.016
set m7_pitch 0.064
set m4_offset 0.012
set m4_pitch 0.048
set pin_step 0.192

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc bus_bits {name width} {
  set bits {}
  for {set index 0} {$index < $width} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

proc place_row {pins layer edge start step} {
  global die_width die_height m4_offset m4_pitch m5_offset m5_pitch m7_offset m7_pitch
  set position $start
  foreach pin $pins {
    if {$edge == "north" || $edge == "south"} {
      if {$layer == "M7"} {
        set x [on_track $position $m7_offset $m7_pitch]
        set size {0.032 0.4}
      } else {
        set x [on_track $position $m5_offset $m5_pitch]
        set size {0.024 0.4}
      }
      set y [expr {$edge == "north" ? $die_height - 0.2 : 0.2}]
    } else {
      set y [on_track $position $m4_offset $m4_pitch]
      set size {0.4 0.024}
      set x [expr {$edge == "east" ? $die_width - 0.2 : 0.2}]
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# West, samples with the clock at the middle of the edge
set west_pins [concat samp_ready samp_valid [lrange [bus_bits samp_data 40] 0 19] \
  dsp_clk dsp_rst_n [lrange [bus_bits samp_data 40] 20 39]]
set west_middle [expr {$margin + $middle}]
set west_start [expr {$west_middle - 22 * $pin_step}]
place_row $west_pins M4 west $west_start $pin_step

# East, DAC outputs at the middle of the edge
set east_pins [concat dac_valid [bus_bits dac_data 32]]
place_row $east_pins M4 east [expr {$west_middle - 16 * $pin_step}] $pin_step

# North, capture above the capture memory and the ring at the east end
set capture_pins [concat mon_clk mon_rst_n cap_valid [bus_bits cap_data 64]]
place_row $capture_pins M5 north [expr {$margin + 0.02 * $core_width}] 0.384
set ring_pins [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 32] \
  ring_out_valid [bus_bits ring_out_data 32] [bus_bits slice_id 6]]
place_row $ring_pins M5 north [expr {$margin + 0.70 * $core_width}] 0.336

# Pass-through corridor, even bits on M5 and odd bits on M7, each bit of rx_out straight
# below its bit of rx_in
set corridor_middle [expr {$margin + $core_width / 2.0}]
set corridor_start [expr {$corridor_middle - 64 * 0.192}]
set even_in {}
set odd_in {}
set even_out {}
set odd_out {}
for {set index 0} {$index < 256} {incr index 2} {
  lappend even_in "rx_in\[$index\]"
  lappend odd_in "rx_in\[[expr {$index + 1}]\]"
  lappend even_out "rx_out\[$index\]"
  lappend odd_out "rx_out\[[expr {$index + 1}]\]"
}
place_row $even_in M5 north $corridor_start 0.192
place_row $odd_in M7 north [expr {$corridor_start + 0.096}] 0.192
place_row $even_out M5 south $corridor_start 0.192
place_row $odd_out M7 south [expr {$corridor_start + 0.096}] 0.192

# South, test pins west of the corridor
set scan_pins [list scan_clk test_mode scan_en]
for {set index 0} {$index < 11} {incr index} {
  lappend scan_pins "scan_in\[$index\]" "scan_out\[$index\]"
}
place_row $scan_pins M5 south [expr {$margin + 0.08 * $core_width}] 0.384

# TAPS
# Every row segment gets a tap at each end, so short rows beside macros stay within reach.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# REPORT
set channel [open $out/floorplan.rpt w]
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "utilization_pct %.1f" [expr {100.0 * $utilization}]]
puts $channel [format "core_um %.3f %.3f" $core_width $core_height]
puts $channel [format "die_um %.3f %.3f" $die_width $die_height]
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    set box [$instance getBBox]
    puts $channel [format "macro %s %s %.3f %.3f %s" [$instance getName] [[$instance getMaster] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$instance getOrient]]
  }
}
close $channel

write_db $out/floorplan.odb
