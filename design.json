{
  "top": "combining_core",
  "files": [
    "rtl/ahb_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/control_regs.sv",
    "rtl/cordic_phase.sv",
    "rtl/correlator.sv",
    "rtl/delay_align.sv",
    "rtl/filter_engine.sv",
    "rtl/filter_sequencer.sv",
    "rtl/fma_fp32.sv",
    "rtl/mbist.sv",
    "rtl/nco.sv",
    "rtl/reset_sync.sv",
    "rtl/rotator.sv",
    "rtl/sincos_rom.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/combining_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "combining_core_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/output_scoreboard.sv",
      "tb/combining_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 14,
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=epochs",
      "+test=gaps",
      "+test=ahb",
      "+test=mbist",
      "+test=reenable",
      "+test=doppler",
      "+test=extremes",
      "+test=testmode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/combining_core.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
