{
  "top": "madura_ldec",
  "files": [
    "build/eco/src/rtl/madura_clk.sv",
    "build/eco/src/rtl/madura_clock_gate.sv",
    "build/eco/src/rtl/madura_clock_mux.sv",
    "build/eco/src/rtl/madura_comb.sv",
    "build/eco/src/rtl/madura_comb_header.sv",
    "build/eco/src/rtl/madura_comb_reader.sv",
    "build/eco/src/rtl/madura_comb_stage.sv",
    "build/eco/src/rtl/madura_dec.sv",
    "build/eco/src/rtl/madura_dec_check.sv",
    "build/eco/src/rtl/madura_dec_control.sv",
    "build/eco/src/rtl/madura_dec_lane.sv",
    "build/eco/src/rtl/madura_dec_perf.sv",
    "build/eco/src/rtl/madura_dec_qfifo.sv",
    "build/eco/src/rtl/madura_dec_schedule.sv",
    "build/eco/src/rtl/madura_dec_sequencer.sv",
    "build/eco/src/rtl/madura_dec_shifter.sv",
    "build/eco/src/rtl/madura_dec_termination.sv",
    "build/eco/src/rtl/madura_dec_writeback.sv",
    "build/eco/src/rtl/madura_handshake_source.sv",
    "build/eco/src/rtl/madura_handshake_target.sv",
    "build/eco/src/rtl/madura_ldec.sv",
    "build/eco/src/rtl/madura_occ.sv",
    "build/eco/src/rtl/madura_out.sv",
    "build/eco/src/rtl/madura_pt.sv",
    "build/eco/src/rtl/madura_regs.sv",
    "build/eco/src/rtl/madura_release_fifo.sv",
    "build/eco/src/rtl/madura_request_queue.sv",
    "build/eco/src/rtl/madura_reset_sync.sv",
    "build/eco/src/rtl/madura_rx.sv",
    "build/eco/src/rtl/madura_rx_handshake.sv",
    "build/eco/src/rtl/madura_sbuf.sv",
    "build/eco/src/rtl/madura_sbuf_arbiter.sv",
    "build/eco/src/rtl/madura_sbuf_control.sv",
    "build/eco/src/rtl/madura_sbuf_load.sv",
    "build/eco/src/rtl/madura_sbuf_queue.sv",
    "build/eco/src/rtl/madura_sbuf_rmw.sv",
    "build/eco/src/rtl/madura_scan_clock_gate.sv",
    "build/eco/src/rtl/madura_sram_1p_512x64.sv",
    "build/eco/src/rtl/madura_sram_1p_64x64.sv",
    "build/eco/src/rtl/madura_sram_2p_256x32.sv",
    "build/eco/src/rtl/madura_sram_2p_512x32.sv",
    "build/eco/src/rtl/madura_stats.sv",
    "build/eco/src/rtl/madura_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dec_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "build/eco/src/tb/madura_ldec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=line_rate +cases=build/eco/src/tests/cases",
      "+test=depths_fades +cases=build/eco/src/tests/cases",
      "+test=copies +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=crc +cases=build/eco/src/tests/cases",
      "+test=reset_dec +cases=build/eco/src/tests/cases",
      "+test=reset_rx +cases=build/eco/src/tests/cases",
      "+test=reset_all +cases=build/eco/src/tests/cases",
      "+test=ahb +cases=build/eco/src/tests/cases",
      "+test=budget +cases=build/eco/src/tests/cases",
      "+test=mixed_random +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/ldec_model.py",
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
