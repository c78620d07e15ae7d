name,figure,value
rseq_slice-a0,bench_cells_per_kcycle,3996
rseq_slice-a0,bench_latency_cycles,12
rseq_slice-a0,cell_area_um2,5665
rseq_slice-a0,core_area_um2,18561.2
rseq_slice-a0,die_area_um2,18874.5
rseq_slice-a0,excepted_endpoints,0
rseq_slice-a0,exceptions,4
rseq_slice-a0,hold_slack_ns,0.010591
rseq_slice-a0,period_ns,0.888
rseq_slice-a0,power_mw,72.4233
rseq_slice-a0,setup_slack_ns,0.012847
rseq_slice-a0,synth_cells,30757
rseq_slice-a0,timed_endpoints,23506
rseq_slice-a0,wire_length_um,348205
rseq_slice-b0,b0_disturbed_share,0.025154
rseq_slice-b0,bench_cells_per_kcycle,3996
rseq_slice-b0,bench_latency_cycles,12
rseq_slice-b0,cell_area_um2,4366.59
rseq_slice-b0,core_area_um2,18561.2
rseq_slice-b0,die_area_um2,18874.5
rseq_slice-b0,excepted_endpoints,0
rseq_slice-b0,exceptions,4
rseq_slice-b0,hold_slack_ns,0.009692
rseq_slice-b0,period_ns,0.888
rseq_slice-b0,power_mw,69.4578
rseq_slice-b0,setup_slack_ns,0.006778
rseq_slice-b0,synth_cells,22838
rseq_slice-b0,timed_endpoints,19122
rseq_slice-b0,wire_length_um,256794
rseq_top-a0,bench_cells_per_kcycle,3996
rseq_top-a0,bench_latency_cycles,12
rseq_top-a0,cell_area_um2,10090.1
rseq_top-a0,core_area_um2,119852
rseq_top-a0,die_area_um2,120618
rseq_top-a0,excepted_endpoints,488
rseq_top-a0,exceptions,16
rseq_top-a0,hold_slack_ns,0.007888
rseq_top-a0,max_delays_ns,0.888
rseq_top-a0,period_ns,0.888
rseq_top-a0,power_mw,459.293
rseq_top-a0,setup_slack_ns,0.000741
rseq_top-a0,synth_cells,33747
rseq_top-a0,timed_endpoints,53178
rseq_top-a0,wire_length_um,1.06669e+06
