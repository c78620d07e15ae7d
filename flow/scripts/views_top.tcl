set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_SOURCE)

# LIBERTY
# One corner a session, because with several loaded every view gets the slow clock-to-output.
# The slices are timed by their own model of the same corner.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $kit/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib]] {
    if {[string match *_250407.lib $file]} {
      continue
    }
    read_liberty $file
  }
}
foreach macro $::env(MACROS) {
  read_liberty $kit/$macro.lib
}
read_liberty $::env(SLICE_VIEWS)/rseq_slice_$corner.lib
source flow/scripts/rc.tcl
set ::clock_tree_built 1

# PARASITICS
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The model would count each port's driving cell into every arc, and the chip drives the pins
# from its own cells, so the views are timed from a copy of the SDC without set_driving_cell.
# The SDC is read after the SPEF, so that the port budgets count from the register that
# sign-off picks, and the SPEF again for the loads that the SDC sets.
set source [open $::env(SDC_FILE)]
set view_sdc $view_dir/views_$corner.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $view_sdc
read_spef $::env(VIEW_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING MODEL
write_timing_model -library_name rseq_top_$corner $view_dir/rseq_top_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/rseq_top.lef
}
