# SLEW AFTER THE ECO'S ROUTE
# On the slice with the stale flags, a wire repeater that the ECO's repair had added drove ten
# loads 20 to 37 um away, which its placement estimate had passed, and the whole reroute gave them
# 242 to 256 ps (140 ps allowed). A stronger driver of the same footprint cannot mend that. Here
# each data net with a load still over 130 ps on the ECO's extraction gets a BUFx4 halfway between
# its driver and those loads, only the nets at the new cells are routed again, and the result is
# extracted and reported.
set level_dir $::env(LEVEL_DIR)
read_db $level_dir/eco.odb
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
source flow/scripts/dont_use.tcl
set ::clock_tree_built 1
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
read_sdc $::env(SDC_FILE)
read_spef -corner slow $level_dir/eco_final.spef
read_spef -corner fast $level_dir/eco_final.spef
set block [ord::get_db_block]

set far_loads [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]]
      || [get_property $pin slew_max] <= 130} {
    continue
  }
  dict lappend far_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
puts "ECO slew: [dict size $far_loads] data nets with loads over 130 ps"

# HOLD AFTER THE REROUTE
# On the slice with packed state arrays, the ECO's whole reroute left one scan link (a port
# register's QN into the payload buffer's SI) at -4.5 ps of hold at FF, which sign-off read too.
# Each register data pin still under the margin gets a delay cell in front of it, placed at the pin,
# unless its setup slack could not take the cell's delay.
set hold_pins {}
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  set name [get_property $pin lib_pin_name]
  if {$name ni {D SI}} {
    continue
  }
  set hold [get_property $pin slack_min]
  if {$hold eq "INF" || $hold >= 5} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup ne "INF" && $setup < 80} {
    puts [format "ECO hold: %s at %.1f ps of hold keeps its path, with %.1f ps of setup" \
      [get_full_name $pin] $hold $setup]
    continue
  }
  lappend hold_pins $pin
}
puts "ECO hold: [llength $hold_pins] register data pins under 5 ps of hold"
if {![dict size $far_loads] && ![llength $hold_pins]} {
  exit
}

set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
remove_fillers
global_route -start_incremental

# REPEATERS
set microns [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
dict for {name pins} $far_loads {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "ECO slew: $name has no single driver and keeps its wire"
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  set x [expr {$x / 2.0}]
  set y [expr {$y / 2.0}]
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
    set x [expr {$x + $load_x / (2.0 * [llength $pins])}]
    set y [expr {$y + $load_y / (2.0 * [llength $pins])}]
  }
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
    -location [list [expr {$x / $microns}] [expr {$y / $microns}]] \
    -buffer_name slew_eco -net_name slew_eco_net
  puts [format "ECO slew: %s, %d loads up to %.1f ps, repeater at (%.1f, %.1f)" $name [llength $pins] \
    $worst [expr {$x / $microns}] [expr {$y / $microns}]]
}

foreach pin $hold_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set hold [get_property $pin slack_min]
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
    -location [list [expr {$x / $microns}] [expr {$y / $microns}]] \
    -buffer_name hold_eco -net_name hold_eco_net
  puts [format "ECO hold: %s at %.1f ps, delay cell at (%.1f, %.1f)" [get_full_name $pin] $hold \
    [expr {$x / $microns}] [expr {$y / $microns}]]
}

# PLACEMENT
set locked {}
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added [$inst getName]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/congestion_slew.rpt
filler_placement $fillers
global_connect
check_placement
write_db $level_dir/eco_slew_grt.odb

# DETAILED ROUTE
# The nets at the new repeaters are taken off and routed again in a session of its own
set ::env(DRT_DB) $level_dir/eco_slew_grt.odb
set ::env(DRT_OUT) $level_dir/eco_slew.odb
set ::env(DRT_REPORT) $level_dir/eco_slew_drc.rpt
set ::env(DRT_REACH) 0.0
set ::env(DRT_OPEN) $level_dir/eco_slew_open.txt
set ::env(DRT_OPEN_CLOCK) $level_dir/eco_slew_open_clock.txt
set file [open $::env(DRT_OPEN) w]
puts $file [join $added "\n"]
close $file
close [open $::env(DRT_OPEN_CLOCK) w]
exec -ignorestderr openroad -no_init -exit -threads $::env(THREADS) -log $level_dir/eco_slew_drt.log \
  flow/scripts/eco_drt.tcl > /dev/null
file rename -force $level_dir/eco_slew.odb $level_dir/eco.odb
puts "ECO slew: [llength $added] repeaters and delay cells routed, $level_dir/eco.odb written"
