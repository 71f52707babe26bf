{
  "top": "dpd_adapt",
  "files": [
    "build/eco/rtl/arithmetic_pkg.sv",
    "build/eco/rtl/apb_registers.sv",
    "build/eco/rtl/basis_generator.sv",
    "build/eco/rtl/bit_synchronizer.sv",
    "build/eco/rtl/capture_port.sv",
    "build/eco/rtl/capture_store.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/coefficient_link.sv",
    "build/eco/rtl/coefficient_store.sv",
    "build/eco/rtl/domain_bridge.sv",
    "build/eco/rtl/engine_registers.sv",
    "build/eco/rtl/equation_store.sv",
    "build/eco/rtl/mac_lane.sv",
    "build/eco/rtl/march_bist.sv",
    "build/eco/rtl/operand_crossbar.sv",
    "build/eco/rtl/pass_sequencer.sv",
    "build/eco/rtl/reset_synchronizer.sv",
    "build/eco/rtl/sram_1p_256x32.sv",
    "build/eco/rtl/sram_1p_256x64.sv",
    "build/eco/rtl/sram_2p_256x32.sv",
    "build/eco/rtl/dpd_adapt.sv"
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
      "build/eco/tb/apb_master.sv",
      "build/eco/tb/link_sink.sv",
      "build/eco/tb/dpd_adapt_tb.sv"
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
      "+test=testmode",
      "+test=trigger"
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
    "config": "build/compact/scripts/flow/settings.tcl",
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
