source flow/sdc/rseq_slice_func.sdc

# A misspelt bus name, which OpenSTA only warns about
set_load 6 [get_ports egress_cells*]
