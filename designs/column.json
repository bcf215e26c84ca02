{
  "top": "cgra_column",
  "files": [
    "rtl/cgra_pkg.sv",
    "rtl/cgra_sram_2p_512x32.sv",
    "rtl/cgra_sram_1p_512x32.sv",
    "rtl/cgra_clock_gate.sv",
    "rtl/cgra_reset_pipe.sv",
    "rtl/cgra_multiplier.sv",
    "rtl/cgra_prefix_adder.sv",
    "rtl/cgra_dpu.sv",
    "rtl/cgra_regfile.sv",
    "rtl/cgra_operand_mux.sv",
    "rtl/cgra_lane_hop.sv",
    "rtl/cgra_context_unit.sv",
    "rtl/cgra_operand_bank.sv",
    "rtl/cgra_issue.sv",
    "rtl/cgra_column.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cgra_tb",
    "files": [
      "rtl/cgra_pkg.sv",
      "rtl/cgra_array.sv",
      "rtl/cgra_crossbar.sv",
      "rtl/cgra_register_core.sv",
      "rtl/cgra_register_port.sv",
      "rtl/cgra_reset_sync.sv",
      "rtl/cgra_sample_buffers.sv",
      "rtl/cgra_sequencer.sv",
      "rtl/cgra_sram_1p_512x64.sv",
      "rtl/cgra_stream_in.sv",
      "rtl/cgra_stream_out.sv",
      "rtl/cgra_sync.sv",
      "tb/cgra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_column_0",
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=context",
      "+test=dpu",
      "+test=backpressure",
      "+test=regport",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +seed=1",
      "+test=sequencer",
      "+test=operands",
      "+test=reset_both +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cgra_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/column_func.sdc"
    ]
  },
  "goal": {
    "figure": "macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
