{
  "top": "dpd_adapt",
  "files": [
    "build/deep512/rtl/arithmetic_pkg.sv",
    "build/deep512/rtl/apb_registers.sv",
    "build/deep512/rtl/basis_generator.sv",
    "build/deep512/rtl/bit_synchronizer.sv",
    "build/deep512/rtl/capture_port.sv",
    "build/deep512/rtl/capture_store.sv",
    "build/deep512/rtl/clock_gate.sv",
    "build/deep512/rtl/coefficient_link.sv",
    "build/deep512/rtl/coefficient_store.sv",
    "build/deep512/rtl/domain_bridge.sv",
    "build/deep512/rtl/engine_registers.sv",
    "build/deep512/rtl/equation_store.sv",
    "build/deep512/rtl/mac_lane.sv",
    "build/deep512/rtl/march_bist.sv",
    "build/deep512/rtl/operand_crossbar.sv",
    "build/deep512/rtl/pass_sequencer.sv",
    "build/deep512/rtl/reset_synchronizer.sv",
    "build/deep512/rtl/sram_1p_256x64.sv",
    "build/deep512/rtl/sram_2p_256x32.sv",
    "build/deep512/rtl/sram_1p_512x32.sv",
    "build/deep512/rtl/sram_1p_512x64.sv",
    "build/deep512/rtl/dpd_adapt.sv"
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
      "build/deep512/tb/apb_master.sv",
      "build/deep512/tb/link_sink.sv",
      "build/deep512/tb/dpd_adapt_tb.sv"
    ],
    "inc": [],
    "data": [
      "deep512/cases"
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
      "+test=testmode",
      "+test=trigger"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "build/deep512/scripts/flow/settings.tcl",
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
