{
  "top": "fdc_rx",
  "files": [
    "build/eco/src/rtl/fdc_clock_gate.sv",
    "build/eco/src/rtl/fdc_sram_1p_256x128.sv",
    "build/eco/src/rtl/fdc_bank.sv",
    "build/eco/src/rtl/fdc_lane.sv",
    "build/eco/src/rtl/fdc_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fdc_tb",
    "files": [
      "build/eco/src/rtl/fdc_clock_gate.sv",
      "build/eco/src/rtl/fdc_sram_2p_128x64.sv",
      "build/eco/src/rtl/fdc_clkrst.sv",
      "build/eco/src/rtl/fdc_cfg.sv",
      "build/eco/src/rtl/fdc_store.sv",
      "build/eco/src/rtl/fdc_xbar.sv",
      "build/eco/src/rtl/fdc_rsp.sv",
      "build/eco/src/rtl/fdc_out.sv",
      "build/eco/src/rtl/fdc_top.sv",
      "build/eco/src/tb/macros/fakeregfile_128x64.v",
      "build/eco/src/tb/macros/fakeram_256x128.v",
      "build/eco/src/tb/fdc_ref_pkg.sv",
      "build/eco/src/tb/fdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_rx0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=core_reset_late",
      "+test=cfg_reset",
      "+test=offsets",
      "+test=full_scale",
      "+test=commit_edge",
      "+test=rsp_timing",
      "+test=snapshot",
      "+test=axi_map",
      "+test=rsp_load +then=reset_load_edge",
      "+test=reset_pulse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/fdc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fdc_rx.sdc"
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
