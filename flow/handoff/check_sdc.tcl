# READ-BACK OF ONE MODE'S CONSTRAINTS
# The flattened constraints are read on the hand-off netlist with the SS views. Any warning or
# error while they are read, such as a name that matches nothing, fails.
set mode $::env(MODE)
set handoff $::env(HANDOFF)
set design $::env(DESIGN)
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$handoff/${design}_$mode.sdc"}]

source flow/libraries.tcl
read_verilog $handoff/$design.v
link_design $design

sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]

set faults [regexp -all -line {^(Warning|Error)} $text]
if {$status} {
  puts "FAIL read_sdc stopped: $message"
  incr faults
}
set clocks [llength [all_clocks]]
foreach line [split $text \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    puts "FAIL $line"
  }
}
puts "SDC $mode [file tail $sdc]: $faults warnings or errors while read, $clocks clocks"
if {$faults || $clocks != 4} {
  puts "SDC READ-BACK FAIL $mode"
  exit 1
}
puts "SDC READ-BACK PASS $mode"
