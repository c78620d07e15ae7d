set block [ord::get_db_block]

# CLOCK ROOT
# Back from a clock pin through buffers, inverters and clock gates to a port
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne ""} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set upstream ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && $input ne ""} {
          set upstream [$input getNet]
          break
        }
      }
    }
    set net $upstream
  }
  return "none"
}

# NEXT LINK
# The chain elements that a net feeds, through the buffers and inverters that repair added.
# Each is "flop INST", "lockup INST", "block INST BIT" or "port NAME", followed by the number of
# inverters on the way to it.
proc chain_sinks {net} {
  set sinks {}
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set following {}
    foreach item $frontier {
      lassign $item current inversions
      foreach term [$current getBTerms] {
        if {[string match {scan_out\[*} [$term getName]]} {
          lappend sinks [list port [$term getName] {} $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
            lappend sinks [list block $inst $bit $inversions]
          }
        } elseif {$pin eq "SI"} {
          lappend sinks [list flop $inst {} $inversions]
        } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
          lappend sinks [list lockup $inst {} $inversions]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          set step [string match INV* [$master getName]]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [list [$output getNet] [expr {$inversions + $step}]]
            }
          }
        }
      }
    }
    set frontier $following
  }
  return $sinks
}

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
