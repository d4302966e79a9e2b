{
  "top": "btrx",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/sync_reset.v",
    "rtl/clock_gate.v",
    "rtl/sram_2p_32x46.v",
    "rtl/sram_1p_64x21.v",
    "rtl/sram_1p_128x64.v",
    "rtl/rstgen.v",
    "rtl/clkgen.v",
    "rtl/adc_if.v",
    "rtl/mixer.v",
    "rtl/pack_d2.v",
    "rtl/hb1.v",
    "rtl/pack_d4.v",
    "rtl/hb2.v",
    "rtl/hb3.v",
    "rtl/dec4.v",
    "rtl/dec5.v",
    "rtl/bkest.v",
    "rtl/lms.v",
    "rtl/chf_slice.v",
    "rtl/chf.v",
    "rtl/farrow.v",
    "rtl/out_fifo.v",
    "rtl/hop_capture.v",
    "rtl/retune.v",
    "rtl/axi_regs_d4.v",
    "rtl/axi_regs.v",
    "rtl/btrx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_adc",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "clk_bt",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    }
  ],
  "reset": {
    "port": "rst_adc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_bt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btrx_tb",
    "files": [
      "tb/btrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=hops",
      "+test=axi",
      "+test=reset_alone",
      "+test=reset_sweep_axi",
      "+test=reset_sweep_hop",
      "+test=reset_all +seed=1",
      "+test=reset_all +seed=2",
      "+test=refused_hops",
      "+test=reset_hop_wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/btrx_model.py",
  "macros": [
    {
      "name": "fakeregfile_32x46",
      "model": [
        "tb/macros/fakeregfile_32x46.v"
      ]
    },
    {
      "name": "fakeram7_64x21",
      "model": [
        "tb/macros/fakeram7_64x21.v"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": [
        "tb/macros/fakeram7_128x64.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
