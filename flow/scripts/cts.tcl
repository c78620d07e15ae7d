read_db $::env(LEVEL_DIR)/placed.odb
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
source flow/scripts/dont_use.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the memories on a tree of their own, clocked well before the flops.
# Their clock pins leave the tree here and join the register tree of the same clock once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "rseq_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# CLOCK GATE COPIES
source flow/scripts/clock_gates.tcl
clone_clock_gates 24
detailed_placement
estimate_parasitics -placement
repair_design

# CLOCK TREE
# With the Liberty read for two corners the builder finds no master for its dummy loads and stops
# (CTS-0118), so the tree is balanced without them. The root nets get no double-spacing rule,
# because the global router drops such rules one round at a time under congestion (GRT-0273).
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -dont_use_dummy_load \
  -apply_ndr none
repair_clock_nets

# GATE SIZES
# The tree builder never sizes a clock gate, and a copy drives up to 24 registers, so gates with
# more than four loads get the four-times cell.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
    continue
  }
  set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$loads > 4} {
    $inst swapMaster $strong_gate
  }
}

# Nets of one root's tree: every net reached from it through buffers alone, with its height above
# the register leaves (-1 where no register hangs below). A net behind a clock gate is never a
# candidate, since a macro hung there would stop with the gate.
proc tree_heights {net found} {
  set height -1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match SDFH* $master]} {
      set height [expr {max($height, 0)}]
      continue
    }
    if {![string match BUF* $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL"} {
        set found [tree_heights $next $found]
        set below [lindex [dict get $found [$next getName]] 1]
        if {$below >= 0} {
          set height [expr {max($height, $below + 1)}]
        }
      }
    }
  }
  dict set found [$net getName] [list $net $height]
  return $found
}

# Each macro gets a clock buffer of its own beside its pins, fed from the nearest net three levels
# above the leaves. The long wire and the buffer take the place of the last two levels. Hung two
# levels up, the macros came 30 to 40 ps after the registers' median, which added to the hold
# time of their own inputs.
# The payload macros stand far from every register, and hung straight on a leaf they loaded it
# with 100 um of wire and 670 ps of slew.
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set pins_by_macro [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  dict lappend pins_by_macro [[$iterm getInst] getName] $entry
}
set tree_nets [dict create]
foreach entry $macro_clocks {
  set root_name [lindex $entry 1]
  if {![dict exists $tree_nets $root_name]} {
    dict set tree_nets $root_name [tree_heights [$block findNet $root_name] [dict create]]
  }
}
set count 0
dict for {macro entries} $pins_by_macro {
  lassign [lindex $entries 0] iterm root_name
  lassign [$iterm getAvgXY] valid pin_x pin_y
  set best ""
  set best_distance 1e12
  dict for {name entry} [dict get $tree_nets $root_name] {
    lassign $entry net height
    if {$height != 3 || $name eq $root_name} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "no tree net of $root_name for $macro"
  }

  # The buffer stands just outside the macro's halo, on the side of its pins
  set box [[$iterm getInst] getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }
  set y [expr {min($pin_y, [[$block getCoreArea] yMax] - $dbu)}]
  set buffer [odb::dbInst_create $block $clock_buffer macro_clkbuf_$count]
  set net [odb::dbNet_create $block macro_clknet_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  puts [format "macro clock of %s on %s through %s, %.1f um from its driver" \
    $macro [$best getName] [$buffer getName] [expr {$best_distance / double($dbu)}]]
  incr count
}
# The macros' long clock wires get repeaters, as they reached 163 ps of slew at the buffers
repair_clock_nets
detailed_placement

# GATED BRANCHES
# The builder clocks the gates with the memories on a shallow tree of their own, and its own
# balancing left the gated registers up to 200 ps before the ungated ones. Each gate gets a chain
# of buffers ahead of its clock pin, as long as the gap measured at SS, in two rounds.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
balance_clock_gates BUFx2_ASAP7_75t_L 2
write_db $level_dir/cts_tree.odb

# TIMING REPAIR
# Port budgets follow the built tree, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$::env(REPAIR_SETUP)} {
  repair_timing -setup -setup_margin 10
}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $level_dir/cts.odb
