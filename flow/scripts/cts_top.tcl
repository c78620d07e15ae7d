read_db $::env(LEVEL_DIR)/placed.odb
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
source flow/scripts/dont_use.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# SINKS OFF THE CLOCK NET
# The slices are fed by the trunk below, and the VOQ macros join the register tree once it is
# built. Left on the net, the tree builder would give the macros a tree of their own.
set clock_net [[$block findBTerm clk] getNet]
set slice_pins {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "rseq_slice"} {
    lappend slice_pins $iterm
  } elseif {[$master isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm [concat $slice_pins $macro_pins] {
  $iterm disconnect
}
puts "clock: [llength $slice_pins] slice pins and [llength $macro_pins] macro pins taken off clk"

# TRUNK
# clk enters at the south centre and runs up the channel between the lower slices to a root at
# the die centre. The root drives one buffer for the four slice clock pins, which the mirrored
# slices bring to equal distance around it, and one buffer at the head of the register tree.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set channel_net [add_buffer clk_channel BUFx12_ASAP7_75t_L $clock_net $port_x [expr {$centre_y / 2}]]
set root_net [add_buffer clk_root BUFx12_ASAP7_75t_L $channel_net $centre_x $centre_y]
set slice_net [add_buffer clk_slices BUFx12_ASAP7_75t_L $root_net $centre_x $centre_y]
set register_net [add_buffer clk_registers BUFx12_ASAP7_75t_L $root_net $centre_x $centre_y]
# Each slice pin gets a buffer of its own beside it, as the four pins and their wires are too
# much load for one buffer at the clock slew limit
foreach iterm $slice_pins {
  lassign [$iterm getAvgXY] found x y
  $iterm connect [add_buffer clk_[[$iterm getInst] getName] BUFx8_ASAP7_75t_L $slice_net $x $y]
}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_channel"} {
    $iterm disconnect
    $iterm connect $register_net
  }
}

# REGISTER TREES
# Only the listed nets get a tree, so every gated clock net is listed beside the register net.
# reg_clk gets its own small tree from its port in the south. The tree builder's dummy loads are
# left out, because the platform's dummy cell has no physical view (CTS-0118).
set tree_nets [list [$register_net getName] [[[$block findBTerm reg_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
puts "clock: [llength $tree_nets] nets for the register tree"
clock_tree_synthesis \
  -clk_nets [join $tree_nets] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -dont_use_dummy_load

# MACRO CLOCK PINS
# Each VOQ macro gets a buffer of its own beside its clock pins, fed from the net above the leaf
# whose flop is nearest, so the macro is clocked with the leaves of that branch. Joined to the
# leaf itself, a macro came over 200 ps after its flops, through a slowed leaf and its long wire.
proc nearest_leaf {iterm} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![string match *clk_registers* [$net getName]]} {
      continue
    }
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "clock: no register leaf for [[$iterm getInst] getName]"
  }
  return $best
}

set macros {}
foreach iterm $macro_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
set count 0
dict for {name pins} $macros {
  set leaf [nearest_leaf [lindex $pins 0]]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set branch [[[$iterm getInst] findITerm A] getNet]
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  set macro_net [add_buffer clk_macro[incr count] BUFx4_ASAP7_75t_L $branch $x $y]
  foreach iterm $pins {
    $iterm connect $macro_net
  }
}

# SLICE INSERTION
# The top's registers must see the clock when the slices' own registers do. The slice's view
# gives its internal tree delay, so the branch that arrives earlier is delayed by buffers
# until the two differ by less than one buffer. The view's early tree delay is taken, because
# its late end is set by the slice's SRAM clock pins and not by its port registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

proc slice_latency {} {
  foreach view $::env(VIEWS) {
    if {[string match *_slow.lib $view]} {
      set text [read [open $view]]
      regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latency
      return $latency
    }
  }
  error "clock: no slow view of the slice"
}

# The slice pin's rising-edge latency, midway between early and late, as the registers' mean
# is taken. The worst arrival at the pin would be its falling edge, half a period later.
proc pin_latency {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
}

proc branch_skew {} {
  set register [mean_clock_arrival clk slow]
  set slice [expr {[pin_latency [get_full_name [lindex [get_pins u_slice_*/clk] 0]]] + [slice_latency]}]
  return [expr {$register - $slice}]
}

set delay_master BUFx4_ASAP7_75t_L
set step 18.0
for {set count 0} {$count < 40} {incr count} {
  set skew [branch_skew]
  puts [format "clock: top registers minus slice registers %.1f ps" $skew]
  if {abs($skew) < $step} {
    break
  }
  if {$skew < 0} {
    set branch clk_registers
  } else {
    set branch clk_slices
  }
  set driver [$block findInst $branch]
  set input [[$driver findITerm A] getNet]
  set location [$driver getLocation]
  [$driver findITerm A] disconnect
  set delayed [add_buffer ${branch}_delay$count $delay_master $input {*}$location]
  [$driver findITerm A] connect $delayed
  estimate_parasitics -placement
}
report_clock_latency -clocks clk -digits 1

# TIMING REPAIR
# The port budgets were set against the built tree above. Their reference pins follow the
# delay buffers, and the SDC must not be read a third time.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

write_db $::env(LEVEL_DIR)/cts.odb
