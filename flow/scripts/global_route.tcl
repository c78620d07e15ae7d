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
  # Over the slices the top has only M7 and the M6 bands, and the spine's horizontal buses run on
  # M4 and M6 over the VOQ macros, so those layers keep nearly all their tracks. M2 is left to
  # the cells' pins.
  set_global_routing_layer_adjustment M2 0.4
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) 0.05
  # The gcell row along a slice's pin edge lies mostly over the slice, where the abstract's pin
  # strip shows gaps on the horizontal layers. Guides along that row gave the detailed router no
  # path out of slice 2's pins (DRT-0255), so the row keeps no horizontal capacity there. A guide
  # that came down on M7 over the slice into that row failed alike, so M7 goes too.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rseq_slice"} {
      continue
    }
    set box [$inst getBBox]
    set clock_pin [[$inst findITerm clk] getBBox]
    set x_low [expr {[$box xMin] / 1000.0}]
    set x_high [expr {[$box xMax] / 1000.0}]
    if {[$clock_pin yMin] - [$box yMin] < [$box yMax] - [$clock_pin yMax]} {
      set y_low [expr {[$box yMin] / 1000.0}]
    } else {
      set y_low [expr {[$box yMax] / 1000.0 - 1.0}]
    }
    foreach layer {M2 M4 M6 M7} {
      set_global_routing_region_adjustment [list $x_low $y_low $x_high [expr {$y_low + 1.0}]] \
        -layer $layer -adjustment 1.0
    }
    if {$y_low > [$box yMin] / 1000.0} {
      set south_edge [$box yMax]
    }
  }
  # Even so, the detailed router placed a guide's entry into that row at y = 97.744 um, inside
  # slice 2's pin strip, and found no path from it (DRT-0255). The gcell grid is moved so that the
  # southern slices' pin edge is a gcell boundary. The gcells are 3.99 um high on this floorplan,
  # and the northern slices' edge then lies 0.45 um inside a spine gcell.
  set grid_args [list -grid_origin [list 0 [expr {$south_edge % 3990}]]]
} else {
  set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
  set grid_args {}
}
if {$::env(ROUTE_ALLOW_CONGESTION)} {
  global_route {*}$grid_args -congestion_iterations 10 -allow_congestion -congestion_report_file $level_dir/congestion.rpt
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
if {!$::env(ROUTE_ALLOW_CONGESTION)} {
  write_db $level_dir/grt_unrepaired.odb
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  if {$::env(LEVEL) eq "rseq_top"} {
    # The hold repair legalizes within the default reach and stopped on three of these repeaters
    # (DPL-0036), so they are placed first
    detailed_placement -max_displacement {120 60}
  }
  if {$::env(REPAIR_SETUP)} {
    repair_timing -setup -setup_margin 5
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
