# LIBERTY
# The slice is read as a netlist, so its own Liberty views stay out
set kit $::env(KIT_DIR)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach file [lsort [glob $kit/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib]] {
      if {[string match *_250407.lib $file]} {
        continue
      }
      read_liberty -corner $corner $file
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $kit/$macro.lib
  }
}

# NETLISTS
read_verilog $::env(FLAT_SLICE_V)
read_verilog $::env(FLAT_TOP_V)
link_design rseq_top

# PARASITICS
# One SPEF of the slice serves each of its four copies
foreach corner {slow fast} {
  set tag [string toupper $corner]
  read_spef -corner $corner $::env(FLAT_TOP_SPEF_$tag)
  foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
    read_spef -corner $corner -path $slice $::env(FLAT_SLICE_SPEF_$tag)
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
read_sdc $::env(FLAT_SDC)

# REPORTS
set mode $::env(FLAT_MODE)
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set setup_tns [total_negative_slack -max -corner slow]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1
# worst_slack and total_negative_slack answer in the Liberty's time unit, which is ps in this kit
puts [format "FLAT %s: setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps at fast" \
  $mode $setup $setup_tns $hold]
if {$setup < 0 || $hold < 0} {
  puts "FAIL flat $mode"
  exit 1
}
puts "PASS flat $mode"
