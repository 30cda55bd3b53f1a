// Clock and reset root

module fdc_clkrst (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_rst_n,
  input  logic       scan_en,
  output logic       cfg_clk,
  output logic       cfg_phase,
  output logic       cfg_rst_q2,
  output logic       cfg_accept,
  output logic       rst_q1,
  output logic       store_rst_n,
  output logic       xbar_rst_n,
  output logic       rsp_rst_n,
  output logic [3:0] rx_rst_n
);

  logic cfg_toggle;
  logic release_edge;
  logic cfg_rst_q1;

  // core reset pipe
  always_ff @(posedge clk) begin
    rst_q1 <= rst_n;
  end

  // one copy per unit and partition
  always_ff @(posedge clk) begin
    store_rst_n <= rst_q1;
    xbar_rst_n <= rst_q1;
    rsp_rst_n <= rst_q1;
    rx_rst_n <= {4{rst_q1}};
  end

  // The divider cannot take an ordinary reset without stopping cfg_clk.
  // Load it with 0 at the edge where the core reset is released, so it leaves X.
  assign release_edge = rst_n & ~rst_q1;

  always_ff @(posedge clk) begin
    cfg_toggle <= ~release_edge & ~cfg_toggle;
  end

  // Keep the phase output on its own register near the pin.
  always_ff @(posedge clk) begin
    cfg_phase <= ~release_edge & ~cfg_phase;
  end

  // root gate
  fdc_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_toggle),
    .scan_en(scan_en),
    .gated_clk(cfg_clk)
  );

  // cfg reset pipe
  always_ff @(posedge cfg_clk) begin
    cfg_rst_q1 <= cfg_rst_n;
    cfg_rst_q2 <= cfg_rst_q1;
  end

  // The AXI slave must stop taking transfers from the edge that first samples
  // cfg_rst_n low, two edges before the piped reset reaches its logic.
  assign cfg_accept = cfg_rst_n & cfg_rst_q1;

endmodule
