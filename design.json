{
  "top": "rseq_top",
  "files": [
    "rtl/common/rseq_clock_gate.sv",
    "rtl/common/rseq_ram_1p256x128.sv",
    "rtl/common/rseq_ram_2p128x64.sv",
    "rtl/common/rseq_ram_2p64x64.sv",
    "rtl/common/rseq_reset_sync.sv",
    "rtl/common/rseq_sync.sv",
    "rtl/slice/rseq_slice_pkg.sv",
    "rtl/slice/rseq_check.sv",
    "rtl/slice/rseq_free_slots.sv",
    "rtl/slice/rseq_park.sv",
    "rtl/slice/rseq_payload_buffer.sv",
    "rtl/slice/rseq_release.sv",
    "rtl/slice/rseq_slice.sv",
    "rtl/slice/rseq_slice_in.sv",
    "rtl/slice/rseq_slice_out.sv",
    "rtl/slice/rseq_slice_stats.sv",
    "rtl/slice/rseq_state_array.sv",
    "rtl/slice/rseq_timeout.sv",
    "rtl/slice/rseq_window_index.sv",
    "rtl/top/rseq_top_pkg.sv",
    "rtl/top/rseq_alloc.sv",
    "rtl/top/rseq_egress.sv",
    "rtl/top/rseq_event_counter.sv",
    "rtl/top/rseq_ingress.sv",
    "rtl/top/rseq_plane_monitor.sv",
    "rtl/top/rseq_reg_file.sv",
    "rtl/top/rseq_reg_port.sv",
    "rtl/top/rseq_top.sv",
    "rtl/top/rseq_voq.sv",
    "rtl/top/rseq_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rseq_tb",
    "files": [
      "tb/rseq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=plane_fail",
      "+test=timeout",
      "+test=skew",
      "+test=egress_pause",
      "+test=drops",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=boundaries"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rseq_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "rseq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/rseq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
