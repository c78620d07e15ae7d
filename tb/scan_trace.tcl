set block [ord::get_db_block]

# CHAINS
# One line a chain: its port, the port that it reaches, flops, lockups, inverters, synchronizer
# first stages, the clock of every run of flops in order, the hard blocks that it passes and its last flop.
set bterms {}
foreach term [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> bit]} {
    lappend bterms [list $bit $term]
  }
}
set report [open $::env(SCAN_TRACE_OUT) w]
foreach entry [lsort -integer -index 0 $bterms] {
  lassign $entry bit term
  set net [$term getNet]
  set flops 0
  set lockups 0
  set inversions 0
  set clocks {}
  set blocks {}
  set last "-"
  set first_stages 0
  set end "none"
  set seen [dict create]
  while {$net ne "NULL" && $net ne ""} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      set end [expr {[llength $sinks] ? "fork" : "open"}]
      break
    }
    lassign [lindex $sinks 0] kind item extra inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {$kind eq "block"} {
      lappend blocks "[$item getName]/scan_in\[$extra\]"
      set output [$item findITerm "scan_out\[$extra\]"]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      continue
    }
    if {[dict exists $seen [$item getName]]} {
      set end "loop"
      break
    }
    dict set seen [$item getName] 1
    set clock [clock_root [[$item findITerm CLK] getNet]]
    if {$kind eq "lockup"} {
      incr lockups
      lappend clocks "lockup"
      set net [[$item findITerm Q] getNet]
      continue
    }
    incr flops
    if {[string match *stage_first* [$item getName]]} {
      incr first_stages
    }
    if {[lindex $clocks end] ne $clock} {
      lappend clocks $clock
    }
    set last [$item getName]
    set net [[$item findITerm QN] getNet]
  }
  puts $report [join [list "scan_in\[$bit\]" $end $flops $lockups $inversions $first_stages [join $clocks ,] \
    [expr {[llength $blocks] ? [join $blocks ,] : "-"}] $last] " "]
}
close $report
