// Response SRAM wrapper

module fdc_sram_1p_256x128 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [95:0] write_data,
  output logic [95:0] read_data
);

  // The top quarter of the macro is never written and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         macro_clk;

  // Gate the clock
  // The macro draws its clock energy at every edge, enabled or not, so it
  // is clocked only in the cycles that read or write it.
  fdc_clock_gate u_gate (
    .clk       (clk),
    .enable    (read_enable | write_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   ({32'd0, write_data}),
    .clk     (macro_clk),
    .ce_in   (read_enable | write_enable)
  );

  assign read_data = macro_read_data[95:0];

endmodule
