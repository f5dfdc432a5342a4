{
  "top": "dolerite_dpd",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/obs_fifo.sv",
    "rtl/fwd_path.sv",
    "rtl/tap_tables.sv",
    "rtl/ref_capture.sv",
    "rtl/obs_front.sv",
    "rtl/obs_capture.sv",
    "rtl/align.sv",
    "rtl/gain.sv",
    "rtl/residual.sv",
    "rtl/update.sv",
    "rtl/adapt_ctrl.sv",
    "rtl/apb_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/mult_16x16.sv",
    "rtl/square_sum.sv",
    "rtl/conj_product.sv",
    "rtl/product_sum.sv",
    "rtl/split_accumulator.sv",
    "rtl/interp_coef.sv",
    "rtl/corr_lane.sv",
    "rtl/peak_search.sv",
    "rtl/div_seq.sv",
    "rtl/divider_radix4.sv",
    "rtl/dolerite_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "obs_clk",
      "period_ns": 5.425347,
      "target_ns": 5.425347
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "obs_rst_n",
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
    "top": "dolerite_dpd_tb",
    "files": [
      "tb/dpd_reference.sv",
      "tb/pa_model.sv",
      "tb/dolerite_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fwd_tables"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=align_d0",
      "+test=align_d32",
      "+test=align_d63",
      "+test=secant",
      "+test=muted",
      "+test=swap",
      "+test=backtoback",
      "+test=resets_core",
      "+test=resets_obs_apb",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Adaptive Digital Predistortion for Linearization of Power Amplifiers",
      "Low Power Pre-Distorter Design For 5G Radio Using Machine Learning"
    ]
  }
}
