read_db $::env(B0_ABSTRACT_DB)
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

# NETS AT CHANGED PINS
# b0_abstract.py took their wires off, but their guides still end at the A0 pins. Each of their
# pins is connected again inside the incremental global route, which marks the net for a new
# global route. The first round's detailed route then routes them with its own changes, since a
# detailed route of the top takes about 20 minutes however few nets it has.
set file [open $::env(B0_ABSTRACT_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file

global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "B0: net $name of the list is not in the database"
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $level_dir/eco_0_congestion.rpt
puts "B0: [llength $names] nets at the B0 abstract routed globally again"
write_db $level_dir/eco_0.odb
