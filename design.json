{
  "top": "xtc",
  "files": [
    "rtl/xtc_sync.v",
    "rtl/xtc_reset_sync.v",
    "rtl/xtc_icg.v",
    "rtl/xtc_sram_256x64.v",
    "rtl/xtc_sram_128x64.v",
    "rtl/xtc_apb.v",
    "rtl/xtc_regs.v",
    "rtl/xtc_ingress.v",
    "rtl/xtc_refind.v",
    "rtl/xtc_lane.v",
    "rtl/xtc_kernel.v",
    "rtl/xtc_select.v",
    "rtl/xtc_xbar.v",
    "rtl/xtc_seq.v",
    "rtl/xtc_peak_out.v",
    "rtl/xtc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xtc_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "sim/fakeram7_128x64.v",
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=framing",
      "+test=registers",
      "+test=stalls +seed=3",
      "+test=core_reset +seed=5",
      "+test=apb_reset +seed=6",
      "+test=reset_sweep +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=reset_overlap +seed=9",
      "+test=reset_overlap +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xtc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/reva/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
