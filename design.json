{
  "top": "wrp",
  "files": [
    "rtl/wrp_sync.v",
    "rtl/wrp_clock_gate.v",
    "rtl/wrp_regfile_128x64.v",
    "rtl/wrp_mesh_ram.v",
    "rtl/wrp_ahb_slave.v",
    "rtl/wrp_config_sync.v",
    "rtl/wrp_frame_ctrl.v",
    "rtl/wrp_tile_sched.v",
    "rtl/wrp_fill.v",
    "rtl/wrp_stepper.v",
    "rtl/wrp_window.v",
    "rtl/wrp_lane.v",
    "rtl/wrp_packer.v",
    "rtl/wrp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wrp_tb",
    "files": [
      "tb/wrp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=ref",
      "+test=backpressure +case=ref +seed=3",
      "+test=registers +case=small +seed=3",
      "+test=frame +case=origins +seed=1",
      "+test=frame +case=negx +seed=4",
      "+test=frame +case=gaze +seed=2 +case2=bottom",
      "+test=axi_error +case=small +seed=5",
      "+test=overrun +case=wide +seed=6",
      "+test=resets +case=small +seed=7",
      "+test=first_cycle +case=small +seed=8",
      "+test=commit_core +case=small +seed=9",
      "+test=commit_ahb +case=small +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wrp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wrp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
