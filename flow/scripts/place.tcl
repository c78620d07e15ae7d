read_db $::env(LEVEL_DIR)/place_global.odb
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
source flow/scripts/dont_use.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# PORT BUFFERS
# Every switching port gets a buffer of its own beside its pin, so the port slew no longer
# depends on how far inside the die the register sits
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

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

# Ports whose net reaches anything but a single buffer
set unbuffered 0
foreach port [get_ports *] {
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  if {$net eq "NULL" || [$net isSpecial] || [get_full_name $port] eq "clk"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]} {
    incr unbuffered
    puts "unbuffered port [get_full_name $port]: $cells"
  }
}
puts "ports without a buffer of their own: $unbuffered"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1 -fields {slew cap fanout}

write_db $level_dir/placed.odb
write_def $level_dir/placed.def
