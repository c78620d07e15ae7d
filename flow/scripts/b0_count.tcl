read_db $::env(B0_DB)
source flow/scripts/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(B0_SPEF_SLOW)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(B0_SPEF_[string toupper $corner])
  }
} else {
  source flow/scripts/rc.tcl
  estimate_parasitics -placement
  puts "B0 $::env(LEVEL): no SPEF given, so wires are estimated from placement"
}

# B0 MARGINS
set hold_uncertainty [expr {[info exists ::env(B0_HOLD_UNCERTAINTY)] ? $::env(B0_HOLD_UNCERTAINTY) : 10}]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks *]
set_max_transition 100 [current_design]

# INSTANCES
# Fill, decap and tap cells are never touched by the ECO, so they are not counted
set block [ord::get_db_block]
set instances 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} {
    continue
  }
  incr instances
}
set allowed [expr {int(0.03 * $instances)}]

# HOLD
# Each endpoint takes one delay cell for every 15 ps of hold it misses at the fast corner
set hold_endpoints 0
set hold_changes 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path slack]
  incr hold_endpoints
  incr hold_changes [expr {int(ceil(-$slack / 15.0))}]
}

# TRANSITION
# Each net over the limit takes one resized driver or one buffer
set slew_nets {}
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name slack]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
      if {$pin ne ""} {
        lappend slew_nets $name
      }
      continue
    }
    lappend slew_nets [get_full_name [get_nets -of_objects $pin]]
  } elseif {[string match *VIOLATED* $line]} {
    error "b0_count: unparsed line of the slew report: $line"
  }
}
set slew_nets [lsort -unique $slew_nets]

set changes [expr {$hold_changes + [llength $slew_nets]}]
puts "B0 $::env(LEVEL): hold uncertainty $hold_uncertainty ps, data transition 100 ps"
puts "B0 $::env(LEVEL): $hold_endpoints hold endpoints, about $hold_changes delay cells"
puts "B0 $::env(LEVEL): [llength $slew_nets] nets over 100 ps"
puts "B0 $::env(LEVEL): about $changes changes against $allowed (3% of $instances instances)"
if {$changes > $allowed} {
  puts "FAIL b0: $changes changes exceed 3% of the level's instances"
  exit 1
}
puts "PASS b0"
