{
  "top": "eldorado_bac",
  "files": [
    "rtl/bac_pkg.sv",
    "rtl/bac_blend.sv",
    "rtl/bac_clock_gate.sv",
    "rtl/bac_detector.sv",
    "rtl/bac_linebuf.sv",
    "rtl/bac_median.sv",
    "rtl/bac_regs.sv",
    "rtl/bac_resampler.sv",
    "rtl/bac_reset_sync.sv",
    "rtl/bac_sram.sv",
    "rtl/bac_sync.sv",
    "rtl/eldorado_bac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 12.658,
      "target_ns": 12.658
    },
    {
      "port": "cfg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eldorado_bac_tb",
    "files": [
      "tb/bac_model.sv",
      "tb/eldorado_bac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=flat_field",
      "+test=pixel_reset",
      "+test=config_reset",
      "+test=update",
      "+test=malformed",
      "+test=height",
      "+test=handshake",
      "+test=scan_mode",
      "+test=long_interval",
      "+test=long_period"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/bac_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/eldorado_bac.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
