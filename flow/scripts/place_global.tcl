read_db $::env(LEVEL_DIR)/pdn.odb
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
source flow/scripts/dont_use.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# A first placement without timing only serves to order the scan chains by position
global_placement -density $::env(PLACE_DENSITY)

# Global placement leaves a few cells over blockages and halos, so the chains are ordered and the
# floorplan is checked on a legal placement
detailed_placement

write_db $level_dir/place_initial.odb
