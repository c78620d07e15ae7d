# The 5th flops of the last clk chain (scan_in[46]) and of the reg_clk chain (scan_in[47]) change
# places, so each chain crosses between the clocks twice without a lockup latch. Both clocks shift
# on the same edge in the simulation, so only the chain rules can see it.
set first [chain_flop {scan_in[46]} 5]
set second [chain_flop {scan_in[47]} 5]
set first_next [chain_flop {scan_in[46]} 6]
set second_next [chain_flop {scan_in[47]} 6]

set first_input [[$first findITerm SI] getNet]
set second_input [[$second findITerm SI] getNet]
foreach {flop net} [list $first $second_input $second $first_input \
                        $first_next [[$second findITerm QN] getNet] $second_next [[$first findITerm QN] getNet]] {
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $net
}
puts "case: [$first getName] and [$second getName] exchanged"
