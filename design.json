{
  "top": "aisrx",
  "files": [
    "rtl/aisrx_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/lane_fifo.sv",
    "rtl/deskew.sv",
    "rtl/ingress.sv",
    "rtl/ilv_gain_stage.sv",
    "rtl/ilv_skew_stage.sv",
    "rtl/ilv_corr.sv",
    "rtl/nco_sine_rom.sv",
    "rtl/nco_mix.sv",
    "rtl/bsel_csa4.sv",
    "rtl/bsel.sv",
    "rtl/hb_rail.sv",
    "rtl/hb_dec.sv",
    "rtl/pfb_mac.sv",
    "rtl/pfb.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_bf2.sv",
    "rtl/fft_cmul.sv",
    "rtl/fft_kernel.sv",
    "rtl/fft256.sv",
    "rtl/gmsk_cordic.sv",
    "rtl/gmsk_demod.sv",
    "rtl/hdlc_rx.sv",
    "rtl/msg_counter.sv",
    "rtl/axis_tx.sv",
    "rtl/msg_buf.sv",
    "rtl/cap_tap.sv",
    "rtl/timebase.sv",
    "rtl/csr_field.sv",
    "rtl/apb_slave.sv",
    "rtl/csr.sv",
    "rtl/aisrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "lane_clk0",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "lane_clk1",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "lane_clk2",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "lane_clk3",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aisrx_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_fd_sc_hd__sdlclkp_1.v",
      "tb/aisrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ingress +seed=1",
      "+test=ingress +seed=2",
      "+test=ingress +seed=3",
      "+test=latency +seed=4",
      "+test=latency +seed=5",
      "+test=correction",
      "+test=inject",
      "+test=resets",
      "+test=errors",
      "+test=bandtaps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aisrx/__init__.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}