# READ-BACK OF THE ABSTRACT AND THE TIMING MODELS
# The LEF abstract and the Liberty model of each corner are read into a session that holds the
# final database, and their pins are compared with the block's own terminals.
set handoff $::env(HANDOFF)
set design $::env(DESIGN)
set lef $::env(LEF_FILE)
set liberty_files $::env(LIBERTY_FILES)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

read_db $::env(OUT)/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

proc micron {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_key {layer box} {
  return [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The edge that a pin shape touches, or none.
proc edge_of {x_low y_low x_high y_high} {
  if {$x_low == 0} {
    return west
  }
  if {$x_high == $::die_width} {
    return east
  }
  if {$y_low == 0} {
    return south
  }
  if {$y_high == $::die_height} {
    return north
  }
  return none
}

# LEF
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master == "NULL"} {
  fail "$lef holds no macro $design"
} else {
  if {[$master getType] != "BLOCK"} {
    fail "$design in $lef is of class [$master getType], not BLOCK"
  }
  if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
    fail "$design in $lef is [micron [$master getWidth]] x [micron [$master getHeight]] um, the die [micron $die_width] x [micron $die_height] um"
  }

  # Every terminal of the block is a pin of the abstract, with its direction, use, layer and shapes.
  set edges [dict create]
  set pins 0
  foreach terminal [$block getBTerms] {
    set name [$terminal getName]
    set pin [$master findMTerm $name]
    if {$pin == "NULL"} {
      fail "terminal $name of the database has no pin in the LEF"
      continue
    }
    incr pins
    if {[$pin getIoType] != [$terminal getIoType]} {
      fail "pin $name is [$pin getIoType] in the LEF and [$terminal getIoType] in the database"
    }
    if {[$pin getSigType] != [$terminal getSigType]} {
      fail "pin $name is [$pin getSigType] in the LEF and [$terminal getSigType] in the database"
    }
    set expected {}
    foreach bpin [$terminal getBPins] {
      foreach box [$bpin getBoxes] {
        lappend expected [box_key [$box getTechLayer] $box]
      }
    }
    set found {}
    foreach mpin [$pin getMPins] {
      foreach box [$mpin getGeometry] {
        lappend found [box_key [$box getTechLayer] $box]
      }
    }
    if {[lsort $expected] != [lsort $found]} {
      fail "pin $name has [llength $found] shapes in the LEF that differ from its [llength $expected] in the database"
    }
    if {[$terminal getSigType] ni {POWER GROUND}} {
      foreach key $found {
        lassign $key layer x_low y_low x_high y_high
        dict incr edges "[edge_of $x_low $y_low $x_high $y_high] $layer"
      }
    }
  }
  foreach pin [$master getMTerms] {
    if {[$block findBTerm [$pin getName]] == "NULL"} {
      fail "pin [$pin getName] of the LEF is no terminal of the database"
    }
  }
  if {[dict exists $edges "none M4"] || [dict exists $edges "none M5"] || [dict exists $edges "none M7"]} {
    fail "signal pin shapes away from the outline"
  }
  set summary {}
  dict for {key count} $edges {
    lappend summary "$key $count"
  }
  puts "LEF [file tail $lef]: $pins of [llength [$block getBTerms]] database terminals, signal pin shapes by edge and layer: [join [lsort $summary] {, }]"

  # Supply pins are the M7 straps of the grid, shape for shape.
  foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] == "M7"} {
          lappend straps [box_key [$box getTechLayer] $box]
        }
      }
    }
    set found {}
    set pin [$master findMTerm $net_name]
    if {$pin != "NULL"} {
      foreach mpin [$pin getMPins] {
        foreach box [$mpin getGeometry] {
          lappend found [box_key [$box getTechLayer] $box]
        }
      }
    }
    if {![llength $straps] || [lsort $straps] != [lsort $found]} {
      fail "$net_name pin has [llength $found] shapes, the grid [llength $straps] M7 straps"
    } else {
      puts "LEF supply $net_name: [llength $found] M7 straps as pin shapes"
    }
  }

  # Obstructions over the whole outline on every layer that the block wires, M1 rails and M2 to
  # M7 signal and supply wires, so the pass-through corridor on M5 and M7 is covered too.
  set obstructed {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer == "NULL"} {
      continue
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $die_width && [$box yMax] >= $die_height} {
      lappend obstructed [$layer getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructed} {
      fail "the LEF does not obstruct $layer over the outline"
    }
  }
  puts "LEF obstructions over the outline: [join [lsort -unique $obstructed] { }]"
}

# LIBERTY
# Each model's cell has one pin for each signal terminal, with the same direction, and a power or
# ground pin for each supply terminal.
foreach file $liberty_files {
  set channel [open $file]
  set first [gets $channel]
  close $channel
  if {![regexp {^library \((\S+)\)} $first -> library_name]} {
    fail "$file does not begin with a library"
    continue
  }
  read_liberty $file
  set cell [[sta::find_liberty $library_name] find_liberty_cell $design]
  if {$cell == "NULL"} {
    fail "$file holds no cell $design"
    continue
  }
  set bits [dict create]
  set supplies {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      lappend supplies [$port name]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set bits [$member name] [get_property $member direction]
      }
      $members finish
    } else {
      dict set bits [$port name] [get_property $port direction]
    }
  }
  $ports finish
  set matched 0
  set supply_terminals {}
  foreach terminal [$block getBTerms] {
    set name [$terminal getName]
    if {[$terminal getSigType] in {POWER GROUND}} {
      lappend supply_terminals $name
      continue
    }
    if {![dict exists $bits $name]} {
      fail "terminal $name of the database has no pin in $file"
      continue
    }
    set direction [string tolower [$terminal getIoType]]
    if {[dict get $bits $name] != $direction} {
      fail "pin $name is [dict get $bits $name] in $file and $direction in the database"
    }
    dict unset bits $name
    incr matched
  }
  dict for {name direction} $bits {
    fail "pin $name of $file is no signal terminal of the database"
  }
  if {[lsort $supplies] != [lsort $supply_terminals]} {
    fail "$file has supply pins [lsort $supplies], the database [lsort $supply_terminals]"
  }
  puts "LIBERTY [file tail $file]: $matched pins match the database terminals, supply pins [lsort $supplies]"
}

if {[llength $failures]} {
  puts "ABSTRACT READ-BACK FAIL: [llength $failures] faults"
  exit 1
}
puts "ABSTRACT READ-BACK PASS"
