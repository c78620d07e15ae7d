read_db $::env(LEVEL_DIR)/routed.odb
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
source flow/scripts/dont_use.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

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
  write_db $level_dir/eco.odb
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
