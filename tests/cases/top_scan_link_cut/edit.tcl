# Scan input of the 300th flop of the chain from scan_in[40] left open
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[40]}] getNet]
for {set position 1} {$position <= 300} {incr position} {
  set flop ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq ""} {
    error "case: the chain from scan_in\[40\] ends before flop $position"
  }
  if {$position < 300} {
    set net [[$flop findITerm QN] getNet]
  }
}
[$flop findITerm SI] disconnect
puts "case: [$flop getName]/SI disconnected"
