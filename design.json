{
  "top": "madura_ldec",
  "files": [
    "rtl/madura_clk.sv",
    "rtl/madura_clock_gate.sv",
    "rtl/madura_clock_mux.sv",
    "rtl/madura_comb.sv",
    "rtl/madura_comb_header.sv",
    "rtl/madura_comb_reader.sv",
    "rtl/madura_comb_stage.sv",
    "rtl/madura_dec.sv",
    "rtl/madura_dec_check.sv",
    "rtl/madura_dec_control.sv",
    "rtl/madura_dec_lane.sv",
    "rtl/madura_dec_perf.sv",
    "rtl/madura_dec_qfifo.sv",
    "rtl/madura_dec_schedule.sv",
    "rtl/madura_dec_sequencer.sv",
    "rtl/madura_dec_shifter.sv",
    "rtl/madura_dec_termination.sv",
    "rtl/madura_dec_writeback.sv",
    "rtl/madura_handshake_source.sv",
    "rtl/madura_handshake_target.sv",
    "rtl/madura_ldec.sv",
    "rtl/madura_occ.sv",
    "rtl/madura_out.sv",
    "rtl/madura_pt.sv",
    "rtl/madura_regs.sv",
    "rtl/madura_release_fifo.sv",
    "rtl/madura_request_queue.sv",
    "rtl/madura_reset_sync.sv",
    "rtl/madura_rx.sv",
    "rtl/madura_rx_handshake.sv",
    "rtl/madura_sbuf.sv",
    "rtl/madura_sbuf_arbiter.sv",
    "rtl/madura_sbuf_control.sv",
    "rtl/madura_sbuf_load.sv",
    "rtl/madura_sbuf_queue.sv",
    "rtl/madura_sbuf_rmw.sv",
    "rtl/madura_scan_clock_gate.sv",
    "rtl/madura_sram_1p_512x64.sv",
    "rtl/madura_sram_1p_64x64.sv",
    "rtl/madura_sram_2p_256x32.sv",
    "rtl/madura_sram_2p_512x32.sv",
    "rtl/madura_stats.sv",
    "rtl/madura_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dec_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "rx_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "dec_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "madura_ldec_tb",
    "files": [
      "tb/madura_ldec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +period_ns=7.692",
      "+test=line_rate +period_ns=7.692",
      "+test=depths_fades +period_ns=7.692",
      "+test=copies +period_ns=7.692",
      "+test=backpressure +period_ns=7.692",
      "+test=crc +period_ns=7.692",
      "+test=reset_dec +period_ns=7.692",
      "+test=reset_rx +period_ns=7.692",
      "+test=reset_all +period_ns=7.692",
      "+test=ahb +period_ns=7.692",
      "+test=budget +period_ns=7.692",
      "+test=mixed_random +period_ns=7.692"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldec_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_capacity_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Real-time High Dynamic Range Video Processing, section 4.5"
    ]
  },
  "generator": "scripts/design_json.py"
}
