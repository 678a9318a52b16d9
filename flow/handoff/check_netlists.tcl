# READ-BACK OF THE LVS NETLIST
# The netlist with supply pins is linked against the cells of the final database, after that
# database's own block has been noted and dropped. Every instance must be there with its master,
# every supply pin on its own net, and every terminal of the block a port.
set design $::env(DESIGN)
set netlist $::env(NETLIST_FILE)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

read_db $::env(OUT)/final.odb
set block [ord::get_db_block]
set expected [dict create]
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
      dict set expected [$instance getName] [$master getName]
      break
    }
  }
}
set terminals [lsort [lmap terminal [$block getBTerms] {$terminal getName}]]

odb::dbChip_destroy [[ord::get_db] getChip]
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

set found 0
set supply_pins 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![dict exists $expected $name]} {
    fail "instance $name is not in the database"
    continue
  }
  if {[[$instance getMaster] getName] != [dict get $expected $name]} {
    fail "instance $name is [[$instance getMaster] getName] in the netlist and [dict get $expected $name] in the database"
  }
  dict unset expected $name
  incr found
  foreach iterm [$instance getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set supply [expr {$type == "POWER" ? "VDD" : "VSS"}]
    if {$net == "NULL" || [$net getName] != $supply} {
      fail "supply pin [$iterm getName] is not on $supply"
    }
    incr supply_pins
  }
}
dict for {name master} $expected {
  fail "instance $name ($master) of the database is missing"
}
set ports [lsort [lmap terminal [$block getBTerms] {$terminal getName}]]
if {$ports != $terminals} {
  fail "the netlist has [llength $ports] ports, the database [llength $terminals] terminals, and they differ"
}

puts "NETLIST [file tail $netlist]: $found instances found in the database, $supply_pins supply pins checked, [llength $ports] ports"
if {$failures} {
  puts "NETLIST READ-BACK FAIL: $failures faults"
  exit 1
}
puts "NETLIST READ-BACK PASS"
