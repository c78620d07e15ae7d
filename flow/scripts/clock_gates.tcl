# A gate at the root of a wide register's branch is clocked well before the registers it gates,
# which comes off every enable path, and its branch still ends later than the ungated registers.
# Each gate is split into copies that drive at most max_sinks registers from beside them, so the
# tree builder takes the copies as leaves. Sinks are grouped by halving their bounding box.
proc split_sinks {sinks max_sinks} {
  if {[llength $sinks] <= $max_sinks} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks] \
    [split_sinks [lrange $sorted $half end] $max_sinks]]
}

proc clone_clock_gates {max_sinks} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set clones 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] valid x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set groups [split_sinks $sinks $max_sinks]
    set copy 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]

      # The first group keeps the gate itself
      if {$copy == 0} {
        set inst $gate
      } else {
        set name "[$gate getName]_copy$copy"
        set inst [odb::dbInst_create $block [$gate getMaster] $name]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$inst findITerm GCLK] connect $net
        foreach sink $group {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $net
        }
        incr clones
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr copy
    }
  }
  puts "clock gates: [llength $gates], copies added: $clones, at most $max_sinks registers each"
}

proc clock_arrival {iterm} {
  set inst [$iterm getInst]
  return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc balance_clock_gates {buffer_master rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set chained 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement

    # Target: the median arrival at registers clocked straight from the tree
    set gates {}
    set ungated {}
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name]} {
        lappend gates $inst
      } elseif {[string match SDFH* $name]} {
        set clock [$inst findITerm CLK]
        set driver [[$clock getNet] getFirstOutput]
        if {$driver ne "NULL" && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
          lappend ungated [clock_arrival $clock]
        }
      }
    }
    set target [median $ungated]

    # A stage takes 25 to 30 ps at SS, so a round falls short rather than overshoots
    set added 0
    set gaps {}
    foreach gate $gates {
      set arrivals {}
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend arrivals [clock_arrival $iterm]
        }
      }
      set gap [expr {$target - [median $arrivals]}]
      lappend gaps $gap
      set stages [expr {int(floor($gap / 30.0))}]
      if {$stages < 1} {
        continue
      }
      set clock [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        set net [$clock getNet]
        set name "[$gate getName]_delay${round}_$stage"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_clock]
        $output setSigType CLOCK
        $clock disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $clock connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
      }
    }
    detailed_placement
    puts [format "gated branches, round %d: target %.1f ps, gaps %.1f to %.1f ps, %d buffers added" \
      $round $target [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $added]
    incr chained $added
  }
  estimate_parasitics -placement
  return $chained
}
