{
  "top": "lto",
  "files": [
    "rtl/lto_sync.sv",
    "rtl/lto_clock_gate.sv",
    "rtl/lto_clock_mux.sv",
    "rtl/lto_sram_capture.sv",
    "rtl/lto_sram_vector.sv",
    "rtl/lto_sram_matrix.sv",
    "rtl/lto_sram_results.sv",
    "rtl/lto_csa_tree.sv",
    "rtl/lto_capture.sv",
    "rtl/lto_correlator.sv",
    "rtl/lto_noise.sv",
    "rtl/lto_mac_lane.sv",
    "rtl/lto_solver.sv",
    "rtl/lto_sequencer.sv",
    "rtl/lto_tap_update.sv",
    "rtl/lto_reg_bridge.sv",
    "rtl/lto.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.1765, "target_ns": 1.1765},
    {"port": "dsp_clk",  "period_ns": 1.2047, "target_ns": 1.2047},
    {"port": "reg_clk",  "period_ns": 5.0,    "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": 10.0,   "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "dsp_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lto_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/lto_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=b2b +seed=2",
      "+test=illcond +seed=3",
      "+test=zero,tapsat_rx +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_dsp +seed=6",
      "+test=reset_reg +seed=7",
      "+test=reset_min +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=traffic,abort_late +seed=10",
      "+test=regmap,pass_error +seed=11",
      "+test=faint,tapsat_tx +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lto_model.py",
  "macros": [
    {"name": "fakeregfile_128x64", "model": ["tb/models/fakeregfile_128x64.sv"]},
    {"name": "fakeram7_128x64",    "model": ["tb/models/fakeram7_128x64.sv"]},
    {"name": "fakeram_256x128",    "model": ["tb/models/fakeram_256x128.sv"]}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
