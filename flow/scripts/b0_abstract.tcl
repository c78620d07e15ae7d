read_db $::env(B0_ABSTRACT_DB)
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]
set output $level_dir/eco_0

# NETS AT CHANGED PINS
# b0_abstract.py took their wires off, but their guides still end at the A0 pins, and the first
# repair move on such a net stopped with GRT-0703. Each of their pins is connected again inside
# the incremental global route, which marks the net for a new global route.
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
global_route -end_incremental -congestion_report_file ${output}_congestion.rpt

# DETAILED ROUTE
# Every other wire stays, so the router routes only the listed nets and repairs around them
detailed_route \
  -output_drc ${output}_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITER)

set violations 0
if {[file exists ${output}_drc.rpt]} {
  set report [open ${output}_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
}
puts "B0: [llength $names] nets at the B0 abstract routed again, $violations violations"
if {$violations > 0} {
  error "B0: the route at the B0 abstract left $violations violations (${output}_drc.rpt)"
}
write_db $output.odb
