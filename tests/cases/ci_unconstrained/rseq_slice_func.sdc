source flow/sdc/rseq_slice_func.sdc

# The egress valid output loses its budget, so its path from the output register ends untimed
unset_output_delay -clock clk -max [get_ports egress_valid]
unset_output_delay -clock clk -min [get_ports egress_valid]
