# LIBERTY
# One corner a session, as sign-off times it. With two corners loaded, read_spef -corner started the
# corner's parasitics afresh on every file, so only the last slice copy kept its wires.
set kit $::env(KIT_DIR)
set corner $::env(FLAT_CORNER)
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $kit/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib]] {
    if {[string match *_250407.lib $file]} {
      continue
    }
    read_liberty $file
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $kit/$macro.lib
}

# NETLISTS
# The slice is read as a netlist, so its own Liberty views stay out
read_verilog $::env(FLAT_SLICE_V)
read_verilog $::env(FLAT_TOP_V)
link_design rseq_top

# PARASITICS
# Without -corner or -name every file adds to the one set of parasitics that the timer uses. The
# slice's SPEF is read once under each copy.
read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == rseq_slice" *]
if {[llength $slices] != 4} {
  puts "FAIL flat $::env(FLAT_MODE) $corner: [llength $slices] copies of rseq_slice in the top's netlist, not 4"
  exit 1
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# Every driver with a load must have its wire. Dangling outputs and tie cells have none.
set report [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  puts "FAIL flat $::env(FLAT_MODE) $corner: report_parasitic_annotation not understood"
  exit 1
}
set missing {}
set unknown {}
foreach line [lrange [split $report \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend unknown $name
  } elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
puts [format "parasitics: %d unannotated drivers (%d with loads, %d not found), %d partially annotated" \
  $unannotated [llength $missing] [llength $unknown] $partial]
if {[llength $missing] > 0 || [llength $unknown] > 0 || $partial > 0} {
  puts "FAIL flat $::env(FLAT_MODE) $corner: drivers without parasitics ([lrange [concat $missing $unknown] 0 4])"
  exit 1
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
read_sdc $::env(FLAT_SDC)
# The top's SDC sees the slice as a block, so the slice's payload macros, which also have only a
# typical view, get their 10% here as the slice's own SDC gives it
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# CLOCK GATES
# OpenSTA passes no clock edge through a gate whose enable or scan enable is held at 1, so in shift
# mode every gated register went untimed. Such pins are made don't-care, and the gate then passes
# the clock as the held enable does.
set held_enables {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held_enables $pin
  }
}
if {[llength $held_enables] > 0} {
  set_logic_dc $held_enables
}
puts "clock gates: [llength $held_enables] enables held at 1 made don't-care"

# REPORTS
# Setup and hold are both judged at each corner, as sign-off judges them
set mode $::env(FLAT_MODE)
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1 -format full_clock_expanded
report_checks -path_delay min -digits 1 -format full_clock_expanded
# worst_slack and total_negative_slack answer in the Liberty's time unit, which is ps in this kit
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FLAT %s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
if {$setup < 0 || $hold < 0} {
  puts "FAIL flat $mode $corner"
  exit 1
}
puts "PASS flat $mode $corner"
