# READ-BACK OF ONE TIMING MODEL
# The model of one corner is instantiated in a top of its own, and the arrival at each output
# port is compared with the flat timing of the routed block at that corner, which the model
# session measured under the same constraints: no input driving cell, no derates, 5 fF on every
# output.
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set design $::env(DESIGN)
set work $handoff/work

# Larger of the two, in ps. The model keeps each arc as a table over the output load, and 5 fF
# lies between its first points, so only interpolation and rounding may separate the two.
set tolerance_ps 1.0
set tolerance_fraction 0.005

set liberty [expr {[info exists ::env(LIBERTY_FILE)] ? $::env(LIBERTY_FILE) : "$handoff/${design}_$corner.lib"}]
read_liberty $liberty

# TOP
# The ports of the block as the hand-off netlist declares them, each joined to the same port of
# the top.
set channel [open $handoff/$design.v]
set header {}
set ports {}
set in_module 0
while {[gets $channel line] >= 0} {
  if {[regexp "^module $design\\M" $line]} {
    set in_module 1
    continue
  }
  if {!$in_module} {
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
    lappend header "  $direction $range$name;"
    lappend ports $name
  } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
    break
  }
}
close $channel
if {![llength $ports]} {
  error "no port declarations in $handoff/$design.v"
}
set connections {}
foreach name $ports {
  lappend connections "    .$name\($name\)"
}
set top $work/model_top_$corner.v
set channel [open $top w]
puts $channel "module model_top ([join $ports {, }]);"
puts $channel [join $header \n]
puts $channel "  $design u_block ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel

read_verilog $top
link_design model_top

# CONSTRAINTS
create_clock -name dsp_clk -period 1000 [get_ports dsp_clk]
create_clock -name mon_clk -period 1250 [get_ports mon_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_case_analysis 0 [get_ports {test_mode scan_en}]
# The model's arcs from a clock pin hold the block's insertion delay as its clock tree path, which
# the timer adds only to a propagated clock.
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
set_output_delay 0 -clock dsp_clk [get_ports {dac_valid dac_data* samp_ready rx_out*}]
set_output_delay 0 -clock ring_clk [get_ports {ring_out_valid ring_out_data*}]

proc port_arrival {port side} {
  sta::redirect_string_begin
  report_checks -to [get_ports $port] -path_delay $side -format end -digits 3
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name required arrival slack]} {
      if {$name == $port} {
        return $arrival
      }
    }
  }
  error "no $side path to $port on the model"
}

# COMPARISON
# The worst port of each interface is printed, and every port is held to the tolerance.
set channel [open $work/flat_$corner.txt]
set flat [split [string trim [read $channel]] \n]
close $channel
set compared [llength [get_ports {dac_valid dac_data* samp_ready rx_out* ring_out_valid ring_out_data*}]]
if {[llength $flat] != $compared} {
  error "[llength $flat] ports in $work/flat_$corner.txt, $compared on the model"
}
set failures 0
set worst [dict create]
set largest 0.0
foreach line $flat {
  lassign $line port flat_max flat_min
  set model_max [port_arrival $port max]
  set difference [expr {$model_max - $flat_max}]
  set allowed [expr {max($tolerance_ps, $tolerance_fraction * abs($flat_max))}]
  if {abs($difference) > $allowed} {
    puts [format "FAIL %s: model %.1f ps, flat %.1f ps" $port $model_max $flat_max]
    incr failures
  }
  set largest [expr {max($largest, abs($difference))}]
  regsub {\[\d+\]$} $port {} group
  if {![dict exists $worst $group] || $flat_max > [lindex [dict get $worst $group] 1]} {
    dict set worst $group [list $port $flat_max $model_max $flat_min [port_arrival $port min]]
  }
}
dict for {group values} $worst {
  lassign $values port flat_max model_max flat_min model_min
  puts [format "MODEL %s %s: latest arrival flat %.1f ps, model %.1f ps, difference %+.1f ps; earliest flat %.1f ps, model %.1f ps" \
    $corner $port $flat_max $model_max [expr {$model_max - $flat_max}] $flat_min $model_min]
}
puts [format "MODEL %s: %d ports compared, largest difference %.1f ps, tolerance %.1f ps or %.1f%%" \
  $corner [llength $flat] $largest $tolerance_ps [expr {100 * $tolerance_fraction}]]
if {$failures} {
  puts "MODEL READ-BACK FAIL $corner: $failures ports outside the tolerance"
  exit 1
}
puts "MODEL READ-BACK PASS $corner"
