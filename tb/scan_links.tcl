# CLOCK ROOT
# Back from a clock pin through buffers, inverters and clock gates to a port
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne ""} {incr depth} {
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
# inverters on the way to it. Repair leaves nine buffers in series on some links of the routed top.
proc chain_sinks {net} {
  set sinks {}
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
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

# FLOP BY POSITION
# The flop at a position of the chain from a scan_in port, counted from 1, for the bad cases
proc chain_flop {port position} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set step 1} {$step <= $position} {incr step} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1 || [lindex $sinks 0 0] ne "flop"} {
      error "case: the chain from $port holds no single flop at position $step"
    }
    set flop [lindex $sinks 0 1]
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}
