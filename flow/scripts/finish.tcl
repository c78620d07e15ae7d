read_db $::env(LEVEL_DIR)/routed.odb
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PARASITICS
# M8 and M9 have no resistance in the platform, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/final.spef
read_spef -corner slow $level_dir/final.spef
read_spef -corner fast $level_dir/final.spef

# REPORTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# VIEWS
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v
