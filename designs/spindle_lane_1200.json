{
  "top": "spindle_lane",
  "files": [
    "rtl/spindle_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_band.sv",
    "rtl/lane_ctrl.sv",
    "rtl/lane_input.sv",
    "rtl/lane_level.sv",
    "rtl/lane_table.sv",
    "rtl/lane_weight.sv",
    "rtl/spindle_lane.sv",
    "rtl/sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spindle_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/spindle_top.sv",
      "rtl/sram_256x256.sv",
      "rtl/sync_2ff.sv",
      "rtl/top_apb.sv",
      "rtl/top_blend_path.sv",
      "rtl/top_blend_slice.sv",
      "rtl/top_cdc.sv",
      "rtl/top_collapse.sv",
      "rtl/top_collapse_coarse.sv",
      "rtl/top_collapse_fine.sv",
      "rtl/top_collapse_skid.sv",
      "rtl/top_collapse_vertical.sv",
      "rtl/top_join.sv",
      "rtl/top_normalize.sv",
      "rtl/top_output.sv",
      "rtl/top_reset.sv",
      "rtl/top_store.sv",
      "rtl/top_store_writer.sv",
      "model/spindle_model.sv",
      "tb/spindle_scene.sv",
      "tb/spindle_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=valid_gaps",
      "+test=ready_holds",
      "+test=stripe_sizes",
      "+test=flat_clipped",
      "+test=random_stalls",
      "+test=framing",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_sweep",
      "+test=tail_backpressure"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/spindle_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spindle_lane_1200/config.mk",
    "sdc": [
      "constraints/spindle_lane_1200.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
