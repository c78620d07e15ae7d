read_db $::env(LEVEL_DIR)/cts.odb
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
source flow/scripts/dont_use.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M3 0.45
set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) 0.25
global_route -congestion_iterations 100 -congestion_report_file $level_dir/congestion.rpt
estimate_parasitics -global_routing

# Repair on global-route parasitics, and reroute only the nets that repair touched
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer $::env(TOP_LAYER) \
  -output_drc $level_dir/route_drc.rpt \
  -droute_end_iter 64

# FILL
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement

write_db $level_dir/routed.odb
