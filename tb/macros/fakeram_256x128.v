// Response SRAM simulation model

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] memory [0:255];

  // Write by plain overwrite, read otherwise
  // The read data is unknown after a write or an idle cycle, so a caller
  // cannot rely on it holding the last word read.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {128{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

  // Report a clock edge without chip enable
  // In functional mode the wrapper's clock gate opens exactly at the edges
  // that read or write, so an edge with ce_in 0 is a fault. Scan shift makes
  // the gate transparent and turns the check off with +fakeram_idle_clock.
  reg idle_clock_allowed;
  integer idle_clocks;

  initial begin
    idle_clock_allowed = $test$plusargs("fakeram_idle_clock");
    idle_clocks = 0;
  end

  always @(posedge clk) begin
    if (!idle_clock_allowed && ce_in === 1'b0) begin
      idle_clocks = idle_clocks + 1;
      if (idle_clocks <= 10) $error("fakeram_256x128 %m: clock rose with ce_in 0");
    end
  end

endmodule
