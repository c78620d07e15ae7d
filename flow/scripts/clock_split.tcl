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

# PORT REGISTER ARRIVALS
# The specification holds each register on a port path within 5% of the period (44.4 ps) of the
# port registers' mean clock arrival, at every corner. The buffers that feed only a late leaf (its
# own buffer or repeater, its chain, and past a gate copy the gate's delay chain) take their SLVT
# twins, same footprint and pins, from the leaf end up, until the leaf's latest port register is
# within bound ps of the mean at SS. Port registers are those that a port's paths reach directly,
# without the scan enable, whose fanout is every register. Returns the number of swaps.
proc speed_late_port_leaves {block bound} {
  set port_registers [dict create]
  foreach port [all_inputs] {
    if {[get_name $port] in {clk reg_clk}} {
      continue
    }
    set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
    if {[llength $cells] > 300} {
      puts "ECO: input [get_name $port] reaches [llength $cells] registers and counts for none"
      continue
    }
    foreach cell $cells {
      dict set port_registers [get_name $cell] 1
    }
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
      dict set port_registers [get_name $cell] 1
    }
  }
  set leaves [dict create]
  set sum 0.0
  set count 0
  dict for {name _} $port_registers {
    set pin [get_pins -quiet "$name/CLK"]
    if {![llength $pin] || [lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    incr count
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  set mean [expr {$sum / $count}]
  puts [format "ECO: %d port registers of clk, mean arrival %.1f ps at SS" $count $mean]
  set swapped 0
  dict for {leaf pins} $leaves {
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    if {$latest - $mean <= $bound} {
      continue
    }
    set before $latest
    set net [$block findNet $leaf]
    while {$latest - $mean > $bound} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
        if {[llength [$net getITerms]] != 2} {
          break
        }
        continue
      }
      if {![regexp {^(BUF.*)_ASAP7_75t_[LR]$} $master -> base]} {
        if {[regexp {^BUF.*_ASAP7_75t_SL$} $master]} {
          set net [[$inst findITerm A] getNet]
          if {[llength [$net getITerms]] == 2} {
            continue
          }
        }
        break
      }
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      incr swapped
      set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
      set net [[$inst findITerm A] getNet]
      if {[llength [$net getITerms]] != 2} {
        break
      }
    }
    puts [format "ECO: leaf %s, port registers latest at %+.1f ps from the mean, now %+.1f" \
      $leaf [expr {$before - $mean}] [expr {$latest - $mean}]]
  }
  return $swapped
}
