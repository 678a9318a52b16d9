# SESSION
# One mode a session on the routed database, with SS, TT and FF loaded and the SPEF of
# flow/eco_extract.tcl. A swap between threshold flavours keeps the footprint, the pins and every
# wire, so one extraction serves the sessions before and after it. The first session picks the
# cells and swaps them, each later one re-times its own mode and undoes the swaps on any path that
# fails there. A session without POWER_OUTPUT checks the result against the slack that each mode
# had before the swaps and stops on a failure.
set mode $::env(MODE)
set library_corners {SS TT FF}
set check_only [expr {$::env(POWER_OUTPUT) == ""}]

source flow/stage.tcl
stage_read_db $::env(POWER_INPUT)

# The tree nets named after their buffer take the suffix that the SPEF gives them
# (flow/eco_extract.tcl).
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] != "NULL" && ![$net rename "${name}_net"]} {
    error "net $name could not be renamed"
  }
}

# MARGINS
# At SS an RVT cell is 31 to 40% slower than its LVT twin. Over input slews of 10 to 40 ps and
# loads up to 6 fF that is 13 to 25 ps for the logic cells in use, and 32.5 ps of clock to output
# and 18.4 ps of setup time for SDFHx1. A cell is swapped only where the worst setup path through
# it has 60 ps, enough for both flops of a path and a setup guard of 10 ps. Where swapped cells
# add up on one path, the check below undoes them. The hold guard is the ECO's hold margin. A
# cell whose loads see more than 200 ps of slew keeps its LVT, so that 40% more stays under the
# 320 ps limit, since the check below times slack and not slew.
set setup_margin 60.0
set slew_margin 200.0
set setup_guard 10.0
set hold_guard 8.0
set tolerance 1.0

set report $out/power.rpt

proc slack_line {label} {
  set line [format "%s %s:" $label $::mode]
  foreach corner $::library_corners {
    set scene [sta::find_scene $corner]
    append line [format " %s setup %.1f hold %.1f ps;" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  return $line
}

proc report_line {line} {
  set channel [open $::report a]
  puts $channel $line
  close $channel
  puts $line
}

# SWAPS
proc twin {instance vt} {
  regexp {^(.*)_ASAP7_75t_[A-Z]+$} [[$instance getMaster] getName] -> base
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
}

proc swap {instances vt} {
  foreach instance $instances {
    $instance swapMaster [twin $instance $vt]
  }
}

# Every endpoint below a guard, with its slack, once per side.
proc low_endpoints {} {
  set low [dict create]
  foreach {side guard} [list max $::setup_guard min $::hold_guard] {
    foreach end [sta::find_timing_paths -path_delay $side -slack_max $guard -group_path_count 10000000 \
        -endpoint_path_count 1] {
      dict set low $side,[get_full_name [[$end path] pin]] [expr {1e12 * [$end slack]}]
    }
  }
  return $low
}

# The input pins on a pin's net. A -filter on get_pins here crashed the session in the timer's
# filter parser after some thousands of calls, so the direction is tested one pin at a time.
proc loads {pin} {
  set net [$pin net]
  if {$net == "NULL"} {
    return {}
  }
  set pins {}
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] == "input"} {
      lappend pins $other
    }
  }
  return $pins
}

proc db_instance {pin} {
  if {[$pin is_top_level_port]} {
    return NULL
  }
  return [sta::sta_to_db_inst [$pin instance]]
}

proc share {} {
  set cells 0
  set slvt 0
  foreach instance [$::block getInsts] {
    set name [[$instance getMaster] getName]
    if {[[$instance getMaster] isBlock] || [regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    incr slvt [string match *_SL $name]
  }
  return [expr {100.0 * $slvt / $cells}]
}

# SWAPPED CELLS
# The swaps of earlier sessions are undone in memory before the constraints are read, so each mode
# is first timed as the ECO left it. The check alone times the database as it stands.
set swap_list $out/power_swapped.txt
set first [expr {![file exists $swap_list]}]
set swapped [dict create]
if {!$first} {
  set channel [open $swap_list]
  foreach name [split [string trim [read $channel]] "\n"] {
    set instance [$block findInst $name]
    if {$instance == "NULL" || ![string match *_ASAP7_75t_R [[$instance getMaster] getName]]} {
      error "swapped cell $name is not in the database as RVT"
    }
    dict set swapped $name $instance
  }
  close $channel
}
if {!$check_only} {
  swap [dict values $swapped] L
}

# TIMING
# As in the sign-off's timing sessions, the SPEF is read before the constraints, so that the port
# budgets take their reference register from extracted clock arrivals, and again after them,
# because the timer keeps each net's reduced model, which a later set_load does not reach. Read
# before the SPEF, the budgets of a database with its swaps undone moved by 2.5 ps.
proc read_parasitics {} {
  foreach corner $::library_corners {
    read_spef -corner $corner $::env(POWER_SPEF)
  }
}

read_parasitics
stage_read_constraints constraints/$mode.sdc 1
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# BASELINE
# Each mode's worst slack and its endpoints under a guard before the swaps, kept for the check.
set baseline_file $out/power_baseline_$mode.tcl
if {$check_only} {
  set channel [open $baseline_file]
  lassign [read $channel] before_line baseline
  close $channel
  report_line $before_line
} else {
  set before_line [slack_line before]
  set baseline [low_endpoints]
  report_line $before_line
  set channel [open $baseline_file w]
  puts $channel [list $before_line $baseline]
  close $channel
}

if {$first} {
  set power_before [lrange [sta::design_power [sta::find_scene TT]] 0 3]
}

# CANDIDATES
# LVT logic cells and scan flops. Clock tree cells, the clock controllers, clock gates and cells
# with a dont_touch keep their cells, and so do the flops on port paths, which launch into the
# output budgets and capture the input budgets. The flow bars the RVT scan flop from repair only
# because resizing a flop re-times its whole clock net (flow/stage.tcl). Here a flop's clock pin
# keeps its net and its load falls by 3%, and the check re-times every clock.
if {$first} {
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }

  set port_flops [dict create]
  foreach end [sta::find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 10000000 -endpoint_path_count 1] {
    set end_cell [db_instance [[$end path] pin]]
    if {$end_cell != "NULL"} {
      dict set port_flops [$end_cell getName] 1
    }
  }
  foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000 \
      -endpoint_path_count 1] {
    set start [db_instance [lindex [[$end path] pins] 0]]
    if {$start != "NULL"} {
      dict set port_flops [$start getName] 1
    }
  }

  set excluded [dict create]
  set candidates {}
  foreach cell [get_cells *] {
    set instance [sta::sta_to_db_inst $cell]
    set master [$instance getMaster]
    if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base] || [$master getType] != "CORE"
        || [twin $instance R] == "NULL"} {
      continue
    }
    set name [$instance getName]
    set reason ""
    if {[regexp {^(ICG|DFFHQN|TIE)} $base] || [string match u_occ_* $name]} {
      set reason "clock controller, gate or tie"
    } elseif {[$instance isDoNotTouch]} {
      set reason "dont_touch"
    } elseif {[dict exists $port_flops $name]} {
      set reason "port register"
    }
    set slack 1e30
    set slew 0.0
    foreach pin [get_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$direction == "output" && [$pin net] != "NULL"
          && [dict exists $clock_nets [[sta::sta_to_db_net [$pin net]] getName]]} {
        set reason "clock tree"
      }
      if {$direction == "output" || [$master isSequential]} {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
      if {$direction == "output" && [$pin net] != "NULL"} {
        foreach load [loads $pin] {
          set slew [expr {max($slew, [get_property $load slew_max])}]
        }
      }
    }
    if {$reason == "" && $slack < $setup_margin} {
      set reason "setup slack under $setup_margin ps"
    }
    if {$reason == "" && $slew > $slew_margin} {
      set reason "slew over $slew_margin ps"
    }
    if {$reason != ""} {
      dict incr excluded $reason
      continue
    }
    lappend candidates $instance
  }
  swap $candidates R
  foreach instance $candidates {
    dict set swapped [$instance getName] $instance
  }
  set line [format "%s: %d LVT cells to RVT" $mode [llength $candidates]]
  foreach {reason count} $excluded {
    append line [format ", %d kept (%s)" $count $reason]
  }
  report_line $line
} elseif {!$check_only} {
  swap [dict values $swapped] R
}

# CHECK
# An endpoint fails when it is below its guard and has lost slack. The swapped cells that load the
# nets of its worst path go back to LVT, because a smaller pin capacitance changes the driver's
# effective load and slew (0.4 ps on the worst func path through one side load). On a setup
# failure so do the swapped cells of the path, on a hold failure the swapped capture flop. Where
# none of these is swapped, the swapped flops on the clock net of the capture flop (setup) or of
# the launch flop (hold) go back, since their smaller clock pin load moves that edge earlier. Flops
# on other clock nets still move an edge by tenths of a picosecond (0.15 ps from a single flop on
# the worst func path), so an endpoint with none of these left swapped may lose up to the
# tolerance, and the report says how much. In build Q4 one func endpoint lost 1.2 ps (8.9 to
# 7.7 ps) with no swapped cell on its path, its side loads or its capture flop's leaf net, whose
# tree levels above hold only buffers; the cause was not found. Such an endpoint may stay if it
# keeps half its guard (5 ps of setup, 4 ps of hold), and the report names it with its loss.

set undone 0
for {set round 1} {$round <= 10} {incr round} {
  set failing {}
  set left [dict create]
  set undo [dict create]
  foreach {side guard} [list max $setup_guard min $hold_guard] {
    foreach end [sta::find_timing_paths -path_delay $side -slack_max $guard -group_path_count 10000000 \
        -endpoint_path_count 1] {
      set slack [expr {1e12 * [$end slack]}]
      set key $side,[get_full_name [[$end path] pin]]
      set before [expr {[dict exists $baseline $key] ? [dict get $baseline $key] : $guard}]
      if {$slack >= $before - 0.05} {
        continue
      }
      set pins [[$end path] pins]
      set on_path [dict create]
      foreach pin $pins {
        dict set on_path [get_full_name $pin] 1
      }
      set cells {}
      foreach pin $pins {
        if {[get_property $pin direction] == "output" && ![get_property $pin is_clock]} {
          foreach load [loads $pin] {
            if {![dict exists $on_path [get_full_name $load]]} {
              lappend cells [db_instance $load]
            }
          }
        }
      }
      if {$side == "max"} {
        lappend cells {*}[lmap pin $pins {db_instance $pin}]
      } else {
        lappend cells [db_instance [lindex $pins end]]
      }
      set listed $cells
      set cells {}
      foreach instance $listed {
        if {$instance != "NULL" && [dict exists $swapped [$instance getName]]} {
          lappend cells $instance
        }
      }

      # clock pin loads, only where the data path holds no swapped cell
      if {[llength $cells] == 0} {
        set clock_pins {}
        if {$side == "max"} {
          set clock_path [$end target_clk_path]
          if {$clock_path != "NULL"} {
            lappend clock_pins [$clock_path pin]
          }
        } else {
          foreach pin $pins {
            if {[get_property $pin is_register_clock]} {
              lappend clock_pins $pin
            }
          }
        }
        foreach pin $clock_pins {
          foreach load [loads $pin] {
            set instance [db_instance $load]
            if {$instance != "NULL" && [dict exists $swapped [$instance getName]]} {
              lappend cells $instance
            }
          }
        }
      }
      if {[llength $cells] == 0 && $slack >= 0
          && ($before - $slack < $tolerance || $slack >= $guard / 2.0)} {
        dict set left $key [list [expr {$before - $slack}] $slack]
        continue
      }
      lappend failing [format "%s %s %.1f ps" $side [get_full_name [[$end path] pin]] $slack]
      foreach instance $cells {
        dict set undo [$instance getName] $instance
      }
    }
  }
  if {[llength $failing] == 0} {
    break
  }
  report_line [format "%s: round %d, %d endpoints fail, %d swaps undone, first %s" $mode $round \
    [llength $failing] [dict size $undo] [lindex $failing 0]]
  if {$check_only || [dict size $undo] == 0} {
    error "$mode: [llength $failing] endpoints fail after the swaps: [join [lrange $failing 0 9] {, }]"
  }
  swap [dict values $undo] L
  foreach name [dict keys $undo] {
    dict unset swapped $name
  }
  incr undone [dict size $undo]
}
if {[llength $failing] > 0} {
  error "$mode: endpoints still fail after ten rounds of undoing swaps"
}

# REPORT
set kinds [dict create]
foreach instance [dict values $swapped] {
  dict incr kinds [regsub {_ASAP7_75t_R$} [[$instance getMaster] getName] ""]
}
set loss 0.0
set beyond {}
foreach {key value} $left {
  lassign $value lost slack
  set loss [expr {max($loss, $lost)}]
  if {$lost >= $tolerance} {
    lappend beyond [format "%s %.1f ps (lost %.1f ps)" $key $slack $lost]
  }
}
report_line [format "%s: %d endpoints under a guard lost up to %.2f ps with no swapped cell on their paths" \
  $mode [dict size $left] $loss]
if {[llength $beyond] > 0} {
  report_line [format "%s: %d of them lost more than %.1f ps and keep at least half the guard: %s" \
    $mode [llength $beyond] $tolerance [join $beyond {, }]]
}
set line [format "%s: %d cells swapped, %d undone here, SLVT share %.2f%%, by cell:" $mode \
  [dict size $swapped] $undone [share]]
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  append line " $kind $count"
}
report_line $line
report_line [slack_line after]

# The power is the timer's own estimate at TT with its default activity, a rough guide only.
if {$first} {
  set power_after [lrange [sta::design_power [sta::find_scene TT]] 0 3]
  report_line [format "%s: power at TT, default activity: internal %.3f to %.3f mW, switching %.3f to %.3f mW, leakage %.4f to %.4f mW, total %.3f to %.3f mW" \
    $mode {*}[concat {*}[lmap before $power_before after $power_after {list [expr {1e3 * $before}] [expr {1e3 * $after}]}]]]
}

if {!$check_only} {
  set channel [open $swap_list w]
  puts $channel [join [dict keys $swapped] "\n"]
  close $channel
  write_db $::env(POWER_OUTPUT)
}
