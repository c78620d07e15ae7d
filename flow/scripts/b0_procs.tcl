proc report_state {stage} {
  set slew_pins 0
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line]} {
      incr slew_pins
    }
  }
  puts [format "B0 %s: setup %.1f ps, setup TNS %.1f ps, hold %.1f ps, %d pins over the transition limit" \
    $stage [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] $slew_pins]
}

# A level's own setting from the environment, or the slice's value
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# DETAILED ROUTE
# A route on a routed level can stop with DRT-1231 at a pin that has no access point, on a cell
# that the round did not touch (the top's round 0 in a trial, the A0 slice's ECO before, the A0
# top's third ECO round). The error's text is caught from the session's output, since the log is
# written only at the session's end. The signal nets at the named cell and at cells within a
# micron lose their wires and the route runs again; a cell named twice loses its clock wires too.
# Four attempts at most.
proc route_again {report log} {
  set named {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $::env(ROUTE_END_ITER)} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt >= 4 || ![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text -> cell]} {
      error $message
    }
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string map {\\ {}} $cell]]
    }
    if {$inst eq "NULL"} {
      error "B0: cell $cell of DRT-1231 is not in the database"
    }
    set clocks [expr {$cell in $named}]
    lappend named $cell
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - 1000}]
    set y_low [expr {[$box yMin] - 1000}]
    set x_high [expr {[$box xMax] + 1000}]
    set y_high [expr {[$box yMax] + 1000}]
    set cleared 0
    foreach other [$::block getInsts] {
      set near [$other getBBox]
      if {[$near xMax] <= $x_low || [$near xMin] >= $x_high || [$near yMax] <= $y_low || [$near yMin] >= $y_high ||
          [[$other getMaster] isBlock]} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" &&
            ($clocks || [$net getSigType] ne "CLOCK")} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    puts "B0: route stopped on DRT-1231 at $cell; $cleared nets at it and within a micron lose their wires, and the route runs again"
  }
}

proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [llength [regexp -all -inline {violation type} [read $file]]]
  close $file
  return $count
}

# Nets named at the markers of a router report
proc marker_nets {report} {
  set names [dict create]
  if {[file exists $report]} {
    set file [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
      dict set names $name 1
    }
    close $file
  }
  return [dict keys $names]
}

proc cell_states {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $cells
}

proc is_fill {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# FROZEN CELLS
# Clock nets are never buffered. Registers keep their masters through dont_use of every register
# cell, since dont_touch on them would also bar buffers ahead of their data pins (RSZ-3006).
# The tree's buffers and gates drive only clock nets, which the repairs leave alone.
proc freeze_clock_tree {} {
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  set_dont_use {DFF* SDF* ICG* DHL* DLL*}
  set frozen [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master]} {
      continue
    }
    set output_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set output_clock 1
      }
    }
    if {$output_clock || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
      dict set frozen [$inst getName] $master
    }
  }
  puts "B0: [dict size $frozen] clock tree cells and registers kept as they are"
  return $frozen
}

proc check_frozen {} {
  dict for {name master} $::frozen {
    if {[[$::block findInst $name] getMaster] ne $master} {
      error "B0: $name of the clock tree or a register was resized"
    }
  }
}


# VT SWAPS
# A swap to another threshold voltage keeps the footprint, so the cell does not move and its wires
# stay. Returns the swaps that were kept.
set flavours {R L SL}
proc swap_flavour {inst step} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base flavour]} {
    return 0
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return 0
  }
  set twin [$::db findMaster ${base}_ASAP7_75t_[lindex $::flavours $index]]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

proc worst_load_slew {inst} {
  set worst 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Drivers of every data net with a pin over the limit
proc slow_drivers {limit} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin slew_max] <= $limit || [llength [get_property $pin clocks]]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return $drivers
}

# TRANSITION AT ITS CAUSE
# Each driver of a net over the target first takes a faster flavour, one step and then two. Where
# that does not bring every pin of its net under the target, it keeps its own, and repair_design
# sizes or buffers the net.
proc faster_drivers {target} {
  set swaps {}
  dict for {name inst} [slow_drivers $target] {
    if {[dict exists $::frozen $name]} {
      continue
    }
    set original [$inst getMaster]
    for {set step 1} {$step <= 2} {incr step} {
      if {![swap_flavour $inst 1] || [worst_load_slew $inst] <= $target} {
        break
      }
    }
    if {[worst_load_slew $inst] > $target} {
      $inst swapMaster $original
    } elseif {[$inst getMaster] ne $original} {
      lappend swaps [list $name [[$inst getMaster] getName]]
    }
  }
  puts "B0: [llength $swaps] drivers to a faster flavour"
  return $swaps
}

# HOLD AT ITS CAUSE
# The tree is frozen, so a path that is too fast is first slowed in its own cells: each cell on it
# takes its next slower flavour. A cell keeps its own where it has less setup slack than the guard
# or where the swap takes a pin of its net over the transition target.
proc slower_hold_cells {margin guard target} {
  set swaps {}
  for {set round 0} {$round < 3} {incr round} {
    # The paths are read whole before any slack is asked for, since a query that updates the
    # timer frees them (a crash in Path::prevArc)
    set outputs {}
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin]
    set endpoints [llength $paths]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
          lappend outputs $pin
        }
      }
    }
    set cells [dict create]
    foreach pin $outputs {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {![dict exists $::frozen [$inst getName]] && [get_property $pin slack_max] >= $guard} {
        dict set cells [$inst getName] $inst
      }
    }
    set changed 0
    dict for {name inst} $cells {
      set original [$inst getMaster]
      if {![swap_flavour $inst -1]} {
        continue
      }
      if {[worst_load_slew $inst] > $target} {
        $inst swapMaster $original
        continue
      }
      lappend swaps [list $name [[$inst getMaster] getName]]
      incr changed
    }
    puts "B0 hold round $round: $endpoints endpoints under $margin ps, $changed cells to a slower flavour"
    if {$changed == 0} {
      break
    }
  }
  return $swaps
}

# SETUP AT ITS CAUSE
# Cells on setup paths under the margin take a faster flavour, one step a round. A cell keeps its
# own where its output has less hold slack than the guard or where the swap takes a pin of its net
# over the transition target.
proc faster_setup_cells {margin guard target} {
  set swaps {}
  for {set round 0} {$round < 4} {incr round} {
    set outputs {}
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin]
    set endpoints [llength $paths]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
          lappend outputs $pin
        }
      }
    }
    set cells [dict create]
    foreach pin $outputs {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {![dict exists $::frozen [$inst getName]] && [get_property $pin slack_min] >= $guard} {
        dict set cells [$inst getName] $inst
      }
    }
    set changed 0
    dict for {name inst} $cells {
      set original [$inst getMaster]
      if {![swap_flavour $inst 1]} {
        continue
      }
      if {[worst_load_slew $inst] > $target} {
        $inst swapMaster $original
        continue
      }
      lappend swaps [list $name [[$inst getMaster] getName]]
      incr changed
    }
    puts "B0 setup round $round: $endpoints endpoints under $margin ps, $changed cells to a faster flavour"
    if {$changed == 0} {
      break
    }
  }
  return $swaps
}
