{
  "top": "erigeron_roi",
  "files": [
    "rtl/roi_pkg.sv",
    "rtl/roi_clock_gate.sv",
    "rtl/roi_macro_clock_gate.sv",
    "rtl/roi_sync.sv",
    "rtl/roi_reset_sync.sv",
    "rtl/roi_regfile_64x64.sv",
    "rtl/roi_sram_256x64.sv",
    "rtl/roi_cfg_ring.sv",
    "rtl/roi_cfg_regs.sv",
    "rtl/roi_frame_ctrl.sv",
    "rtl/roi_rpn_intake.sv",
    "rtl/roi_exp_table.sv",
    "rtl/roi_box_decode.sv",
    "rtl/roi_topk_sorter.sv",
    "rtl/roi_iou.sv",
    "rtl/roi_level_assign.sv",
    "rtl/roi_nms.sv",
    "rtl/roi_proposal_seq.sv",
    "rtl/roi_fill_intake.sv",
    "rtl/roi_sample_gen.sv",
    "rtl/roi_bank_arbiter.sv",
    "rtl/roi_feature_bank.sv",
    "rtl/roi_crossbar.sv",
    "rtl/roi_lerp_slot.sv",
    "rtl/roi_reorder.sv",
    "rtl/roi_bin_accum.sv",
    "rtl/roi_pool_out.sv",
    "rtl/erigeron_roi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "erigeron_roi_tb",
    "files": [
      "tb/erigeron_roi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 17,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=partial",
      "+test=idle",
      "+test=conflicts +seed=3 +verilator+rand+reset+2 +verilator+seed+118",
      "+test=ordering +seed=5 +ring_late",
      "+test=edges +seed=7 +verilator+rand+reset+2 +verilator+seed+586",
      "+test=tall_maps +seed=11",
      "+test=resets",
      "+test=commits +seed=13",
      "+test=latency",
      "+test=frames"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/roi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bin_rate_product",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
