{
  "top": "dpd_adapt",
  "files": [
    "rtl/arithmetic_pkg.sv",
    "rtl/apb_registers.sv",
    "rtl/basis_generator.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/capture_port.sv",
    "rtl/capture_store.sv",
    "rtl/clock_gate.sv",
    "rtl/coefficient_link.sv",
    "rtl/coefficient_store.sv",
    "rtl/domain_bridge.sv",
    "rtl/engine_registers.sv",
    "rtl/equation_store.sv",
    "rtl/mac_lane.sv",
    "rtl/march_bist.sv",
    "rtl/operand_crossbar.sv",
    "rtl/pass_sequencer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/dpd_adapt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.41,
      "target_ns": 7.41
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "dpd_adapt_tb",
    "files": [
      "tb/apb_master.sv",
      "tb/link_sink.sv",
      "tb/dpd_adapt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=fullscale",
      "+test=bist",
      "+test=apb",
      "+test=link",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=collide",
      "+test=fitmask",
      "+test=testmode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
