# The top's nets to scan_in[2] and scan_in[3] of u_slice_1 exchanged
set block [ord::get_db_block]
set slice [$block findInst u_slice_1]
set pin_two [$slice findITerm {scan_in[2]}]
set pin_three [$slice findITerm {scan_in[3]}]
set net_two [$pin_two getNet]
set net_three [$pin_three getNet]
$pin_two disconnect
$pin_three disconnect
$pin_two connect $net_three
$pin_three connect $net_two
puts "case: u_slice_1/scan_in\[2\] and scan_in\[3\] exchanged"
