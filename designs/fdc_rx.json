{
  "top": "fdc_rx",
  "files": [
    "rtl/fdc_clock_gate.sv",
    "rtl/fdc_sram_1p_256x128.sv",
    "rtl/fdc_bank.sv",
    "rtl/fdc_lane.sv",
    "rtl/fdc_rx.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fdc_tb",
    "files": [
      "rtl/fdc_clock_gate.sv",
      "rtl/fdc_sram_2p_128x64.sv",
      "rtl/fdc_clkrst.sv",
      "rtl/fdc_revision.sv",
      "rtl/fdc_cfg.sv",
      "rtl/fdc_store.sv",
      "rtl/fdc_xbar.sv",
      "rtl/fdc_rsp.sv",
      "rtl/fdc_out.sv",
      "rtl/fdc_top.sv",
      "tb/macros/fakeregfile_128x64.v",
      "tb/macros/fakeram_256x128.v",
      "tb/fdc_ref_pkg.sv",
      "tb/fdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_rx0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=core_reset_late +then=phase_resets",
      "+test=cfg_reset",
      "+test=offsets +then=phase_steps",
      "+test=full_scale +then=phase_full_scale",
      "+test=commit_edge",
      "+test=rsp_timing +then=load_pair",
      "+test=snapshot +then=phase_back_to_back",
      "+test=axi_map",
      "+test=rsp_load",
      "+test=reset_pulse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fdc_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/fdc_rx.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
