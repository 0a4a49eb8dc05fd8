{
  "top": "rwv_top",
  "files": [
    "rtl/rwv_pkg.sv",
    "rtl/rwv_sync.sv",
    "rtl/rwv_reset_sync.sv",
    "rtl/rwv_clock_mux.sv",
    "rtl/rwv_clock_inv.sv",
    "rtl/rwv_clock_gate.sv",
    "rtl/rwv_arbiter.sv",
    "rtl/rwv_bank.sv",
    "rtl/rwv_queue_bank.sv",
    "rtl/rwv_lane_capture.sv",
    "rtl/rwv_elastic_fifo.sv",
    "rtl/rwv_echo_writer.sv",
    "rtl/rwv_framer.sv",
    "rtl/rwv_syndrome.sv",
    "rtl/rwv_comparator.sv",
    "rtl/rwv_verdict.sv",
    "rtl/rwv_group.sv",
    "rtl/rwv_report_arbiter.sv",
    "rtl/rwv_allocator.sv",
    "rtl/rwv_rewrite_queue.sv",
    "rtl/rwv_request_port.sv",
    "rtl/rwv_config_shadow.sv",
    "rtl/rwv_counter_fetch.sv",
    "rtl/rwv_ahb_regs.sv",
    "rtl/rwv_error_counters.sv",
    "rtl/rwv_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rck0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rck1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rck2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rck3",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rwv_tb",
    "files": [
      "model/rwv_model_pkg.sv",
      "tb/rwv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=framing +seed=2",
      "+test=allocation +seed=3",
      "+test=backpressure +seed=4 +hclk_ps=16500",
      "+test=reset +seed=5",
      "+test=reset_sweep +seed=6 +hclk_ps=16500",
      "+test=refrepeat +seed=8",
      "+test=arbitration +seed=7 +rck_phase_ps=1113",
      "+test=scan +seed=9",
      "+test=dead_track +seed=10",
      "+test=stops +seed=11",
      "+test=slot_reuse +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rwv_model_pkg.sv",
  "macros": [
    "rwv_group",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rwv_top/config.mk",
    "sdc": [
      "constraints/rwv_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_fail_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}