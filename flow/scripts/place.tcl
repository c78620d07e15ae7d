read_db $::env(LEVEL_DIR)/place_stitched.odb
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
source flow/scripts/dont_use.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# DETAILED PLACEMENT
if {[catch {detailed_placement} message]} {
  write_db $level_dir/place_failed.odb
  error $message
}
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1 -fields {slew cap fanout}

write_db $level_dir/placed.odb
write_def $level_dir/placed.def
