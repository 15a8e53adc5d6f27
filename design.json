{
  "top": "txcal",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/metal_tie.v",
    "rtl/spare_group.v",
    "rtl/clock_gate.v",
    "rtl/test_clock_mux.v",
    "rtl/clock_mux.v",
    "rtl/ahb_slave.v",
    "rtl/reg_bank.v",
    "rtl/cdc_bridge.v",
    "rtl/live_input.v",
    "rtl/bw_fir.v",
    "rtl/farrow.v",
    "rtl/phase_delay.v",
    "rtl/cordic.v",
    "rtl/chirp_gen.v",
    "rtl/sram_2p_512x32.v",
    "rtl/sram_2p_256x32.v",
    "rtl/sram_1p_256x32.v",
    "rtl/sram_1p_256x64.v",
    "rtl/capture.v",
    "rtl/fft_butterfly.v",
    "rtl/fft_ctrl.v",
    "rtl/spectrum_acc.v",
    "rtl/gss_search.v",
    "rtl/txcal.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_wb",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_nb",
      "period_ns": 13.02,
      "target_ns": 13.02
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
    "port": "core_rst_n",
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
    "top": "tb_txcal",
    "files": [
      "tb/tb_ahb_master.sv",
      "tb/tb_txcal.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=live",
      "+test=rate",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_both",
      "+test=ahb",
      "+test=fft",
      "+test=search",
      "+test=chirp",
      "+test=rate_random +seed=1 +seeds=8",
      "+test=clip"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txcal_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wideband.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spectrum_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
