{
  "top": "kinglet_cal",
  "files": [
    "rtl/kcal_pkg.sv",
    "rtl/kcal_clock_gate.sv",
    "rtl/kcal_sync.sv",
    "rtl/kcal_reset_sync.sv",
    "rtl/kcal_sram_1p.sv",
    "rtl/kcal_sram_2p.sv",
    "rtl/kcal_lane_product.sv",
    "rtl/kcal_lane_history.sv",
    "rtl/kcal_lane_datapath.sv",
    "rtl/kcal_lane_memory.sv",
    "rtl/kcal_lane_upload.sv",
    "rtl/kcal_lane_bist.sv",
    "rtl/kcal_lane.sv",
    "rtl/kcal_top_counter.sv",
    "rtl/kcal_top_control.sv",
    "rtl/kcal_top_input.sv",
    "rtl/kcal_top_packer.sv",
    "rtl/kcal_top_pass.sv",
    "rtl/kcal_top_regport.sv",
    "rtl/kcal_top_stream.sv",
    "rtl/kcal_top_upload.sv",
    "rtl/kcal_top_bist.sv",
    "rtl/kinglet_cal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "kcal_lane"
  ],
  "bench": {
    "top": "kinglet_cal_tb",
    "files": [
      "tb/kcal_fault_pkg.sv",
      "model/kcal_model.sv",
      "tb/kinglet_cal_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=one_lane +seed=3",
      "+test=single_cell +seed=4",
      "+test=backpressure +seed=5",
      "+test=upload +seed=6",
      "+test=clear +seed=7",
      "+test=bist +seed=8",
      "+test=errors +seed=9",
      "+test=resets +seed=10",
      "+test=burst_end +seed=11",
      "+test=state_read +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kcal_model.sv",
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/kinglet_cal_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
