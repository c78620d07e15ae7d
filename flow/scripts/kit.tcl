set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)

# LIBERTY
# The slow corner times setup and the fast corner hold. The SRAM models have a typical view only,
# so the same file stands in both corners and the SDC derates it.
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
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $kit/$macro.lib
  }
  foreach view $::env(VIEWS) {
    if {[string match *_$corner.lib $view]} {
      read_liberty -corner $corner $view
    }
  }
}
