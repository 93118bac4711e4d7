{
  "top": "scatter_fusion",
  "files": [
    "build/eco1/src/rtl/sram_512x64.sv",
    "build/eco1/src/rtl/sram_256x48.sv",
    "build/eco1/src/rtl/sram_512x32_dual.sv",
    "build/eco1/src/rtl/reset_synchronizer.sv",
    "build/eco1/src/rtl/slot_timer.sv",
    "build/eco1/src/rtl/channel_delay_line.sv",
    "build/eco1/src/rtl/merge_tree.sv",
    "build/eco1/src/rtl/match_queue.sv",
    "build/eco1/src/rtl/defect_sizer.sv",
    "build/eco1/src/rtl/output_fifo.sv",
    "build/eco1/src/rtl/control_registers.sv",
    "build/eco1/src/rtl/axi_lite_slave.sv",
    "build/eco1/src/rtl/scatter_fusion.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scatter_fusion_tb",
    "files": [
      "build/eco1/src/model/scatter_fusion_model.sv",
      "build/eco1/src/tb/scatter_fusion_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=flush_burst +seed=2",
      "+test=coexpiry +seed=3",
      "+test=coincidence +seed=4",
      "+test=segments +seed=5",
      "+test=ready_toggle +seed=6",
      "+test=writer_stall +seed=7",
      "+test=stall_calibration +seed=8",
      "+test=registers +seed=9",
      "+test=resets +seed=10",
      "+test=long_stall +seed=11",
      "+test=reset_sweep +seed=12"
    ]
  },
  "spec": "build/eco1/src/doc/spec.rst",
  "model": "build/eco1/src/model/scatter_fusion_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/scatter_fusion.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
