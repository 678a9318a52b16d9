# READ-BACK OF ONE PARASITICS FILE
# The hand-off netlist with the views of the SPEF's corner, and the SPEF over it. Every net must be
# annotated.
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set design $::env(DESIGN)
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "$handoff/${design}_$corner.spef"}]

source flow/libraries.tcl
read_verilog $handoff/$design.v
link_design $design
read_spef $spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]

# DRIVERS WITHOUT A LOAD
# The timer lists every output pin without parasitics, also those that drive nothing, such as the
# clock tree's dummy loads and unused SRAM read bits. They have no wire to extract. Any listed
# driver with a load fails.
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "no count of unannotated drivers in the annotation report"
}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "no count of partially annotated drivers in the annotation report"
}
set listed 0
set loaded {}
set in_list 0
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set in_list 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set in_list 0
    continue
  }
  if {!$in_list || [string trim $line] == ""} {
    continue
  }
  incr listed
  set name [string trim $line]
  set nets [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $nets] && ([llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]
                          || [llength [get_ports -quiet -of_objects $nets -filter "direction == output"]])} {
    lappend loaded $name
    puts "FAIL $name drives a load and has no parasitics"
  }
}
if {$listed != $unannotated} {
  error "$unannotated unannotated drivers counted, $listed listed"
}
set nets [llength [get_nets -hierarchical *]]
puts "SPEF $corner [file tail $spef]: $nets nets, $unannotated drivers without parasitics of which [llength $loaded] have a load, $partial partially annotated"
if {[llength $loaded] || $partial} {
  puts "SPEF READ-BACK FAIL $corner"
  exit 1
}
puts "SPEF READ-BACK PASS $corner"
