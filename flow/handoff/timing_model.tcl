# SESSION
# One corner a session: with several corners loaded, a model gets the slow corner's
# clock-to-output at every corner.
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set design $::env(DESIGN)

source flow/stage.tcl
stage_read_db $out/final.odb
read_spef $handoff/${design}_$corner.spef

# MODEL CONSTRAINTS
# The functional constraints without the input driving cell and the on-chip variation derates.
# write_timing_model would count the driving cell into every arc from the clock pin, and the chip
# applies its own derates to the model as to any other cell.
set channel [open $handoff/${design}_func.sdc]
set lines {}
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    lappend lines $line
  }
}
close $channel
set model_sdc $handoff/work/model_func_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join $lines \n]
close $channel
stage_read_constraints $model_sdc 1

set liberty $handoff/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

# OUTPUT PIN CAPACITANCE
# write_timing_model gives each output pin the capacitance of the block's own port net, which its
# delay tables already hold, so a reader would count that net twice. Output pins get 0.
set channel [open $liberty]
set text [read $channel]
close $channel
set outputs [regsub -all {(pin\("[^"]+"\) \{\n\s*direction : output;\n\s*capacitance : )[0-9.]+;} $text {\10.0000;} text]
if {$outputs != [llength [all_outputs]]} {
  error "$outputs output pins found in $liberty, [llength [all_outputs]] in the design"
}

# SUPPLY PINS
# The block's supply terminals come out as plain inputs. They become power and ground pins at the
# corner's voltage.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "no nominal voltage in $liberty"
}
set maps {}
foreach terminal [$block getBTerms] {
  set type [$terminal getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$terminal getName]
  set pg_type [expr {$type == "POWER" ? "primary_power" : "primary_ground"}]
  lappend maps "  voltage_map ($name, [expr {$type == "POWER" ? $voltage : 0.0}]);"
  set pin "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
  set pg_pin "    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}\n"
  if {[string first $pin $text] < 0} {
    error "no plain pin $name in $liberty"
  }
  set text [string map [list $pin $pg_pin] $text]
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1[join $maps \n]\n" text

set channel [open $liberty w]
puts -nonewline $channel $text
close $channel

# SRAMS ON PORT PATHS
# A port path through a macro would rest on its typical-only view. The cone of an input ends at
# the registers it reaches, and the cone of an output runs back through its launching registers
# into the clock tree, which holds no macro. Arcs that the mode disables, such as those of the
# test inputs under case analysis, are not followed.
proc through_macro {cells} {
  foreach cell $cells {
    set instance [$::block findInst [get_full_name $cell]]
    if {$instance != "NULL" && [[$instance getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set macro_ports {}
foreach port [all_inputs -no_clocks] {
  if {[through_macro [get_fanout -from $port -flat -only_cells -trace_arcs enabled]]} {
    lappend macro_ports [get_full_name $port]
  }
}
foreach port [all_outputs] {
  if {[through_macro [get_fanin -to $port -flat -only_cells -trace_arcs enabled]]} {
    lappend macro_ports [get_full_name $port]
  }
}

# FLAT ARRIVALS
# The latest and earliest arrival at each output port from a register, in ps after the clock edge
# at the clock pin, for the comparison with the model.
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
  error "no $side path to $port"
}

set channel [open $handoff/work/macro_ports_$corner.txt w]
puts $channel [join $macro_ports \n]
close $channel
puts "$corner: [llength $macro_ports] ports with a path to or from an SRAM"

set channel [open $handoff/work/flat_$corner.txt w]
foreach port [get_ports -quiet {dac_valid dac_data* samp_ready rx_out* ring_out_valid ring_out_data*}] {
  set name [get_full_name $port]
  puts $channel [format "%s %.3f %.3f" $name [port_arrival $name max] [port_arrival $name min]]
}
close $channel
