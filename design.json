{
  "top": "pucch_rx",
  "files": [
    "rtl/pucch_pkg.sv",
    "rtl/pucch_rx.sv",
    "rtl/re_ingest.sv",
    "rtl/re_ring.sv",
    "rtl/chan_est.sv",
    "rtl/residual.sv",
    "rtl/irc_weights.sv",
    "rtl/combiner.sv",
    "rtl/dft_engine.sv",
    "rtl/soft_demap.sv",
    "rtl/uci_decoder.sv",
    "rtl/rebuild.sv",
    "rtl/sequencer.sv",
    "rtl/reg_bridge.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/rf_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.01725, "target_ns": 1.01725},
    {"port": "reg_clk", "period_ns": 4.069, "target_ns": 4.069}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pucch_rx_tb",
    "files": ["tb/pucch_rx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/pucch_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_occasion_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["TS 38.211", "TS 38.212"]}
}
