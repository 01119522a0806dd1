{
  "top": "nlpt",
  "files": [
    "rtl/nlpt_pkg.sv",
    "rtl/nlpt_sincos_pkg.sv",
    "rtl/nlpt_clock_gate.sv",
    "rtl/nlpt_sync.sv",
    "rtl/nlpt_reset_sync.sv",
    "rtl/nlpt_sram_2p_64x64.sv",
    "rtl/nlpt_power.sv",
    "rtl/nlpt_window.sv",
    "rtl/nlpt_sincos.sv",
    "rtl/nlpt_rotate.sv",
    "rtl/nlpt_slicer.sv",
    "rtl/nlpt_gradient.sv",
    "rtl/nlpt_tile.sv",
    "rtl/nlpt_input_stage.sv",
    "rtl/nlpt_block_power.sv",
    "rtl/nlpt_power_history.sv",
    "rtl/nlpt_delay_line.sv",
    "rtl/nlpt_power_exchange.sv",
    "rtl/nlpt_lms.sv",
    "rtl/nlpt_apb_regs.sv",
    "rtl/nlpt_config_sync.sv",
    "rtl/nlpt_output_stage.sv",
    "rtl/nlpt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "nlpt_tb",
    "files": [
      "model/nlpt_model.sv",
      "tb/nlpt_tb.sv"
    ],
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=apb",
      "+test=gaps +verilator+rand+reset+2 +verilator+seed+11",
      "+test=full_scale +verilator+rand+reset+2 +verilator+seed+12",
      "+test=rst_n_then_presetn +verilator+rand+reset+2 +verilator+seed+17",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+13",
      "+test=sweep_write_rst_n",
      "+test=sweep_read_rst_n",
      "+test=sweep_write_presetn",
      "+test=sweep_read_presetn +verilator+rand+reset+2 +verilator+seed+14",
      "+test=tap_write +verilator+rand+reset+2 +verilator+seed+15",
      "+test=freeze_long +verilator+rand+reset+2 +verilator+seed+16"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nlpt_model.sv",
  "macros": ["fakeregfile_64x64", "nlpt_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/nlpt/settings.tcl", "sdc": ["constraints/nlpt_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
