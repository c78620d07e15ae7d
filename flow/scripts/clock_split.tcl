# CLOCK NET SPLIT
# Each clock net whose sinks see more than bar ps, or whose register clock pins see more than
# register_bar ps, at the slowest corner loaded gets a BUFx12 halfway between its driver and its
# far sinks (those beyond half the reach of the farthest), and the repeater drives them. Such
# wires are RC-limited, so a stronger driver does not help. Returns the number of nets split.
proc split_slow_clock_nets {block bar register_bar} {
  set repeaters 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set worst 0
    set worst_register 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} {
        continue
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        set worst_register [expr {max($worst_register, [get_property $pin slew_max])}]
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $pin [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    if {($worst <= $bar && $worst_register <= $register_bar) || [llength $sinks] < 2} {
      continue
    }
    set reach [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    set far {}
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign $sink pin distance x y
      if {$distance > $reach / 2.0} {
        lappend far $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / [$block getDbUnitsPerMicron]}]
    puts [format "ECO: %s at %.1f ps (registers %.1f ps), %d of %d sinks beyond %.1f um take a repeater at (%.1f, %.1f)" \
      [$net getName] $worst $worst_register [llength $far] [llength $sinks] [expr {$reach / 2000.0}] $x $y]
    if {[catch {insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $far -location [list $x $y] \
      -buffer_name clock_repeater -net_name clock_repeater_net} message]} {
      puts "ECO: [$net getName] not split: $message"
      continue
    }
    incr repeaters
  }
  foreach inst [$block getInsts] {
    if {[string match clock_repeater* [$inst getName]]} {
      [[$inst findITerm Y] getNet] setSigType CLOCK
    }
  }
  return $repeaters
}
