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
        set net [odb::dbNet_create $block $name]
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
