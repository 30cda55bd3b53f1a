// Two-port register file model

module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  waddr_in,
  wdata_in,
  wmask_in,
  wen_in,
  wclk
);

  output reg [63:0] rdata_out;
  input      [6:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [6:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input             wen_in;
  input             wclk;

  reg [63:0] memory [0:127];

  // write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Both clocks are tied together, so a write seen here is at the same edge.
  always @(posedge rclk) begin
    if (!ren_in) begin
      rdata_out <= 64'bx;
    end else if (wen_in && (raddr_in == waddr_in)) begin
      rdata_out <= 64'bx;
    end else begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
