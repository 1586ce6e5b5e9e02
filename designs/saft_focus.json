{
  "top": "saft_focus",
  "files": [
    "rtl/saft_focus.sv",
    "rtl/saft_sweep.sv",
    "rtl/saft_slot.sv",
    "rtl/saft_readout.sv",
    "rtl/saft_table_load.sv",
    "rtl/saft_mbist.sv",
    "rtl/saft_mbist_collar.sv",
    "rtl/saft_sram_2p.sv",
    "rtl/saft_sram_1p.sv",
    "rtl/saft_clock_gate.sv",
    "rtl/saft_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "saft_tb",
    "files": [
      "rtl/saft_top.sv",
      "rtl/saft_framer.sv",
      "rtl/saft_position.sv",
      "rtl/saft_sequencer.sv",
      "rtl/saft_broadcast.sv",
      "rtl/saft_egress.sv",
      "rtl/saft_tap.sv",
      "rtl/saft_clock_mux.sv",
      "rtl/saft_sync_catch.sv",
      "rtl/saft_reset_sync.sv",
      "tb/saft_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_focus0",
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=jumps",
      "+test=table",
      "+test=framing",
      "+test=restart",
      "+test=reset_core",
      "+test=reset_tap",
      "+test=mbist",
      "+test=mbist_faults",
      "+test=bist_traffic",
      "+test=tap",
      "+test=reset_pulse"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/saft_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/saft_focus/config.mk",
    "sdc": [
      "constraints/saft_focus.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ascan_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Research and Application of Verification Methods for Static Random Access Memory for Space Use, section 4.2",
      "Design of an SRAM Built-In Self-Test Circuit"
    ]
  }
}
