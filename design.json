{
  "top": "oolong_qp",
  "files": [
    "rtl/qp_clock_gate.sv",
    "rtl/qp_reset_sync.sv",
    "rtl/qp_prefix_adder.sv",
    "rtl/qp_lzc.sv",
    "rtl/qp_booth_recode.sv",
    "rtl/qp_mul24.sv",
    "rtl/qp_fma.sv",
    "rtl/qp_divsqrt_step.sv",
    "rtl/qp_divsqrt.sv",
    "rtl/qp_scan.sv",
    "rtl/qp_regfile.sv",
    "rtl/qp_seq.sv",
    "rtl/qp_sram_2p_512x32.sv",
    "rtl/qp_sram_1p_512x64.sv",
    "rtl/qp_sram_1p_512x32.sv",
    "rtl/qp_core.sv",
    "rtl/qp_host_axi.sv",
    "rtl/qp_host_regs.sv",
    "rtl/qp_load.sv",
    "rtl/qp_result.sv",
    "rtl/oolong_qp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 17.39,
      "target_ns": 17.39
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
    "top": "oolong_qp_tb",
    "files": [
      "tb/oolong_qp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=cases +file=review",
      "+test=cases +file=numerics",
      "+test=cases +file=long_drops",
      "+test=frames",
      "+test=reload",
      "+test=backpressure",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=reset_stream"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/qp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
