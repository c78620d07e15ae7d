# Scan input of the 200th flop of the chain from scan_in[3] left open
set flop [chain_flop {scan_in[3]} 200]
[$flop findITerm SI] disconnect
puts "case: [$flop getName]/SI disconnected"
