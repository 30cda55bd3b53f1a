{
  "top": "fdc_top",
  "files": [
    "build/metal/src/rtl/fdc_clock_gate.sv",
    "build/metal/src/rtl/fdc_sram_2p_128x64.sv",
    "build/metal/src/rtl/fdc_sram_1p_256x128.sv",
    "build/metal/src/rtl/fdc_clkrst.sv",
    "build/metal/src/rtl/fdc_revision.sv",
    "build/metal/src/rtl/fdc_cfg.sv",
    "build/metal/src/rtl/fdc_store.sv",
    "build/metal/src/rtl/fdc_xbar.sv",
    "build/metal/src/rtl/fdc_rsp.sv",
    "build/metal/src/rtl/fdc_out.sv",
    "build/metal/src/rtl/fdc_bank.sv",
    "build/metal/src/rtl/fdc_lane.sv",
    "build/metal/src/rtl/fdc_rx.sv",
    "build/metal/src/rtl/fdc_top.sv"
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
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fdc_tb",
    "files": [
      "build/metal/src/tb/macros/fakeregfile_128x64.v",
      "build/metal/src/tb/macros/fakeram_256x128.v",
      "build/metal/src/tb/fdc_ref_pkg.sv",
      "build/metal/src/tb/fdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset +then=withdraw_core_reset",
      "+test=core_reset_late",
      "+test=cfg_reset +then=withdraw_cfg_reset",
      "+test=offsets",
      "+test=full_scale",
      "+test=commit_edge +then=withdraw_edge",
      "+test=rsp_timing",
      "+test=snapshot",
      "+test=axi_map",
      "+test=rsp_load +then=reset_load_edge",
      "+test=reset_pulse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/src/model/fdc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fdc_rx"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fdc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
