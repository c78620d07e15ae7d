read_db $::env(LEVEL_DIR)/routed.odb
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
source flow/scripts/dont_use.tcl
source flow/scripts/clock_gates.tcl
source flow/scripts/clock_split.tcl
set ::clock_tree_built 1
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

# SLVT ON SETUP PATHS
# Cells on paths under the margin get their SLVT twin, which has the same footprint and pins, so
# the routing stands. A cell whose output has less hold slack than the guard keeps its flavour.
# Returns the swaps as instance and master names. Margin and guard are in the Liberty's unit (ps):
# given in seconds, they had left only failing paths to swap and no hold guard at all.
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

# SLVT FOR SLOW LOADS
# Drivers of data nets with a load pin over the bar (ps) get their SLVT twin, under the same hold
# guard as the setup swaps. Returns the swaps as instance and master names.
proc swap_vt_on_slow_nets {bar hold_guard} {
  set db [ord::get_db]
  set swaps {}
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]]
        || [get_property $pin slew_max] <= $bar} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [[sta::sta_to_db_pin $driver] getInst] $driver
    }
  }
  dict for {inst pin} $drivers {
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> base]} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [get_property $pin slack_min] < $hold_guard} {
      puts "ECO: [$inst getName] drives a load over $bar ps and keeps its flavour"
      continue
    }
    $inst swapMaster $twin
    lappend swaps [list [$inst getName] [$twin getName]]
  }
  puts "ECO: [llength $swaps] drivers of loads over $bar ps moved to SLVT"
  return $swaps
}

# Extraction rewrites the wires and drops the router's patches, so the swaps go into a fresh copy
# of the routed database rather than into the one in this session
proc write_with_swaps {source target swaps} {
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $source
  set block [[$copy getChip] getBlock]
  foreach swap $swaps {
    lassign $swap name master
    [$block findInst $name] swapMaster [$copy findMaster $master]
  }
  odb::write_db $copy $target
  puts "ECO: [llength $swaps] cells moved to SLVT in $target"
}

# One set of extraction rules serves both corners, as in the final stage
proc extract_and_report {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# Registers below a gate, through the tree's buffers
proc registers_below {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set registers [concat $registers [registers_below [[$inst findITerm Y] getNet]]]
    } elseif {[string match SDFH* $master]} {
      lappend registers $iterm
    }
  }
  return $registers
}

proc cell_states {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}

# EXTRACTED TIMING
# Extraction rewrites the session's wires and drops the router's patches, so the routed database
# is extracted in a session of its own.
set ::env(EXTRACT_DB) $level_dir/routed.odb
set ::env(EXTRACT_SPEF) $level_dir/eco_routed.spef
exec -ignorestderr openroad -no_init -exit -threads $::env(THREADS) -log $level_dir/eco_extract.log \
  flow/scripts/extract.tcl > /dev/null

# Nets that the repair creates have no parasitics in the SPEF, and without an estimate they were
# timed with no wire at all: one new BUFx2 reached 254 ps of slew once routed. Placement
# estimates are made first, so each changed net gets one, and the SPEF then replaces them on
# every routed net.
estimate_parasitics -placement
read_spef -corner slow $level_dir/eco_routed.spef
read_spef -corner fast $level_dir/eco_routed.spef

# The port budgets count from the register nearest the mean clock arrival, which is chosen when
# the SDC is read. Read before the parasitics, it chose a register 24 ps earlier than sign-off's
# (run 9), so the SDC follows the SPEF, and the SPEF is read again for the loads that it sets.
read_sdc $::env(SDC_FILE)
read_spef -corner slow $level_dir/eco_routed.spef
read_spef -corner fast $level_dir/eco_routed.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# An ECO mends the last misses of a level that is nearly closed. A level that misses setup by more
# than 50 ps goes to the final stage as routed, since its misses need the floorplan, the tree or
# the RTL. So does a level whose repair is turned off. Run 8 of the top read -30.5 ps here, and
# the SLVT swaps alone closed it. Hold is repaired at any size: the top's hold misses come from
# skew that the routed clock wires add between its branches (-81.3 ps in run 8), which buffers
# mend and the tree stage cannot see.
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
if {!$::env(ECO_REPAIR) || $worst_setup < -50e-12} {
  puts [format "ECO: repair left out (ECO_REPAIR %s), worst setup %.1f ps and hold %.1f ps" \
    $::env(ECO_REPAIR) [expr {$worst_setup * 1e12}] [expr {$worst_hold * 1e12}]]
  write_with_swaps $level_dir/routed.odb $level_dir/eco.odb [swap_vt_on_setup_paths 10 20]
  exit
}

set cells_before [cell_states $block]
remove_fillers

# GLOBAL ROUTE MODE
# The incremental global route takes each net from its guides. On run 11's top one net's guides
# missed its pins (GRT-0304 in its global-route stage), and the first repair move stopped with
# GRT-0703. A full global route in its place gave the detailed router 379,303 violations after
# its first pass, so the incremental route stays, and such a top is not taken through the ECO.
global_route -start_incremental

# CLOCK BALANCE
# The top balances its routed branches in a script of its own. The slice trims its gated
# branches and sizes its gates here.
if {$level eq "rseq_top"} {
  source flow/scripts/clock_balance.tcl
} else {
  # GATED BRANCHES
  # The tree stage sized each gate's delay chain to the arrival at the gate's first tree buffer,
  # and the two tree levels below it put every gated register 13 to 85 ps after the median of the
  # ungated ones on the routed slice. The crossbar's write registers of one gate copy then broke the
  # port skew limit. Each gate more than one stage late loses a stage of its chain per 30 ps,
  # nearest the gate first. At the top, run 8's routed crossbar gates of ports 0 and 2 clocked their
  # registers 58.7 and 48.9 ps after the ungated median, with chains of two stages. A stage is taken
  # off per 30 ps rounded to the nearest: rounded down, the slice with packed state arrays kept one
  # stage at gates 52 to 59 ps late, and after the reroute sign-off read 16 port registers under
  # them up to 54.4 ps after the mean at SS, over 44.4 ps.
  set ungated {}
  set gated [dict create]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
      foreach iterm [registers_below [[$inst findITerm GCLK] getNet]] {
        dict set gated [[$iterm getInst] getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $gated [$inst getName]]} {
      lappend ungated [clock_arrival [$inst findITerm CLK]]
    }
  }
  set target [median $ungated]
  set removed 0
  foreach gate $gates {
    set arrivals {}
    foreach iterm [registers_below [[$gate findITerm GCLK] getNet]] {
      lappend arrivals [clock_arrival $iterm]
    }
    if {![llength $arrivals]} {
      continue
    }
    set late [expr {[median $arrivals] - $target}]
    set stages [expr {int(round($late / 30.0))}]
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
      puts [format "ECO: %s registers %.1f ps after the ungated median, %d chain stages off" \
        [$gate getName] $late $stages]
    }
  }
  puts [format "ECO: ungated median %.1f ps, %d chain buffers removed" $target $removed]

  # GATE SIZES
  # A gate copy with up to four loads keeps ICGx1 from the tree stage, and one of them drove a long
  # wire at 151 ps of slew at global route, over the clock paths' 100 ps. Such gates get ICGx4.
  set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
      continue
    }
    set output [get_pins -quiet "[$inst getName]/GCLK"]
    if {[llength $output] && [get_property $output slew_max] > 80} {
      puts [format "ECO: %s to ICGx4 at %.1f ps" [$inst getName] [get_property $output slew_max]]
      $inst swapMaster $strong_gate
    }
  }
}

# The estimator lost track of the nets that the trim took out of the database (EST-0104 in
# repair_design), so the estimates are made again and the SPEF read over them once more
estimate_parasitics -placement
read_spef -corner slow $level_dir/eco_routed.spef
read_spef -corner fast $level_dir/eco_routed.spef

# LEAF SLEW
# On the slice's fourth layout sign-off read up to 70.9 ps at TT, over the specification's 60 ps,
# on 33 register clock pins of five gated leaves (nine park entries on one of them, whose
# BUFx12's output read 16.1 ps): the wire, not the driver, makes that slew. As in the top's later
# rounds, a clock net whose register clock pins see more than 62 ps at SS gets a repeater halfway
# to its far sinks, ahead of the repair below. That took every register clock pin under 60 ps at
# TT. Tree nets are not split here (the whole run without any split had passed every clock and
# electrical limit but the 60 ps at TT).
#
# One of the five leaves, under the input gate's copy 10, held port registers (the payload
# buffer's write data), and its repeater put five of them over the 44.4 ps allowed after the port
# registers' mean at SS, up to 47.5 ps, since the gated-branch trim above runs before the split.
# The buffers that feed such a leaf then take their SLVT twins until its port registers are
# within 36 ps of the mean on this stage's timing, as in the top's later rounds.
if {$level ne "rseq_top"} {
  puts "ECO: [split_slow_clock_nets $block Inf 62] clock nets split"
  estimate_parasitics -placement
  read_spef -corner slow $level_dir/eco_routed.spef
  read_spef -corner fast $level_dir/eco_routed.spef
  set swapped [speed_late_port_leaves $block 36]
  puts "ECO: $swapped clock buffers of late port-register leaves moved to SLVT"
  if {$swapped} {
    estimate_parasitics -placement
    read_spef -corner slow $level_dir/eco_routed.spef
    read_spef -corner fast $level_dir/eco_routed.spef
  }
}

# REPAIR
# The hold margin covers the 11 ps by which sign-off read hold worse at SS than this stage's
# extraction in the first run with an ECO.
repair_design -slew_margin 10 -cap_margin 10

# LONG WIRES
# repair_design splits a wire by its wire model, which takes some extracted nets for short enough,
# so their far loads stayed at 130 to 146 ps (a scan-enable branch on a BUFx12f among them). Each
# data net with a load over 130 ps gets a BUFx4 halfway between its driver and those loads, and
# the repeater drives them.
set far_loads [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]]
      || [get_property $pin slew_max] <= 130} {
    continue
  }
  dict lappend far_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
set microns [$block getDbUnitsPerMicron]
set repeaters 0
dict for {name pins} $far_loads {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $driver] != 1} {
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
    -buffer_name slew_repeater -net_name slew_repeater_net
  incr repeaters
}
puts "ECO: $repeaters repeaters on nets with loads over 130 ps"

# No buffer removal: merging two nets whose routes come from their guides stopped this stage with
# GRT-0703 in a build from a clean checkout, as it had stopped the top's B0 (see b0_eco.tcl)
repair_timing -setup -setup_margin 10 -skip_buffer_removal
# The top reads its port budgets as sign-off does since the SDC follows the SPEF, so its hold
# margin is smaller. Every hold buffer counts against the top's 10% of cell area, so the top's
# hold repair may take the platform's delay cell (see cts_top.tcl).
if {$level eq "rseq_top"} {
  unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_*]
}
repair_timing -hold -hold_margin [expr {$level eq "rseq_top" ? 8 : 15}]
if {$level eq "rseq_top"} {
  set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 8
}

# PLACEMENT
# Cells that the repair left alone are locked, so the legalizer moves only new and resized cells.
# Unlocked, it moved old cells by up to 17.8 um, which cost hold and slew after the reroute.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$level eq "rseq_top"} {
  # Repeaters of the top's long wires can fall over a slice, beyond the legalizer's default reach
  detailed_placement -max_displacement {120 60}
} else {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# LEGALIZED REPEATERS
# The legalizer moved two repeaters of one 198 um wire along the die's south edge by 50 and 78 um,
# to the ends of their own wire, which left 356 ps of slew after the reroute (run 9). Slew is
# repaired once more on the legal placement, with every cell placed so far locked.
if {$level eq "rseq_top"} {
  estimate_parasitics -placement
  read_spef -corner slow $level_dir/eco_routed.spef
  read_spef -corner fast $level_dir/eco_routed.spef
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_design -slew_margin 10 -cap_margin 10
  detailed_placement -max_displacement {120 60}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# WHOLE REROUTE
# Routing only the touched nets left about 109 shorts and spacing violations beside the new hold
# buffers that no pass of the router took up, so every signal wire is taken off and the block is
# routed again along the kept global routes.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr touched
  }
}
set cleared 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO: $touched cells added, moved or resized, $cleared nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/congestion_eco.rpt

filler_placement $fillers
global_connect
check_placement
detailed_route \
  -output_drc $level_dir/eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITER)
write_db $level_dir/eco.odb

# SLVT AFTER THE REROUTE
# The last setup paths are mended on the new wires, without another route
define_process_corner -ext_model_index 0 X
extract_and_report $level_dir/eco_final.spef
set swaps [swap_vt_on_setup_paths 10 20]

# The reroute's wires can take a load past the slew limit that the repair before it did not see
# (145 ps at one NOR3x2's far load in the slice, against 140 ps). A stronger driver of the same
# footprint keeps the routing.
lappend swaps {*}[swap_vt_on_slow_nets 130 20]
report_check_types -max_slew -violators

# The timer's incremental worst slack went stale after swapMaster in one trial (-1,126 ps against
# +12.1 ps in a fresh session), so the paths themselves are reported
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_with_swaps $level_dir/eco.odb $level_dir/eco.odb $swaps
