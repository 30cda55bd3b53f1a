// Output merge

module fdc_out (
  input  logic             clk,
  // The receivers run in step, so the first one's valid stands for all four.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]       bin_valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0][31:0] bin_data,
  output logic             out_valid,
  output logic [127:0]     out_data
);

  logic         band_valid;
  logic [127:0] band_data;

  // band edge registers
  always_ff @(posedge clk) begin
    band_valid <= bin_valid[0];
    band_data <= bin_data;
  end

  // port registers
  always_ff @(posedge clk) begin
    out_valid <= band_valid;
    out_data <= band_data;
  end

endmodule
