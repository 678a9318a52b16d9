# SESSION
# Before the tree, clocks are ideal and the flops keep their scan sizes (flow/stage.tcl).
source flow/stage.tcl
stage_read_db $out/scan.odb
stage_read_constraints $::env(SDC) 0
stage_wire_model
stage_dont_use 0

# PASS-THROUGH STAGES
# The two register stages of the receive pass-through stand in blocks of rows at their own edges,
# the north stage under the rx_in pins and the south stage over the rx_out pins. Bits go in
# columns of fourteen in pin order, so each register is within about a register width of its pin
# and the long wire runs only between the stages. The rows at the edge stay free for the port
# buffers. The registers are found from the ports (flow/passthrough.tcl).
set stage_rows 14
set buffer_rows 5

source flow/passthrough.tcl

# Registers in pin order
set north_registers {}
set south_registers {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend north_registers [register_from_input [$block findBTerm "rx_in\[$bit\]"]]
  lappend south_registers [register_from_output [$block findBTerm "rx_out\[$bit\]"]]
}

# Rows and fixed cells over the corridor
set core [$block getCoreArea]
set corridor_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set register_width [[[lindex $north_registers 0] getMaster] getWidth]
set columns [expr {(256 + $stage_rows - 1) / $stage_rows}]
# The block leans a micron west, because the halo of the scratch macro ends the north rows 14 um
# east of the middle and the taps in a row push its registers east.
set band_left [expr {$corridor_middle - $columns * $register_width / 2 - $dbu}]
set band_right [expr {$band_left + $columns * $register_width + 2 * $dbu}]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $band_left && [$box xMax] >= $band_right} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]

proc blocked_spans {row_y} {
  global block band_left band_right
  set spans {}
  foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
      continue
    }
    set box [$instance getBBox]
    if {[$box yMin] <= $row_y && [$box yMax] > $row_y && [$box xMax] > $band_left && [$box xMin] < $band_right} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

proc place_stage {registers stage_row_list} {
  global stage_rows register_width band_left
  set placed 0
  for {set row_index 0} {$row_index < $stage_rows} {incr row_index} {
    lassign [lindex $stage_row_list $row_index] row_y row
    set site_width [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set spans [blocked_spans $row_y]
    set cursor [expr {$origin + (($band_left - $origin + $site_width - 1) / $site_width) * $site_width}]
    for {set bit $row_index} {$bit < [llength $registers]} {incr bit $stage_rows} {
      set moved 1
      while {$moved} {
        set moved 0
        foreach span $spans {
          lassign $span span_low span_high
          if {$cursor < $span_high && $cursor + $register_width > $span_low} {
            set cursor [expr {$origin + (($span_high - $origin + $site_width - 1) / $site_width) * $site_width}]
            set moved 1
          }
        }
      }
      if {$cursor + $register_width > [[$row getBBox] xMax]} {
        error "pass-through registers run past the end of the row at [expr {double($row_y) / $::dbu}] um"
      }
      set register [lindex $registers $bit]
      $register setOrient [$row getOrient]
      $register setLocation $cursor $row_y
      $register setPlacementStatus FIRM
      set cursor [expr {$cursor + $register_width}]
      incr placed
    }
  }
  return $placed
}

set north_rows [lrange [lreverse $rows] $buffer_rows [expr {$buffer_rows + $stage_rows - 1}]]
set south_rows [lrange $rows $buffer_rows [expr {$buffer_rows + $stage_rows - 1}]]
puts "pass-through registers placed: north [place_stage $north_registers $north_rows],\
 south [place_stage $south_registers $south_rows]"

# SPARE CELLS
# The spares keep out of the stage rows, so they go in once the stages stand.
source flow/spares.tcl

# GLOBAL PLACEMENT
# The placement starts from the one that ordered the scan chains.
global_placement -timing_driven -skip_initial_place -density 0.62
global_connect

write_db $out/global_place.odb
