{
  "top": "niihau_cdr",
  "files": [
    "rtl/cdr_sync2.sv",
    "rtl/cdr_reset_sync.sv",
    "rtl/cdr_clock_gate.sv",
    "rtl/cdr_clock_mux.sv",
    "rtl/cdr_scan_tap.sv",
    "rtl/cdr_bist_collar.sv",
    "rtl/cdr_bist_seq.sv",
    "rtl/cdr_sram_64x64.sv",
    "rtl/cdr_sram_256x48.sv",
    "rtl/cdr_sram_2p_256x32.sv",
    "rtl/cdr_capture.sv",
    "rtl/cdr_edge.sv",
    "rtl/cdr_hist.sv",
    "rtl/cdr_picker.sv",
    "rtl/cdr_selector.sv",
    "rtl/cdr_lane.sv",
    "rtl/cdr_ebuf.sv",
    "rtl/cdr_framer.sv",
    "rtl/cdr_fifo_reset.sv",
    "rtl/cdr_fifo_wr.sv",
    "rtl/cdr_fifo_rd.sv",
    "rtl/cdr_serializer.sv",
    "rtl/cdr_ring.sv",
    "rtl/cdr_arm_ctrl.sv",
    "rtl/cdr_core.sv",
    "rtl/niihau_cdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "out_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "niihau_cdr_tb",
    "files": [
      "tb/niihau_cdr_tb.sv",
      "tb/RM_IHPSG13_1P_256x48_c2_bm_bist.sv",
      "tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=wrap",
      "+test=threshold",
      "+test=ring",
      "+test=arming",
      "+test=overflow",
      "+test=resets",
      "+test=reset_fetch",
      "+test=memtest",
      "+test=memory_fault +memory_fault",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdr_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/niihau_cdr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
