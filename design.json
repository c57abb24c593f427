{
  "top": "rodeo_rfc",
  "files": [
    "rtl/rfc_accum.sv",
    "rtl/rfc_apb_bridge.sv",
    "rtl/rfc_clock_gate.sv",
    "rtl/rfc_covariance.sv",
    "rtl/rfc_delay_line.sv",
    "rtl/rfc_input.sv",
    "rtl/rfc_merge.sv",
    "rtl/rfc_regs.sv",
    "rtl/rfc_reset_sync.sv",
    "rtl/rfc_residual.sv",
    "rtl/rfc_rsqrt_seed.sv",
    "rtl/rfc_solver_lane.sv",
    "rtl/rfc_solver_sched.sv",
    "rtl/rfc_sram_2p.sv",
    "rtl/rfc_sram_sp.sv",
    "rtl/rfc_sweep.sv",
    "rtl/rfc_sync.sv",
    "rtl/rfc_weight.sv",
    "rtl/rodeo_rfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rodeo_rfc_tb",
    "files": [
      "tb/rfc_model_pkg.sv",
      "tb/rodeo_rfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=errors",
      "+test=solver",
      "+test=lane_writes",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rfc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_rate_pct",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
