set round $::env(ECO_POST_ROUND)
set prefix eco_post$round

# BLOCK ABSTRACTS
# The hardened blocks' abstracts as the views now give them (refresh_abstract.py). A run built on
# an abstract whose via pad at the end of pin xbar_cell[245] was an obstruction, and which left
# out the router's patches of the pin nets, takes the abstract with both in the pins
# (abstract_pins.py). The top nets with a wire within a routing pitch of a new pin shape lose their
# wires and are routed again below. Each LEF is read from a copy named for the round, so that its
# library's name differs from the one it replaces.
set start $::env(LEVEL_DIR)/eco_post[expr {$round - 1}].odb
set lefs {}
foreach view $::env(VIEWS) {
  if {[string match *.lef $view]} {
    set copy $::env(LEVEL_DIR)/${prefix}_abstract_[file tail $view]
    file copy -force $view $copy
    lappend lefs $copy
  }
}
if {[llength $lefs]} {
  exec -ignorestderr openroad -python -exit flow/scripts/refresh_abstract.py $start \
    $::env(LEVEL_DIR)/${prefix}_abstract.odb --reroute $::env(LEVEL_DIR)/${prefix}_abstract_nets.txt \
    {*}$lefs > $::env(LEVEL_DIR)/${prefix}_abstract.log
  set start $::env(LEVEL_DIR)/${prefix}_abstract.odb
}
read_db $start
set abstract_names {}
if {[llength $lefs]} {
  set file [open $::env(LEVEL_DIR)/${prefix}_abstract_nets.txt]
  set abstract_names [split [string trim [read $file]] "\n"]
  close $file
}
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
source flow/scripts/dont_use.tcl
source flow/scripts/clock_gates.tcl
source flow/scripts/clock_split.tcl
set ::clock_tree_built 1
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc cell_states {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

proc report_state {} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# Setup paths under the margin get the SLVT twin of each cell on them, same footprint and pins,
# unless the cell's output has less hold slack than the guard (both in ps)
proc swap_vt_on_setup_paths {margin hold_guard} {
  set db [ord::get_db]
  set swaps {}
  for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin]
    set outputs [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
          dict set outputs [[sta::sta_to_db_pin $pin] getInst] $pin
        }
      }
    }
    set changed 0
    dict for {inst pin} $outputs {
      if {![regexp {^(.*)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> base] ||
          [regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL" || [get_property $pin slack_min] < $hold_guard} {
        continue
      }
      $inst swapMaster $twin
      lappend swaps [list [$inst getName] [$twin getName]]
      incr changed
    }
    puts [format "Vt swap round %d: %d endpoints under %.0f ps, %d cells to SLVT" \
      $round [llength $paths] $margin $changed]
    if {$changed == 0} {
      break
    }
  }
  return $swaps
}

set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}

# NET NAMES
# 2,057 of the top's nets are named like an instance (a clock buffer and its output net), and a
# SPEF reader takes such a net's nodes for that instance's pins. The ECO's first pass (eco.tcl)
# reads its SPEF so, with those clock nets unannotated, and saw setup 21 ps better than the final
# stage on the same database (run 12). They are renamed as in the final stage, and the copy is
# extracted.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "ECO: $renamed nets renamed apart from instances"
write_db $level_dir/${prefix}_named.odb

set cells_before [cell_states $block]
remove_fillers

# SLIVERS
# The slices stand 0.57 um from the die's south edge and 0.63 um from its north edge. The router
# ran three nets 194 um along those strips on M2 under the slices' outline, where no repeater can
# stand, and their far ends reached 352 ps of slew. M1 to M5 are closed there, so such nets climb
# to the layers that the top keeps over the slices.
set die [$block getDieArea]
set slivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "rseq_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [$die yMin] && [$box yMin] - [$die yMin] < 2000} {
    lappend slivers [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
  }
  if {[$box yMax] < [$die yMax] && [$die yMax] - [$box yMax] < 2000} {
    lappend slivers [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  }
}
foreach sliver $slivers {
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$sliver
  }
}
# A net with every pin within 20 um of a sliver's edge and a span of over 20 um along it is taken
# for one routed along the sliver
set sliver_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  foreach sliver $slivers {
    lassign $sliver x_low y_low x_high y_high
    set along [expr {min([$box xMax], $x_high) - max([$box xMin], $x_low)}]
    if {$along > 20000 && [$box yMin] > $y_low - 20000 && [$box yMax] < $y_high + 20000} {
      lappend sliver_nets $net
      break
    }
  }
}
puts "ECO: [llength $slivers] slivers closed on M1 to M5, [llength $sliver_nets] nets routed along them"

global_route -start_incremental

# The incremental global route takes a net again only when its pins change, so each sliver net's
# driver is connected anew, and so is every pin of the nets beside new block pin shapes
foreach net $sliver_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    $driver disconnect
    $driver connect $net
  }
}
set abstract_nets {}
foreach name $abstract_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: net $name beside a new block pin shape is not in the database"
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend abstract_nets $net
}
puts "ECO: [llength $abstract_nets] nets beside new block pin shapes routed again"

# EXTRACTED TIMING
# Read after the sliver nets are connected anew, which the estimator cannot follow once
# parasitics are loaded (EST-0104). The first pass routed every signal net again after a hold
# repair on unannotated clock nets, and its hold slack at SS came to -25.6 ps (run 12). Each round
# here repairs on the last route's own extraction and routes only what it touches.
set ::env(EXTRACT_DB) $level_dir/${prefix}_named.odb
set ::env(EXTRACT_SPEF) $level_dir/${prefix}_routed.spef
exec -ignorestderr openroad -no_init -exit -threads $::env(THREADS) -log $level_dir/${prefix}_extract.log \
  flow/scripts/extract.tcl > /dev/null
estimate_parasitics -placement
read_spef -corner slow $level_dir/${prefix}_routed.spef
read_spef -corner fast $level_dir/${prefix}_routed.spef
read_sdc $::env(SDC_FILE)
read_spef -corner slow $level_dir/${prefix}_routed.spef
read_spef -corner fast $level_dir/${prefix}_routed.spef
report_parasitic_annotation
report_state

# CLOCK NET SLEW
# From the second round on, once data timing is closed on the balanced tree, a clock net whose
# sinks see more than 95 ps at SS, or whose register clock pins see more than 62 ps at SS, gets a
# BUFx12 halfway to its far sinks. The bar was 120 ps, for sign-off's 140 ps, until run 17 left 14
# leaf-buffer inputs between 100 and 120.1 ps at SS against the specification's 100 ps, which B0
# freezes and its own sign-off then fails; 95 ps leaves 5 ps for the route after the round.
# Run 13 left 56 clock pins over 140 ps, on tree nets of 130 to 240 um between the spine and the
# east column and on gated nets of 90 um. Their wires are
# RC-limited, so a stronger driver does not help. Run 14 left 23 register clock pins over the
# specification's 60 ps at TT, on 8 gated leaves of the crossbar and the egress entries (92.2 ps
# the worst); on those pins SS read 6 to 11 ps above TT, so 62 ps at SS stands for 60 at TT with
# a little room. The hold and setup repair below then works on the new arrivals.
if {$round >= 2} {
  set repeaters [split_slow_clock_nets $block 95 62]
  puts "ECO: $repeaters clock nets split"
}

# PORT REGISTER ARRIVALS
# Run 14 left 8 port registers at SS and 4 at TT beyond the port skew limit, all late (48.9 ps the
# worst, g_plane[3].u_ingress.link_up), on leaves whose delay chains from the tree's balance are a
# few buffers too long. From the second round on, such leaves are sped up to 36 ps from the mean
# at SS, since the round's own timing read such deviations about 12% above sign-off's.
if {$round >= 2} {
  set swapped [speed_late_port_leaves $block 36]
  puts "ECO: $swapped clock buffers of late port-register leaves moved to SLVT"
  # The swaps leave the estimator's parasitics stale, and the repair below then stopped with
  # EST-0104 (run 17's first attempt, where no clock net was split). The estimates are made again
  # and the routed extraction read over them.
  if {$swapped} {
    estimate_parasitics -placement
    read_spef -corner slow $level_dir/${prefix}_routed.spef
    read_spef -corner fast $level_dir/${prefix}_routed.spef
  }
}

# REPAIR
# Slew first, then setup, then hold on the routed wires. New nets are timed on placement
# estimates until the reroute. The sliver nets are left to their new route, since a repeater
# for them would stand over a slice and be legalized to a wire's end.
set sliver_names {}
foreach net $sliver_nets {
  lappend sliver_names [$net getName]
}
if {[llength $sliver_names]} {
  set_dont_touch [get_nets $sliver_names]
}
repair_design -slew_margin 10 -cap_margin 10
# No buffer removal, which can stop an incremental global route with GRT-0703 (see eco.tcl)
repair_timing -setup -setup_margin 10 -skip_buffer_removal
# Hold takes the delay cell first and BUFx2 where that would break setup (see cts_top.tcl)
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10
if {[llength $sliver_names]} {
  unset_dont_touch [get_nets $sliver_names]
}

# PLACEMENT
# Cells that the repair left alone are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {120 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
# The wires of every net at a new, moved or resized cell are taken off, and so are those of the
# data nets at cells within a micron of one, because the router had left shorts beside new hold
# buffers that no pass took up when only their own nets were open (run 9). Clock nets keep their
# wires unless a pin of theirs moved, so the clock arrivals that the repair saw stand.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend touched $inst
  }
}
set open [dict create]
foreach net [concat $sliver_nets $abstract_nets] {
  dict set open [$net getName] $net
}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set open [$net getName] $net
    }
  }
}
set margin 1000
set bucket 10000
set areas [dict create]
foreach inst $touched {
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lassign $area x_low y_low x_high y_high
  for {set x [expr {$x_low / $bucket}]} {$x <= $x_high / $bucket} {incr x} {
    for {set y [expr {$y_low / $bucket}]} {$y <= $y_high / $bucket} {incr y} {
      dict lappend areas $x,$y $area
    }
  }
}
set neighbours 0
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
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          dict set open [$net getName] $net
        }
      }
      incr neighbours
      break
    }
  }
}
set cleared 0
dict for {name net} $open {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO: [llength $touched] cells added, moved or resized, $neighbours beside them, $cleared nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/${prefix}_congestion.rpt

filler_placement $fillers
global_connect
check_placement

# DETAILED ROUTE
# In sessions of its own. The router can stop at the end of pin access with DRT-1231 (a pin
# without access point) on a cell that the round did not touch: at scan-enable pins of g_port[3]'s
# egress entries in run 15 and in a trial of the top's B0. The cell is then named in the next
# attempt, which takes the wires off the signal nets at it and at cells within a micron; a cell
# named twice loses its clock wires too. Any other stop ends the round.
write_db $level_dir/${prefix}_grt.odb
set open_names {}
set clock_names {}
set ::env(DRT_DB) $level_dir/${prefix}_grt.odb
set ::env(DRT_OUT) $level_dir/${prefix}_routed.odb
set ::env(DRT_REPORT) $level_dir/${prefix}_drc.rpt
set ::env(DRT_REACH) 1.0
set ::env(DRT_OPEN) $level_dir/${prefix}_drt_open.txt
set ::env(DRT_OPEN_CLOCK) $level_dir/${prefix}_drt_open_clock.txt
for {set attempt 1} {1} {incr attempt} {
  foreach {path names} [list $::env(DRT_OPEN) $open_names $::env(DRT_OPEN_CLOCK) $clock_names] {
    set file [open $path w]
    foreach name $names {
      puts $file $name
    }
    close $file
  }
  set log $level_dir/${prefix}_drt$attempt.log
  if {![catch {exec -ignorestderr openroad -no_init -exit -threads $::env(THREADS) -log $log \
      flow/scripts/eco_drt.tcl > /dev/null}]} {
    break
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text -> cell]} {
    error "ECO route: attempt $attempt stopped without DRT-1231, see [file tail $log]"
  }
  if {$cell in $clock_names || $attempt >= 8} {
    error "ECO route: attempt $attempt stopped on DRT-1231 at $cell again, see [file tail $log]"
  }
  if {$cell in $open_names} {
    lappend clock_names $cell
  } else {
    lappend open_names $cell
  }
  puts "ECO route: attempt $attempt stopped on DRT-1231 at $cell, which the next attempt opens"
}
puts "ECO route: routed at attempt $attempt"

# SLVT AFTER THE ROUTE
# The routed database is extracted in a session of its own and its parasitics read here, where
# the netlist is the same. The swaps go into a fresh copy of the routed database.
set ::env(EXTRACT_DB) $level_dir/${prefix}_routed.odb
set ::env(EXTRACT_SPEF) $level_dir/${prefix}_final.spef
exec -ignorestderr openroad -no_init -exit -threads $::env(THREADS) -log $level_dir/${prefix}_final_extract.log \
  flow/scripts/extract.tcl > /dev/null
read_spef -corner slow $level_dir/${prefix}_final.spef
read_spef -corner fast $level_dir/${prefix}_final.spef
report_parasitic_annotation
report_state
set swaps [swap_vt_on_setup_paths 10 20]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set copy [odb::dbDatabase_create]
odb::read_db $copy $level_dir/${prefix}_routed.odb
set copy_block [[$copy getChip] getBlock]
foreach swap $swaps {
  lassign $swap name master
  [$copy_block findInst $name] swapMaster [$copy findMaster $master]
}
odb::write_db $copy $level_dir/${prefix}.odb
puts "ECO: [llength $swaps] cells moved to SLVT in $level_dir/${prefix}.odb"
