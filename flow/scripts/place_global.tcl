read_db $::env(LEVEL_DIR)/pdn.odb
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
source flow/scripts/dont_use.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# PORT REGISTERS
# The top's port registers stand in the edge columns from here on, so the chains are ordered
# with them in place
if {$::env(LEVEL) eq "rseq_top"} {
  source flow/scripts/port_registers.tcl
  anchor_port_registers
}

# A first placement without timing only serves to order the scan chains by position
global_placement -density $::env(PLACE_DENSITY)

# Global placement leaves a few cells over blockages and halos, so the chains are ordered and the
# floorplan is checked on a legal placement
detailed_placement

write_db $level_dir/place_initial.odb
