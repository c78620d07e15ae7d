read_db $::env(LEVEL_DIR)/place_global.odb
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
source flow/scripts/dont_use.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# PORT REGISTERS
if {$::env(LEVEL) eq "rseq_top"} {
  source flow/scripts/port_registers.tcl
  set port_registers [anchor_port_registers]
}

# HIGH-FANOUT NETS
# At the top, scan enable reaches 11,500 pins and the west reset over 1,300. The placer's timing
# mode buffers every net again at each of its timing passes, and on nets of that size the Steiner
# trees took over ten minutes a pass. Such nets get a fixed tree by location first, and the tie
# cells are split before placement for the same reason.
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_loads [lrange $sorted $half end] $size]]
}

proc buffer_tree {net master size} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set level 0
  while {[llength $loads] > $size} {
    set next {}
    foreach group [split_loads $loads $size] {
      set name "[$net getName]_tree${level}_[llength $next]"
      set branch [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach load $group {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $branch
        incr x $load_x
        incr y $load_y
      }
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
    }
    puts "fanout tree [$net getName]: level $level, [llength $next] buffers"
    set loads $next
    incr level
  }
}

if {$::env(LEVEL) eq "rseq_top"} {
  repair_tie_fanout TIELOx1_ASAP7_75t_L/L
  repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

  set block [ord::get_db_block]
  set clock_sources {}
  foreach clock [all_clocks] {
    lappend clock_sources {*}[get_full_name [get_property $clock sources]]
  }
  set tree_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  foreach net [$block getNets] {
    set terms [lmap term [$net getBTerms] {$term getName}]
    if {[$net getSigType] ne "SIGNAL" || [llength $terms] && [lindex $terms 0] in $clock_sources} {
      continue
    }
    if {[llength [$net getITerms]] > 1000} {
      buffer_tree $net $tree_buffer 24
    }
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
if {$::env(LEVEL) eq "rseq_top"} {
  foreach register $port_registers {
    $register setPlacementStatus PLACED
  }
}

# PORT BUFFERS
# Every switching port gets a buffer of its own beside its pin, so the port slew no longer
# depends on how far inside the die the register sits
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# TIMING REPAIR
# The top is repaired here on placement parasitics with ideal clocks
if {$::env(LEVEL) eq "rseq_top"} {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  repair_timing -setup -setup_margin 0
}

# DETAILED PLACEMENT
# At the top, repair puts buffers on the straight line between pins, which may lie over a slice
# beyond the legalizer's default reach (DPL-0036 on one buffer 52 um inside a slice)
set displacement {}
if {$::env(LEVEL) eq "rseq_top"} {
  set displacement {-max_displacement {120 60}}
}
if {[catch {detailed_placement {*}$displacement} message]} {
  write_db $level_dir/place_failed.odb
  error $message
}
optimize_mirroring

# Legalization moves the repaired cells again, and at the top a port path across the spine then
# misses by a few tens of picoseconds, so the top is repaired once more on the legal placement
if {$::env(LEVEL) eq "rseq_top"} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 5
  detailed_placement {*}$displacement
}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Ports whose net reaches anything but a single buffer
set unbuffered 0
foreach port [get_ports *] {
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  if {$net eq "NULL" || [$net isSpecial] || [get_full_name $port] eq "clk"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]} {
    incr unbuffered
    puts "unbuffered port [get_full_name $port]: $cells"
  }
}
puts "ports without a buffer of their own: $unbuffered"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1 -fields {slew cap fanout}

write_db $level_dir/placed.odb
write_def $level_dir/placed.def
