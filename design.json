{
  "top": "fdc_top",
  "files": [
    "rtl/fdc_clock_gate.sv",
    "rtl/fdc_sram_2p_128x64.sv",
    "rtl/fdc_sram_1p_256x128.sv",
    "rtl/fdc_clkrst.sv",
    "rtl/fdc_revision.sv",
    "rtl/fdc_cfg.sv",
    "rtl/fdc_store.sv",
    "rtl/fdc_xbar.sv",
    "rtl/fdc_rsp.sv",
    "rtl/fdc_out.sv",
    "rtl/fdc_bank.sv",
    "rtl/fdc_lane.sv",
    "rtl/fdc_rx.sv",
    "rtl/fdc_top.sv"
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
      "tb/macros/fakeregfile_128x64.v",
      "tb/macros/fakeram_256x128.v",
      "tb/fdc_ref_pkg.sv",
      "tb/fdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset +then=withdraw_core_reset",
      "+test=core_reset_late +then=phase_resets",
      "+test=cfg_reset +then=withdraw_cfg_reset,last_beat_gaps",
      "+test=offsets +then=phase_steps",
      "+test=full_scale +then=phase_full_scale",
      "+test=commit_edge +then=withdraw_edge",
      "+test=rsp_timing +then=load_pair",
      "+test=snapshot +then=phase_back_to_back",
      "+test=axi_map +then=phase_track",
      "+test=rsp_load +then=reset_load_edge,reset_load_start",
      "+test=reset_pulse +then=withdraw_cfg_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fdc_model.py",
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
