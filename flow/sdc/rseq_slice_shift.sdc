# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
# Shift mode holds scan enable on, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode stays on for the whole of shift
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# DESIGN RULES
set_max_transition 140 [current_design]
set_max_transition -clock_path 100 [get_clocks clk]

# PORT ELECTRICAL
set inputs [get_ports -filter "direction == input" {xbar_* egress_* cfg_* rst_n scan_in*}]
set outputs [get_ports -filter "direction == output" {xbar_* egress_* stat_* scan_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $inputs]
set_load 4 $outputs

# PORT BUDGETS
# Scan ports get 40% of the shift period, like the top's, and the rest keep the same share
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
