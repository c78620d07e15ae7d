read_db $::env(B0_LAST_DB)
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
source flow/scripts/dont_use.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
source flow/scripts/b0_procs.tcl

# The SDC follows the SPEF, so that the port budgets count from the register that sign-off
# chooses, and the SPEF is read again for the loads that it sets (see b0_eco.tcl)
read_spef -corner slow $::env(B0_LAST_SPEF)
read_spef -corner fast $::env(B0_LAST_SPEF)
read_sdc $::env(SDC_FILE)
read_spef -corner slow $::env(B0_LAST_SPEF)
read_spef -corner fast $::env(B0_LAST_SPEF)
set frozen [freeze_clock_tree]
report_state "last round"

# FLAVOURS AFTER THE LAST ROUND
# The repeaters and hold buffers of the last round cost setup once routed (-24.1 ps on a
# u_timeout.read_offset path of the slice), so setup paths take faster flavours, and slew and
# hold are checked again. Flavours keep every footprint, so the routing stands.
set slew_target [setting B0_SLEW_TARGET 97]
set swaps [concat [faster_setup_cells [setting B0_SETUP_MARGIN 5] 15 $slew_target] [faster_drivers $slew_target] \
  [slower_hold_cells [setting B0_HOLD_MARGIN 10] 20 $slew_target]]
report_state "after flavour swaps"
report_check_types -max_slew -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# The timer's wires came from the SPEF, and the database's own are unchanged, so the swaps can go
# straight into this database
write_db $::env(B0_OUTPUT_DB)
puts "B0: [llength $swaps] flavour swaps written to $::env(B0_OUTPUT_DB)"
