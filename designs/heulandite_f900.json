{
  "top": "heulandite",
  "files": [
    "rtl/hl_pkg.sv",
    "rtl/hl_sync.sv",
    "rtl/hl_clock_gate.sv",
    "rtl/hl_reset_ctrl.sv",
    "rtl/hl_regfile_64x64.sv",
    "rtl/hl_ingress_fifo.sv",
    "rtl/hl_credit_link.sv",
    "rtl/hl_sram_64x28.sv",
    "rtl/hl_parser.sv",
    "rtl/hl_tracker.sv",
    "rtl/hl_scoreboard.sv",
    "rtl/hl_sram_256x256.sv",
    "rtl/hl_page_buffer.sv",
    "rtl/hl_crossbar.sv",
    "rtl/hl_comp_engine.sv",
    "rtl/hl_egress.sv",
    "rtl/heulandite.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "hub_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hub_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "heulandite_tb",
    "files": [
      "tb/hl_tb_pkg.sv",
      "tb/hl_hub_model.sv",
      "tb/hl_channel_model.sv",
      "tb/hl_egress_monitor.sv",
      "tb/heulandite_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=channels",
      "+test=hub_reset",
      "+test=core_reset",
      "+test=both_resets",
      "+test=errors",
      "+test=die_switch",
      "+test=table",
      "+test=backpressure",
      "+test=deadlock",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/heulandite_model.py",
  "macros": ["fakeram7_256x256", "fakeregfile_64x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": ["constraints/func_f900.sdc"]
  },
  "goal": {"figure": "bench_wordline_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
