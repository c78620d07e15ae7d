# Each round starts from the database and SPEF of the round before it, the first from A0's
read_db $::env(B0_START_DB)
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
source flow/scripts/dont_use.tcl
set ::clock_tree_built 1
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]
set round $::env(B0_ROUND)
set output $level_dir/eco_$round

source flow/scripts/b0_procs.tcl

# FILL
# The fill of A0 is put back wherever no new or resized cell lands on it
set fill_before {}
foreach inst [$block getInsts] {
  if {[is_fill [$inst getMaster]]} {
    lappend fill_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# A0 TIMING
# Taking the fill out leaves the estimator inconsistent (EST-0104 in repair_design), so the
# parasitics are read after it. Placement estimates come first, so that every net that the repair
# creates is timed with a wire, and the A0 parasitics then replace them on every routed net.
estimate_parasitics -placement
read_spef -corner slow $::env(B0_START_SPEF)
read_spef -corner fast $::env(B0_START_SPEF)
# The port budgets count from the register nearest the mean clock arrival, chosen when the SDC is
# read, so the SDC follows the SPEF as in A0's ECO and final stages, and the SPEF is read again for
# the loads that it sets. Read first, the top's B0 repaired on another register and its final
# stage read setup -13.6 ps where the round had read +3.2 ps before routing (run 17's B0).
read_sdc $::env(SDC_FILE)
read_spef -corner slow $::env(B0_START_SPEF)
read_spef -corner fast $::env(B0_START_SPEF)
report_state "A0 database"
set cells_before [cell_states $block]

# FROZEN CELLS
set frozen [freeze_clock_tree]

# FLAVOURS
set slew_target [setting B0_SLEW_TARGET 97]
set hold_margin [setting B0_HOLD_MARGIN 10]
set setup_guard 60
faster_drivers $slew_target
report_state "after faster flavours"
if {[setting B0_HOLD_FLAVOURS 1]} {
  slower_hold_cells $hold_margin $setup_guard $slew_target
  report_state "after slower flavours"
}

# TRANSITION
# A swap leaves the estimator inconsistent (EST-0104), so the parasitics are read again first
estimate_parasitics -placement
read_spef -corner slow $::env(B0_START_SPEF)
read_spef -corner fast $::env(B0_START_SPEF)
# Data nets whose driver and a load stand more than B0_HOP_SPAN um apart keep A0's form. At the
# top these are four nets of about 200 um along the die's north and south edges past a slice, with
# no site for a repeater between their ends: repair_design's buffers were legalized to the ends,
# and a BUFx12f after A0's BUFx16f took the far pin from A0's 131 ps to 207 ps (run 17's B0).
set hop_nets {}
set hop_span [setting B0_HOP_SPAN 0]
if {$hop_span > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver {}
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend points [list $x $y]
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign $driver x0 y0
    foreach point $points {
      lassign $point x y
      if {abs($x - $x0) + abs($y - $y0) > $hop_span * [$block getDbUnitsPerMicron]} {
        lappend hop_nets [$net getName]
        break
      }
    }
  }
  if {[llength $hop_nets]} {
    set_dont_touch [get_nets $hop_nets]
  }
  puts "B0: [llength $hop_nets] data nets longer than $hop_span um keep A0's form: $hop_nets"
}
# Their wire is RC-bound: 196 um of M6 from one BUFx16f reached the far pin at 131 ps in A0 and
# 134.9 ps in run 17's B0, against B0's 100 ps. With B0_HOP_WIDTH set, the first round gives each
# a non-default rule of that many widths and two spacings on M4 to M7, which cuts the wire's
# resistance by that factor, and routes it again; the cells stay as A0 placed them.
set hop_width [setting B0_HOP_WIDTH 0]
set hop_rerouted [dict create]
if {$hop_width > 0 && [llength $hop_nets]} {
  set hop_rule [$block findNonDefaultRule b0_hop]
  if {$hop_rule eq "NULL"} {
    set widths {}
    foreach layer {M4 M5 M6 M7} {
      lappend widths $layer *$hop_width
    }
    create_ndr -name b0_hop -width $widths -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
    set hop_rule [$block findNonDefaultRule b0_hop]
  }
  foreach name $hop_nets {
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $hop_rule
      dict set hop_rerouted $name $net
    }
  }
  puts "B0: [dict size $hop_rerouted] long nets take $hop_width widths on M4 to M7: [dict keys $hop_rerouted]"
}
repair_design -slew_margin [setting B0_SLEW_MARGIN 5] -cap_margin 10
check_frozen
report_state "after repair_design"

# LONG WIRES
# repair_design judges a wire by its own wire model, which takes some extracted nets for short
# enough: strong buffers (BUFx6f) still reached their far loads at 110 to 158 ps. Each data net
# with loads over the target gets a BUFx4 halfway between its driver and those loads.
set far_loads [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]]
      || [get_property $pin slew_max] <= $slew_target} {
    continue
  }
  dict lappend far_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
set microns [$block getDbUnitsPerMicron]
set repeaters 0
dict for {name pins} $far_loads {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $driver] != 1 || $name in $hop_nets} {
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  set x [expr {$x / 2.0}]
  set y [expr {$y / 2.0}]
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
    set x [expr {$x + $load_x / (2.0 * [llength $pins])}]
    set y [expr {$y + $load_y / (2.0 * [llength $pins])}]
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
    -location [list [expr {$x / $microns}] [expr {$y / $microns}]] \
    -buffer_name b0_repeater_${round} -net_name b0_repeater_${round}_net
  incr repeaters
}
puts "B0: $repeaters repeaters on nets with loads over $slew_target ps"
report_state "after repeaters"

# HOLD BUFFERS
# The top's hold repair may take the platform's delay cell, as A0's does (see cts_top.tcl)
if {$level eq "rseq_top"} {
  unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_*]
}
repair_timing -hold -hold_margin $hold_margin
if {$level eq "rseq_top"} {
  set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_margin
}
check_frozen
report_state "after hold repair"

# SETUP
# Setup at SS must stay at zero or above. Repair runs only when the hold work took it under the
# margin. It removes no buffers, because merging two nets whose routes come from their guides
# stopped the top's first setup move with GRT-0703.
set setup_margin [setting B0_SETUP_MARGIN 5]
if {[sta::worst_slack_cmd max] < $setup_margin * 1e-12} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  check_frozen
  report_state "after setup repair"
}

# PLACEMENT
# Unchanged cells are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
proc legalize {level} {
  if {$level eq "rseq_top"} {
    # Repeaters of the top's long wires can fall over a slice, beyond the legalizer's default reach
    detailed_placement -max_displacement {120 60}
  } else {
    detailed_placement
  }
}
legalize $level
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A0 PLACES
# The legalizer moves an upsized cell that no longer fits its place, and [frozen] placement fails
# on every A0 cell that moved. Each rebuild moves other cells, so a list of them under except does
# not hold from one build to the next. Such a cell goes back to its A0 place, and to its A0 size in
# the next faster flavour where it had been upsized, which keeps the footprint; every A0 cell is
# then locked, and the legalizer places the new cells again around them.
set reverted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    continue
  }
  lassign [dict get $cells_before $name] location master_name orient
  if {[$inst getLocation] ne $location} {
    if {[[$inst getMaster] getName] ne $master_name} {
      $inst swapMaster [$db findMaster $master_name]
      swap_flavour $inst 1
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    lappend reverted $name
  }
}

# An upsized A0 cell that kept its place can now cover a neighbour put back above. It takes its A0
# size in the next faster flavour too, or both are locked over each other and the legalizer fails.
set returned_boxes {}
foreach name $reverted {
  set box [[$block findInst $name] getBBox]
  lappend returned_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || $name in $reverted} {
    continue
  }
  set master_name [lindex [dict get $cells_before $name] 1]
  if {[[$inst getMaster] getName] eq $master_name} {
    continue
  }
  set box [$inst getBBox]
  foreach returned $returned_boxes {
    lassign $returned x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      $inst swapMaster [$db findMaster $master_name]
      swap_flavour $inst 1
      lappend reverted $name
      break
    }
  }
}
if {[llength $reverted]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize $level
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
puts "B0: [llength $reverted] A0 cells that the legalizer moved went back to their A0 master and place: $reverted"
check_frozen
report_state "after legalization"

# CHANGES
set added 0
set resized 0
set moved 0
set touched_nets [dict create]
set touched_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne $state} {
    if {[lindex [dict get $cells_before $name] 1] ne [lindex $state 1]} {
      incr resized
    }
    if {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
      incr moved
    }
  } else {
    continue
  }
  lappend touched_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $hop_rerouted {
  dict set touched_nets $name $net
}
puts "B0: $added cells added, $resized resized, $moved moved, [dict size $touched_nets] nets to route"

# FILL BACK
# Each A0 fill cell returns under its own name unless a new or moved cell now covers it
set rows [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [$inst getLocation]
      || [lindex [dict get $cells_before $name] 1] ne [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
set open_spans [dict create]
foreach fill $fill_before {
  lassign $fill name master_name x y orient
  set master [$db findMaster $master_name]
  set x_high [expr {$x + [$master getWidth]}]
  set covered 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $x_high && [lindex $span 1] > $x} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    dict lappend open_spans $y [list $x $x_high]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "B0: $restored of [llength $fill_before] A0 fill cells put back"

# GAPS
# filler_placement takes no account of fill cells that are already placed (47,805 overlaps in a
# trial), so the gaps are filled here: the spans of fill cells that were not put back and the old
# places of moved and resized cells, less what stands there now. Each gap takes the flavour of the
# cell on its left, because a gap takes the implant of the cells beside it.
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $state 0] ne [$inst getLocation]} {
    lassign [lindex $state 0] x y
    set width [[$db findMaster [lindex $state 1]] getWidth]
    dict lappend open_spans $y [list $x [expr {$x + $width}]]
  } elseif {$inst ne "NULL" && [lindex $state 1] ne [[$inst getMaster] getName]} {
    lassign [lindex $state 0] x y
    set width [expr {max([[$db findMaster [lindex $state 1]] getWidth], [[$inst getMaster] getWidth])}]
    dict lappend open_spans $y [list $x [expr {$x + $width}]]
  }
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[dict exists $open_spans [$box yMin]]} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [[$inst getMaster] getName]]
  }
}
set fill_masters [dict create]
foreach vt {R L SL} {
  set masters {}
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    lappend masters [list [$master getWidth] $master]
  }
  dict set fill_masters $vt [lsort -integer -decreasing -index 0 $masters]
}
set gap_cells 0
dict for {y spans} $open_spans {
  set cells {}
  if {[dict exists $occupied $y]} {
    set cells [lsort -integer -index 0 [dict get $occupied $y]]
  }
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x x_high
    while {$x < $x_high} {
      set blocked 0
      set vt R
      foreach cell $cells {
        lassign $cell low high master_name
        if {$high <= $x} {
          regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt
        } elseif {$low <= $x && $high > $x} {
          set blocked $high
          break
        }
      }
      if {$blocked} {
        set x $blocked
        continue
      }
      set end $x_high
      foreach cell $cells {
        if {[lindex $cell 0] > $x && [lindex $cell 0] < $end} {
          set end [lindex $cell 0]
        }
      }
      foreach choice [dict get $fill_masters $vt] {
        lassign $choice width master
        if {$width <= $end - $x} {
          break
        }
      }
      set inst [odb::dbInst_create $block $master "b0_fill_${round}_${gap_cells}"]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells [list $x [expr {$x + $width}] [$master getName]]
      set cells [lsort -integer -index 0 $cells]
      set x [expr {$x + $width}]
      incr gap_cells
    }
  }
}
puts "B0: $gap_cells fill cells in the gaps"
global_connect
check_placement -verbose

# ROUTING
# Only the nets of new, resized and moved cells are routed again. If that leaves violations, the
# nets at the router's markers lose their wires too and are routed again, twice at most. Only then
# is every signal wire taken off and the level routed again along the global routes, as A0's ECO
# does, which took 50 minutes at the top.
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# A level may also open the data nets of cells within B0_OPEN_REACH um of a changed cell. At the
# top, with only the changed nets open, 836 shorts and spacing markers between new and kept wires
# in the spine stayed through 20 passes (run 17's first B0 trial); the A0 rounds open the same
# neighbourhood for the same reason. Clock nets keep their wires.
set reach [expr {round([setting B0_OPEN_REACH 0] * [$block getDbUnitsPerMicron])}]
if {$reach > 0} {
  set bucket 10000
  set areas [dict create]
  foreach inst $touched_insts {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    lassign $area x_low y_low x_high y_high
    for {set x [expr {$x_low / $bucket}]} {$x <= $x_high / $bucket} {incr x} {
      for {set y [expr {$y_low / $bucket}]} {$y <= $y_high / $bucket} {incr y} {
        dict lappend areas $x,$y $area
      }
    }
  }
  set neighbour_nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bucket}],[expr {([$box yMin] + [$box yMax]) / 2 / $bucket}]
    if {![dict exists $areas $key]} {
      continue
    }
    foreach area [dict get $areas $key] {
      lassign $area x_low y_low x_high y_high
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" &&
              ![dict exists $touched_nets [$net getName]]} {
            dict set neighbour_nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  dict for {name net} $neighbour_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "B0: [dict size $neighbour_nets] data nets at cells within [setting B0_OPEN_REACH 0] um of a changed cell routed again too"
}
global_route -end_incremental -allow_congestion -congestion_report_file ${output}_congestion.rpt

# The detailed route runs in sessions of its own, as the A0 rounds' does (flow/scripts/eco_drt.tcl).
# It can stop at the end of pin access with DRT-1231 (a pin without access point) on a cell that
# the round did not touch; the next attempt then takes the wires off the signal nets at that cell
# and within a micron of it, and a cell named twice loses its clock wires too. The rebuilt slice's
# B0 ran that retry in the same session as the stopped route, and each such retry began with
# 493 to 5,398 markers that no pass moved (runs/2026-12-26-clean-rebuild.rst).
write_db ${output}_grt.odb
set routed ${output}_routed.odb
set report ${output}_drc.rpt
if {[dict size $touched_nets]} {
  set open_names {}
  set clock_names {}
  set ::env(DRT_DB) ${output}_grt.odb
  set ::env(DRT_OUT) $routed
  set ::env(DRT_REPORT) $report
  set ::env(DRT_REACH) 1.0
  set ::env(DRT_OPEN) ${output}_drt_open.txt
  set ::env(DRT_OPEN_CLOCK) ${output}_drt_open_clock.txt
  for {set attempt 1} {1} {incr attempt} {
    foreach {path names} [list $::env(DRT_OPEN) $open_names $::env(DRT_OPEN_CLOCK) $clock_names] {
      set file [open $path w]
      foreach name $names {
        puts $file $name
      }
      close $file
    }
    set log ${output}_drt$attempt.log
    if {![catch {exec -ignorestderr openroad -no_init -exit -threads $::env(THREADS) -log $log \
        flow/scripts/eco_drt.tcl > /dev/null}]} {
      break
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text -> cell]} {
      error "B0 route: attempt $attempt stopped without DRT-1231, see [file tail $log]"
    }
    if {$cell in $clock_names || $attempt >= 8} {
      error "B0 route: attempt $attempt stopped on DRT-1231 at $cell again, see [file tail $log]"
    }
    if {$cell in $open_names} {
      lappend clock_names $cell
    } else {
      lappend open_names $cell
    }
    puts "B0: route attempt $attempt stopped on DRT-1231 at $cell, which the next attempt opens"
  }
  set violations [count_violations $report]
  puts "B0: $violations violations after routing the changed nets at attempt $attempt"
} else {
  file copy -force ${output}_grt.odb $routed
  set violations 0
}

# Only if markers are left is every signal wire taken off in this session and the level routed
# again along the global routes, as A0's ECO does; this costs setup and slew that the round
# repaired (57 ps of setup on the rebuilt slice), so it is the last resort.
if {$violations > 0} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "B0: $cleared nets routed again"
  route_again ${output}_drc_whole.rpt $output.log
  write_db $routed
}

# ROUTED TIMING
# The routed database is extracted in a session of its own, and its parasitics are read here,
# where the netlist is the same
set ::env(EXTRACT_DB) $routed
set ::env(EXTRACT_SPEF) $output.spef
exec -ignorestderr openroad -no_init -exit -threads $::env(THREADS) -log ${output}_extract.log \
  flow/scripts/extract.tcl > /dev/null
read_spef -corner slow $output.spef
read_spef -corner fast $output.spef
report_state "routed"

# FLAVOURS AFTER THE ROUTE
# The routed wires leave some pins over the transition target and some paths under the hold
# margin. Flavour swaps mend them without another route. The routed wires are in the routed
# database, not in this session, so the swaps go into a fresh copy of it.
set swaps [faster_drivers $slew_target]
if {[setting B0_HOLD_FLAVOURS 1]} {
  set swaps [concat $swaps [slower_hold_cells $hold_margin $setup_guard $slew_target]]
}
report_state "routed, after flavour swaps"
report_check_types -max_slew -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set copy [odb::dbDatabase_create]
odb::read_db $copy $routed
set copy_block [[$copy getChip] getBlock]
foreach swap $swaps {
  lassign $swap name master
  [$copy_block findInst $name] swapMaster [$copy findMaster $master]
}
odb::write_db $copy $output.odb
puts "B0: [llength $swaps] flavour swaps after the route written to $output.odb"
