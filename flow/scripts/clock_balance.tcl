# The tree stage balances the top's branches on placement estimates. Routed, run 9's registers
# spread from 494 to 618 ps at SS, with the gated branches late and the egress port registers among
# the earliest, while sign-off counts every port budget from the mean arrival of all registers.
# Here each leaf is brought to that mean on the extracted wires: a late gate loses stages of its
# delay chain, and an early leaf gets BUFx4 stages ahead of its buffer.

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc retime {} {
  global level_dir
  estimate_parasitics -placement
  read_spef -corner slow $level_dir/eco_routed.spef
  read_spef -corner fast $level_dir/eco_routed.spef
}

# Registers of clk by the buffer or gate that drives their clock pin, as {arrival name} pairs.
# The pins come from the timer, because a lookup by name for each of 11,000 registers took over
# ten minutes.
proc leaf_arrivals {} {
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![regexp {^(SDF|DFF)} [[[$pin instance] cell] name]]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    dict lappend leaves [[[$net getFirstOutput] getInst] getName] \
      [list [get_property $pin arrival_max_rise] [string map {\\ {}} [get_full_name [$pin instance]]]]
  }
  return $leaves
}

proc report_spread {leaves label} {
  set all {}
  set means {}
  dict for {name entries} $leaves {
    set arrivals [lmap entry $entries {lindex $entry 0}]
    lappend all {*}$arrivals
    lappend means [mean $arrivals]
  }
  set means [lsort -real $means]
  puts [format "clock balance, %s: %d registers, mean %.1f ps, %d leaves from %.1f to %.1f ps" \
    $label [llength $all] [mean $all] [llength $means] [lindex $means 0] [lindex $means end]]
  return [mean $all]
}

# GATE SIZE
# A gate drives its leaf buffers across the whole of its registers' area. As ICGx4 the longest of
# those nets reached 229 ps of slew at the leaves (run 9), and ICGx8DC has twice the drive.
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
  if {[string match ICGx4* [[$inst getMaster] getName]]} {
    $inst swapMaster $strong_gate
    incr resized
  }
}
puts "clock balance: $resized gates to ICGx8DC"
retime

# LATE GATES
# Each gate whose registers are more than one stage after the mean loses a stage per 30 ps,
# nearest the gate first
set leaves [leaf_arrivals]
set mean_arrival [report_spread $leaves "routed"]
set arrival_of [dict create]
dict for {name entries} $leaves {
  foreach entry $entries {
    dict set arrival_of [lindex $entry 1] [lindex $entry 0]
  }
}
set removed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set arrivals {}
  foreach iterm [registers_below [[$gate findITerm GCLK] getNet]] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[dict exists $arrival_of $name]} {
      lappend arrivals [dict get $arrival_of $name]
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set late [expr {[median $arrivals] - $mean_arrival}]
  set stages [expr {int(floor($late / 30.0))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set clock [$gate findITerm CLK]
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL" || [string first "[$gate getName]_delay" [[$driver getInst] getName]] != 0} {
      break
    }
    set buffer [$driver getInst]
    set feed [[$buffer findITerm A] getNet]
    set output [$clock getNet]
    $clock disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $clock connect $feed
    incr removed
  }
  if {$stages > 0} {
    puts [format "clock balance: %s registers %.1f ps after the mean, %d chain stages off" \
      [$gate getName] $late $stages]
  }
}
puts "clock balance: $removed chain buffers removed"
retime

# EARLY LEAVES
# A BUFx4 stage with its short wire took 25 to 29 ps at SS in run 9. Only a buffer that drives
# registers alone is delayed, so no other branch moves with it. The egress port registers are set
# 30 ps after the mean, because their ready inputs are the top's longest port paths (-34.6 ps in
# run 9) while their outputs kept over 300 ps.
set leaves [leaf_arrivals]
set mean_arrival [report_spread $leaves "after the trim"]
set microns [$block getDbUnitsPerMicron]
set delayed 0
set added 0
dict for {name entries} $leaves {
  set leaf [$block findInst $name]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != [llength $entries]} {
    continue
  }
  set names [lmap entry $entries {lindex $entry 1}]
  set target $mean_arrival
  if {2 * [llength [lsearch -all -regexp $names {^egress[0-3]_(cell|valid)}]] > [llength $names]} {
    set target [expr {$mean_arrival + 30.0}]
  }
  set stages [expr {int(round(($target - [mean [lmap entry $entries {lindex $entry 0}]]) / 27.0))}]
  if {$stages < 1} {
    continue
  }
  # The stages go in through the resizer, which keeps the incremental global route informed.
  # Buffers made in the database directly stopped the repair that followed (GRT-0703).
  lassign [$leaf getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/A] \
      -location [list [expr {$x / $microns}] [expr {$y / $microns}]] \
      -buffer_name ${name}_balance -net_name ${name}_balance
  }
  incr delayed
  incr added $stages
}
puts "clock balance: $delayed leaves delayed by $added buffers"
retime
report_spread [leaf_arrivals] "balanced"
