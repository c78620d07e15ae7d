read_db $::env(LEVEL_DIR)/grt.odb
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# FILL
# Fill and decap go in ahead of the router, so it sees their M1 shapes. Each threshold voltage
# needs its own fillers, because a gap takes the implant of the cells beside it.
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# DETAILED ROUTE
# A report after every pass locates the violations of a long route while it still runs
# (route_drc.rpt-N.rpt), and keeps them when the run is cut off
detailed_route \
  -output_drc $level_dir/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_END_ITER)

write_db $level_dir/routed.odb
