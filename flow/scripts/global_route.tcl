read_db $::env(LEVEL_DIR)/cts.odb
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
source flow/scripts/dont_use.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# GLOBAL ROUTE
# At the top, incremental routing during repair stopped with GRT-0229 (an edge usage of 65535,
# an underflow) after a clean first route. The clock nets' non-default rules are taken off
# first, which cured the same underflow on another design.
if {$::env(LEVEL) eq "rseq_top"} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule "NULL"
    }
  }
}
if {$::env(LEVEL) eq "rseq_top"} {
  source flow/scripts/grt_top.tcl
} else {
  set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
  set grid_args {}
}
if {$::env(ROUTE_ALLOW_CONGESTION)} {
  global_route {*}$grid_args -congestion_iterations 10 -allow_congestion -congestion_report_file $level_dir/congestion.rpt
} elseif {$::env(LEVEL) eq "rseq_top"} {
  # At the top a few gcells at the slices' pin edges can keep an overflow of one after every
  # iteration: each holds a pin whose abstract leaves its M5 track no capacity, and the route to
  # the pin must still enter it. The detailed router reaches such a pin on its own track. So the
  # route may end with overflow there, and the stage stops if any lies elsewhere or if there are
  # more than eight (a channel or the spine short of tracks).
  file delete -force $level_dir/congestion.rpt
  global_route {*}$grid_args -congestion_iterations 100 -allow_congestion -congestion_report_file $level_dir/congestion.rpt
  check_pin_edge_overflow $level_dir/congestion.rpt 8
} else {
  global_route {*}$grid_args -congestion_iterations 100 -congestion_report_file $level_dir/congestion.rpt
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# REPAIR
# Repair reads global-route parasitics, and only the nets that it touched are routed again. With
# congestion allowed it is left out, because every move then reroutes its nets through the full
# channels, and one repair_design ran for over 20 minutes without a report line.
# The top was once routed again in full after its repair, because its incremental route had ended
# in an underflow (GRT-0229). On the floorplan of run 8 the incremental route completes, and it
# keeps the repaired timing: +6.2 ps against -60.7 ps after a full second route.
# Where the top's route keeps overflow at the pin edges, each move of the repair routes its nets
# again in the global router's maze stage: on the signed-off slice's views the repair ran over two
# hours without a report line (updateDirtyRoutes under resizeToTargetSlew). The ECO repairs the
# top on its routed extraction, so the repair here is left out.
set repair [expr {!$::env(ROUTE_ALLOW_CONGESTION)}]
if {$::env(LEVEL) eq "rseq_top" && [file exists $level_dir/congestion.rpt]} {
  puts "global route: repair left to the ECO, since overflow remains at the pin edges"
  set repair 0
}
if {$repair} {
  write_db $level_dir/grt_unrepaired.odb
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  if {$::env(LEVEL) eq "rseq_top"} {
    # The hold repair legalizes within the default reach and stopped on three of these repeaters
    # (DPL-0036), so they are placed first
    detailed_placement -max_displacement {120 60}
  }
  if {$::env(REPAIR_SETUP)} {
    # No buffer removal, which can stop an incremental global route with GRT-0703 (see eco.tcl)
    repair_timing -setup -setup_margin 5 -skip_buffer_removal
  }
  if {$::env(LEVEL) eq "rseq_top"} {
    # The tree stage repairs the top's hold. Here the hold repair added about ten buffers in each
    # two-minute pass, 135 in 35 minutes against 1,894 endpoints, so what is left goes to the ECO
    # on extracted wires.
    puts "global route: hold repair left to the ECO"
  } else {
    repair_timing -hold -hold_margin 8
  }
  if {$::env(LEVEL) eq "rseq_top"} {
    # Repair puts repeaters on the top's long wires where those cross a slice, and the nearest
    # free row can then lie beyond the legalizer's default reach (DPL-0036 on four of them)
    detailed_placement -max_displacement {120 60}
  } else {
    detailed_placement
  }
  global_route -end_incremental -congestion_report_file $level_dir/congestion_repair.rpt
  check_placement -verbose
}

# REPORTS
estimate_parasitics -global_routing
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $level_dir/grt.odb
