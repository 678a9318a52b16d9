# SPARE CELLS
# Clusters of spare gates stand on a grid of about 25 um over the standard-cell area, so that a
# later metal-only ECO finds each kind within reach. A grid point inside a macro keep-out (the halo
# and the pin strip) or in the pass-through's stage rows gets no cluster. Any other point gets one
# within 6 um, fixed in place before global placement. The cells are RVT, which leaks about a
# tenth of LVT, since an unused spare costs only leakage.
#
# The set holds no flop. A scan flop with its clock tied low is an unclocked register to the
# timer (check_setup -no_clock, also with case analysis on the pin), and both the placement stage
# and the sign-off's constrained check require a clean check_setup.
set spare_pitch 25.0
set spare_shift 6.0
set spare_halo 2.0
set spare_edge 2.7
set corridor_half_width 15.0

# Cells of a cluster in two rows, west to east, with the tie that holds each one's inputs. Inputs
# are held where the cell leaks least, NAND2 and AOI22 low, NOR2 and OAI22 high.
set cluster_rows {
  {
    {tie_low    TIELOx1_ASAP7_75t_R  -}
    {inverter_0 INVx1_ASAP7_75t_R    low}
    {inverter_1 INVx1_ASAP7_75t_R    low}
    {inverter_2 INVx1_ASAP7_75t_R    low}
    {buffer_0   BUFx2_ASAP7_75t_R    low}
    {buffer_1   BUFx4_ASAP7_75t_R    low}
    {nand2_0    NAND2xp5_ASAP7_75t_R low}
    {nand2_1    NAND2xp5_ASAP7_75t_R low}
    {nand2_2    NAND2xp5_ASAP7_75t_R low}
  }
  {
    {aoi22_0    AOI22xp5_ASAP7_75t_R low}
    {aoi22_1    AOI22xp5_ASAP7_75t_R low}
    {tie_high   TIEHIx1_ASAP7_75t_R  -}
    {nor2_0     NOR2xp33_ASAP7_75t_R high}
    {nor2_1     NOR2xp33_ASAP7_75t_R high}
    {nor2_2     NOR2xp33_ASAP7_75t_R high}
    {oai22_0    OAI22xp5_ASAP7_75t_R high}
    {oai22_1    OAI22xp5_ASAP7_75t_R high}
  }
}

set db [ord::get_db]
set core [$block getCoreArea]
set die [$block getDieArea]

set cluster_width 0
foreach row_cells $cluster_rows {
  set width 0
  foreach cell $row_cells {
    set width [expr {$width + [[$db findMaster [lindex $cell 1]] getWidth]}]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# KEEP-OUTS
# Macros with their halo, the soft pin strips beside them, and the stage rows over the corridor
# from each edge to the inner end of its stage block (flow/passthrough.tcl finds the registers).
set keepouts {}
set halo_dbu [expr {round($spare_halo * $dbu)}]
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    set box [$instance getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set corridor_low [expr {$die_middle - round($corridor_half_width * $dbu)}]
set corridor_high [expr {$die_middle + round($corridor_half_width * $dbu)}]
set north_inner [$core yMax]
set south_inner [$core yMin]
for {set bit 0} {$bit < 256} {incr bit} {
  set north_box [[register_from_input [$block findBTerm "rx_in\[$bit\]"]] getBBox]
  set south_box [[register_from_output [$block findBTerm "rx_out\[$bit\]"]] getBBox]
  set north_inner [expr {min($north_inner, [$north_box yMin])}]
  set south_inner [expr {max($south_inner, [$south_box yMax])}]
}
lappend keepouts [list $corridor_low $north_inner $corridor_high [$core yMax]]
lappend keepouts [list $corridor_low [$core yMin] $corridor_high $south_inner]

proc overlaps {box other} {
  lassign $box x_low y_low x_high y_high
  lassign $other other_x_low other_y_low other_x_high other_y_high
  return [expr {$x_low < $other_x_high && $other_x_low < $x_high && $y_low < $other_y_high && $other_y_low < $y_high}]
}

# ROWS AND FIXED CELLS
# Row segments by their y, and the taps and stage registers already fixed in them
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set fixed_boxes {}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] in {FIXED FIRM LOCKED COVER} && ![[$instance getMaster] isBlock]} {
    set box [$instance getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The segment of row y that holds x_low to x_high, or an empty list
proc row_segment {y x_low x_high} {
  global segments
  if {![dict exists $segments $y]} {
    return {}
  }
  foreach segment [dict get $segments $y] {
    lassign $segment low high
    if {$low <= $x_low && $x_high <= $high} {
      return $segment
    }
  }
  return {}
}

# A cluster's lower left corner may stand at x y when both its rows hold it and it is clear of
# the core's edge rows, where the port buffers go, of every keep-out and of every fixed cell.
proc cluster_fits {x y obstacles} {
  global cluster_width row_height core spare_edge dbu
  set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_height}]]
  set edge [expr {round($spare_edge * $dbu)}]
  if {$x < [$core xMin] + $edge || [lindex $box 2] > [$core xMax] - $edge ||
      $y < [$core yMin] + $edge || [lindex $box 3] > [$core yMax] - $edge} {
    return 0
  }
  if {[row_segment $y $x [lindex $box 2]] == {} || [row_segment [expr {$y + $row_height}] $x [lindex $box 2]] == {}} {
    return 0
  }
  foreach other $obstacles {
    if {[overlaps $box $other]} {
      return 0
    }
  }
  return 1
}

# GRID
set grid_columns [expr {max(1, round(double([$core dx]) / $dbu / $spare_pitch))}]
set grid_rows [expr {max(1, round(double([$core dy]) / $dbu / $spare_pitch))}]
set pitch_x [expr {double([$core dx]) / $grid_columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set shift [expr {round($spare_shift * $dbu)}]

set spares {}
set clusters 0
set skipped 0
set farthest 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set point_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set point_y [expr {round([$core yMin] + ($grid_row + 0.5) * $pitch_y)}]
    set point [list $point_x $point_y [expr {$point_x + 1}] [expr {$point_y + 1}]]
    if {[llength [lmap box $keepouts {expr {[overlaps $point $box] ? 1 : [continue]}}]] > 0} {
      incr skipped
      continue
    }

    # Candidates within the shift, nearest first
    set reach [list [expr {$point_x - $shift - $cluster_width}] [expr {$point_y - $shift - 2 * $row_height}] \
      [expr {$point_x + $shift + $cluster_width}] [expr {$point_y + $shift + 2 * $row_height}]]
    set obstacles [lmap box [concat $keepouts $fixed_boxes] {expr {[overlaps $box $reach] ? $box : [continue]}}]
    set candidates {}
    foreach y $row_ys {
      set centre_y [expr {$y + $row_height}]
      if {abs($centre_y - $point_y) > $shift} {
        continue
      }
      for {set offset [expr {-$shift}]} {$offset <= $shift} {incr offset [expr {4 * $site_width}]} {
        set x [expr {$point_x + $offset - $cluster_width / 2}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set distance [expr {hypot($x + $cluster_width / 2 - $point_x, $centre_y - $point_y)}]
        if {$distance <= $shift} {
          lappend candidates [list $distance $x $y]
        }
      }
    }
    set chosen {}
    foreach candidate [lsort -real -index 0 $candidates] {
      if {[cluster_fits {*}[lrange $candidate 1 2] $obstacles]} {
        set chosen $candidate
        break
      }
    }
    if {$chosen == {}} {
      error [format "no room for spare cluster %d_%d within %.1f um of %.1f %.1f" $grid_row $column \
        $spare_shift [expr {double($point_x) / $dbu}] [expr {double($point_y) / $dbu}]]
    }
    lassign $chosen distance x y
    set farthest [expr {max($farthest, $distance)}]

    # Cells, tie nets and ties
    set prefix spare_${grid_row}_${column}
    set tie_nets [dict create low [odb::dbNet_create $block ${prefix}_low] high [odb::dbNet_create $block ${prefix}_high]]
    set row_y $y
    foreach row_cells $cluster_rows {
      set cursor $x
      set orient [lindex [row_segment $row_y $x [expr {$x + $cluster_width}]] 2]
      foreach cell $row_cells {
        lassign $cell name master_name level
        set master [$db findMaster $master_name]
        set instance [odb::dbInst_create $block $master ${prefix}_$name]
        $instance setOrient $orient
        $instance setLocation $cursor $row_y
        $instance setPlacementStatus FIRM
        set cursor [expr {$cursor + [$master getWidth]}]
        lappend spares $instance

        if {$name == "tie_low"} {
          [$instance findITerm L] connect [dict get $tie_nets low]
          continue
        }
        if {$name == "tie_high"} {
          [$instance findITerm H] connect [dict get $tie_nets high]
          continue
        }
        foreach iterm [$instance getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $tie_nets $level]
          }
        }
      }
      set row_y [expr {$row_y + $row_height}]
    }
    dict for {level net} $tie_nets {
      $net setDoNotTouch 1
    }
    incr clusters
  }
}

# No repair, buffering, resizing or removal may touch a spare. Supplies are connected before the
# cells are flagged.
global_connect
set spare_area 0.0
foreach instance $spares {
  set master [$instance getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  $instance setDoNotTouch 1
}
puts [format "spare cells: %d clusters of %d cells, %d grid points in keep-outs, %.1f um2, farthest %.1f um from its grid point" \
  $clusters [expr {[llength $spares] / max(1, $clusters)}] $skipped $spare_area [expr {$farthest / $dbu}]]
