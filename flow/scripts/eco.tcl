read_db $::env(LEVEL_DIR)/routed.odb
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
source flow/scripts/dont_use.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

# SLVT ON SETUP PATHS
# Cells on paths under the margin get their SLVT twin, which has the same footprint and pins, so
# the routing stands. A cell whose output has less hold slack than the guard keeps its flavour.
# Returns the swaps as instance and master names.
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
      $round [llength $paths] [expr {$margin * 1e12}] $changed]
    if {$changed == 0} {
      break
    }
  }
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

# EXTRACTED TIMING
# One set of extraction rules serves both corners, as in the final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/eco_routed.spef
read_spef -corner slow $level_dir/eco_routed.spef
read_spef -corner fast $level_dir/eco_routed.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# An ECO mends the last misses of a level that is nearly closed. A level that misses setup or hold
# by more than 30 ps goes to the final stage as routed, since its misses need the floorplan, the
# tree or the RTL, and a repair of that size moves too much for a reroute along the old routes.
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
if {$worst_setup < -30e-12 || $worst_hold < -30e-12} {
  puts [format "ECO: left out, worst setup %.1f ps and hold %.1f ps are beyond its reach" \
    [expr {$worst_setup * 1e12}] [expr {$worst_hold * 1e12}]]
  write_with_swaps $level_dir/routed.odb $level_dir/eco.odb [swap_vt_on_setup_paths 10e-12 20e-12]
  exit
}

# Cells as they stand before the repair, to find the nets that it touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# The last misses after detailed routing are mended on the routed database: slew first, then
# setup and hold with the extracted wires.
# The margins cover what the whole reroute and sign-off's own extraction moved in the first run:
# setup came out 3 ps worse after routing, and sign-off read hold 11 ps worse at SS than this
# stage's extraction.
remove_fillers
global_route -start_incremental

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
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15
detailed_placement

# Detailed routing only the touched nets crashed in its first pass (after checkConnectivity
# break on a scan input), so every signal wire is taken off and the whole block is routed again
# along the global routes.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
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

# The hold buffers stand beside the memories' pin edges, where the incremental global route ran
# over capacity in a few tiles. The detailed router settles them.
global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/congestion_eco.rpt

# FILL AND DETAILED ROUTE
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
detailed_route \
  -output_drc $level_dir/eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITER)
write_db $level_dir/eco.odb

# SLVT AFTER THE REROUTE
# The whole reroute moved the update path from the release into the state array by more than the
# repair's margin (+20 ps before it, -13.6 ps after it in the first run with this stage). The last
# setup paths are mended here on the new wires, without another route.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/eco_final.spef
read_spef -corner slow $level_dir/eco_final.spef
read_spef -corner fast $level_dir/eco_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set swaps [swap_vt_on_setup_paths 10e-12 20e-12]

# The timer's incremental worst slack went stale after swapMaster in one trial (-1,126 ps against
# +12.1 ps in a fresh session), so the paths themselves are reported
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_with_swaps $level_dir/eco.odb $level_dir/eco.odb $swaps
