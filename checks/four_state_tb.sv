// Four-state reset bench

`timescale 1ns / 1ps

module four_state_tb;

  localparam int RESET_CYCLES = 8;
  // 16 clk cycles hold cfg_rst_n for at least five cfg_clk cycles.
  localparam int CFG_RESET_DELAY = 16;
  localparam int SETTLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;
  localparam int OUTPUTS = 11;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         spec_valid = 1'b0;
  logic [95:0]  spec_data = '0;
  wire          out_valid;
  wire  [127:0] out_data;
  logic         rsp_valid = 1'b0;
  logic [95:0]  rsp_data = '0;
  wire          rsp_ready;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  wire          axi_bvalid;
  logic         axi_bready = 1'b1;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [11:0]  axi_araddr = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1'b1;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          cfg_phase;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  string        names [OUTPUTS];
  logic [1:0]   values [OUTPUTS];
  int           first_unknown [OUTPUTS];
  logic         checking = 1'b0;
  int           cycle;

  fdc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .spec_valid(spec_valid),
    .spec_data(spec_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .cfg_phase(cfg_phase),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.4705 clk = ~clk;

  // Watch the divided clock between samples
  // An unknown clock still makes edges in four-state simulation, so the
  // registers behind it stay known and only the clock itself shows the fault.
  always @(dut.u_clkrst.cfg_clk) begin
    if (checking && $isunknown(dut.u_clkrst.cfg_clk) && first_unknown[10] < 0) begin
      first_unknown[10] = cycle;
    end
  end

  // Sample the control outputs
  function automatic void sample();
    values[0] = {1'b0, cfg_phase};
    values[1] = {1'b0, axi_awready};
    values[2] = {1'b0, axi_wready};
    values[3] = {1'b0, axi_bvalid};
    values[4] = axi_bresp;
    values[5] = {1'b0, axi_arready};
    values[6] = {1'b0, axi_rvalid};
    values[7] = axi_rresp;
    values[8] = {1'b0, rsp_ready};
    values[9] = {1'b0, out_valid};
    values[10] = {1'b0, dut.u_clkrst.cfg_clk};
  endfunction

  initial begin
    names = '{"cfg_phase", "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid",
              "axi_rresp", "rsp_ready", "out_valid", "cfg_clk"};
    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
    end

    // Hold both resets, then release rst_n first
    $display("both resets low for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("rst_n released, cfg_rst_n follows %0d clk cycles later", CFG_RESET_DELAY);
    repeat (CFG_RESET_DELAY) @(negedge clk);
    cfg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Check every control output in each cycle
    $display("checking %0d control outputs and cfg_clk over %0d clk cycles", OUTPUTS - 1, CHECK_CYCLES);
    checking = 1'b1;
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      sample();
      foreach (values[index]) begin
        if ($isunknown(values[index]) && first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
        end
      end
    end

    checking = 1'b0;

    // Report each output
    foreach (names[index]) begin
      if (first_unknown[index] < 0) begin
        $display("PASS %s known after reset: %0d cycles (bound never unknown)", names[index], CHECK_CYCLES);
      end else begin
        $display("FAIL %s known after reset: unknown from cycle %0d (bound never unknown)", names[index],
                 first_unknown[index]);
      end
    end
    $display("four-state run finished");
    $finish;
  end

endmodule
