{
  "top": "vfe_top",
  "files": [
    "build/eco1/src/rtl/vfe_pkg.sv",
    "build/eco1/src/rtl/vfe_adder.sv",
    "build/eco1/src/rtl/vfe_ahb_regs.sv",
    "build/eco1/src/rtl/vfe_angle.sv",
    "build/eco1/src/rtl/vfe_bank_channel.sv",
    "build/eco1/src/rtl/vfe_bank_ram.sv",
    "build/eco1/src/rtl/vfe_bmode_stage.sv",
    "build/eco1/src/rtl/vfe_cfg_core.sv",
    "build/eco1/src/rtl/vfe_clock_gate.sv",
    "build/eco1/src/rtl/vfe_collector.sv",
    "build/eco1/src/rtl/vfe_compressor.sv",
    "build/eco1/src/rtl/vfe_crossbar.sv",
    "build/eco1/src/rtl/vfe_fill_writer.sv",
    "build/eco1/src/rtl/vfe_lane.sv",
    "build/eco1/src/rtl/vfe_mult.sv",
    "build/eco1/src/rtl/vfe_norm.sv",
    "build/eco1/src/rtl/vfe_order_ram.sv",
    "build/eco1/src/rtl/vfe_reorder.sv",
    "build/eco1/src/rtl/vfe_reset_sync.sv",
    "build/eco1/src/rtl/vfe_result_buffer.sv",
    "build/eco1/src/rtl/vfe_scheduler.sv",
    "build/eco1/src/rtl/vfe_slice.sv",
    "build/eco1/src/rtl/vfe_solver.sv",
    "build/eco1/src/rtl/vfe_square.sv",
    "build/eco1/src/rtl/vfe_sync.sv",
    "build/eco1/src/rtl/vfe_top.sv",
    "build/eco1/src/rtl/vfe_vec_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_ahb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "vfe_top_tb",
    "files": [
      "build/eco1/src/tb/vfe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=fill_gaps +seed=2",
      "+test=parity",
      "+test=framing +seed=3",
      "+test=config +seed=4",
      "+test=registers",
      "+test=core_reset +seed=5",
      "+test=ahb_reset +seed=6",
      "+test=ahb_reset_update +seed=7",
      "+test=half_written +seed=8",
      "+test=reference +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vfe_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "vfe_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vfe_top/setup.tcl",
    "sdc": [
      "constraints/vfe_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
