# Scan input of the 300th flop of the chain from scan_in[40] left open
set flop [chain_flop {scan_in[40]} 300]
[$flop findITerm SI] disconnect
puts "case: [$flop getName]/SI disconnected"
