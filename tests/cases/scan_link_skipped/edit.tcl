# The 200th flop of the chain from scan_in[3] bypassed, so the chain is one flop short
set bypassed [chain_flop {scan_in[3]} 200]
set following [chain_flop {scan_in[3]} 201]
set bypassed_input [[$bypassed findITerm SI] getNet]
[$following findITerm SI] disconnect
[$following findITerm SI] connect $bypassed_input
puts "case: [$bypassed getName] bypassed"
