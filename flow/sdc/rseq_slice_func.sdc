# CLOCKS
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
# The flow leaves the scan controls free, so that shift paths get hold repair. Sign-off's
# functional mode holds them off.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "func"} {
  # Functional mode runs with scan enable off
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode keeps the reset synchronizers in the path
  set_case_analysis 0 [get_ports test_mode]
}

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
set inputs [get_ports -filter "direction == input" {xbar_* egress_* cfg_* rst_n scan_* test_mode}]
set outputs [get_ports -filter "direction == output" {xbar_* egress_* stat_* scan_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $inputs]
set_load 4 $outputs

# PORT BUDGETS
# Every slice port is registered at both ends, so each side gets half the period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 444 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 444 $outputs
set_output_delay {*}$outside -min 0 $outputs

# FLOW ONLY
# Scan enable is static in functional use and switches only at the 10 ns shift clock, so the flow
# gives its fanout ten core periods. Sign-off holds it by case analysis in func mode instead.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
