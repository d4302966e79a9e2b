{
  "top": "btrx",
  "files": [
    "build/eco1/src/rtl/sync_2ff.v",
    "build/eco1/src/rtl/sync_reset.v",
    "build/eco1/src/rtl/clock_gate.v",
    "build/eco1/src/rtl/sram_2p_32x46.v",
    "build/eco1/src/rtl/sram_1p_64x21.v",
    "build/eco1/src/rtl/sram_1p_128x64.v",
    "build/eco1/src/rtl/rstgen.v",
    "build/eco1/src/rtl/clkgen.v",
    "build/eco1/src/rtl/adc_if.v",
    "build/eco1/src/rtl/mixer.v",
    "build/eco1/src/rtl/pack_d2.v",
    "build/eco1/src/rtl/hb1.v",
    "build/eco1/src/rtl/pack_d4.v",
    "build/eco1/src/rtl/hb2.v",
    "build/eco1/src/rtl/hb3.v",
    "build/eco1/src/rtl/dec4.v",
    "build/eco1/src/rtl/dec5.v",
    "build/eco1/src/rtl/bkest.v",
    "build/eco1/src/rtl/lms.v",
    "build/eco1/src/rtl/chf_slice.v",
    "build/eco1/src/rtl/chf.v",
    "build/eco1/src/rtl/farrow.v",
    "build/eco1/src/rtl/out_fifo.v",
    "build/eco1/src/rtl/hop_capture.v",
    "build/eco1/src/rtl/retune.v",
    "build/eco1/src/rtl/axi_regs_d4.v",
    "build/eco1/src/rtl/axi_regs.v",
    "build/eco1/src/rtl/btrx.v"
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
  "defines": {
    "BTRX_CF_MACS": 5
  },
  "bench": {
    "top": "btrx_tb",
    "files": [
      "build/eco1/src/tb/btrx_tb.sv"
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
      "+test=refused_hops"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/btrx_model.py",
  "macros": [
    {
      "name": "fakeregfile_32x46",
      "model": [
        "build/eco1/src/tb/macros/fakeregfile_32x46.v"
      ]
    },
    {
      "name": "fakeram7_64x21",
      "model": [
        "build/eco1/src/tb/macros/fakeram7_64x21.v"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": [
        "build/eco1/src/tb/macros/fakeram7_128x64.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "btrx40/config.mk",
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
