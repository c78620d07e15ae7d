read_db $::env(LEVEL_DIR)/eco.odb
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
set ::clock_tree_built 1

# NET NAMES
# A netlist reader rejects a net named like an instance, which the top's own clock buffers are
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# DATABASE AND NETLISTS
# Written ahead of extraction, which drops the router's patches
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v
write_verilog -include_pwr_gnd $level_dir/final_pg.v

# PARASITICS
# The platform has one set of extraction rules, so both corners read the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/final.spef
read_spef -corner slow $level_dir/final.spef
read_spef -corner fast $level_dir/final.spef

# CONSTRAINTS
# Read after the parasitics, so that the port budgets count from the register that sign-off
# chooses, and the SPEF again for the loads that the SDC sets
read_sdc $::env(SDC_FILE)
read_spef -corner slow $level_dir/final.spef
read_spef -corner fast $level_dir/final.spef

# REPORTS
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
