{
  "top": "pucch_rx",
  "files": [
    "rtl/pucch_pkg.sv",
    "rtl/pucch_rx.sv",
    "rtl/chan_est.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/dec_combine.sv",
    "rtl/dec_fht.sv",
    "rtl/dec_fht_stage.sv",
    "rtl/dec_llr_port.sv",
    "rtl/dec_out_queue.sv",
    "rtl/dec_store.sv",
    "rtl/dec_uci_port.sv",
    "rtl/demap_gold.sv",
    "rtl/dft_control.sv",
    "rtl/dft_datapath.sv",
    "rtl/dft_engine.sv",
    "rtl/dft_multiplier.sv",
    "rtl/dft_twiddle.sv",
    "rtl/est_cmul.sv",
    "rtl/est_cos_rom.sv",
    "rtl/est_cov.sv",
    "rtl/est_refgen.sv",
    "rtl/irc_weights.sv",
    "rtl/re_ingest.sv",
    "rtl/re_ring.sv",
    "rtl/rebuild.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/residual.sv",
    "rtl/rf_128x64.sv",
    "rtl/seq_admission.sv",
    "rtl/seq_desc_decode.sv",
    "rtl/seq_job_former.sv",
    "rtl/seq_monitors.sv",
    "rtl/seq_resid_cursor.sv",
    "rtl/sequencer.sv",
    "rtl/soft_demap.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/uci_decoder.sv",
    "rtl/wgt_isqrt.sv",
    "rtl/wgt_mult.sv",
    "rtl/wgt_recip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "reg_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pucch_rx_tb",
    "files": [
      "tb/pucch_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sizes",
      "+test=workload",
      "+test=queued",
      "+test=ingest",
      "+test=backpressure",
      "+test=errors",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=polar",
      "+test=random",
      "+test=extremes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pucch_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "TS 38.211",
      "TS 38.212"
    ]
  }
}
