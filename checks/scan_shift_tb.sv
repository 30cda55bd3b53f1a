// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHECKED_BITS = 256;
  localparam realtime HALF_PERIOD = 2.5ns;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [`WIDTH-1:0] scan_in = '0;
  wire  [`WIDTH-1:0] scan_out;
  int                length [`WIDTH];
  int                invert [`WIDTH];
  int                checked [`WIDTH];
  int                errors [`WIDTH];
  int                first_error [`WIDTH];
  int                cycles;

  `DUT dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Pattern bit of a chain at a shift cycle
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] value;
    value = (cycle * 32'h9e3779b1) ^ ((chain + 1) * 32'h85ebca77);
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    return value[0];
  endfunction

  initial begin
    // Read the chains to check
    cycles = 0;
    for (int chain = 0; chain < `WIDTH; chain++) begin
      length[chain] = -1;
      invert[chain] = 0;
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]));
      if (length[chain] + CHECKED_BITS > cycles) begin
        cycles = length[chain] + CHECKED_BITS;
      end
    end
    $display("shifting %0d cycles with scan_en high", cycles);

    // Shift, and compare each scan_out before the edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < `WIDTH; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(HALF_PERIOD);
      for (int chain = 0; chain < `WIDTH; chain++) begin
        if (length[chain] >= 0 && cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle - length[chain]) ^ invert[chain][0])) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end
      end
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
    end

    // Report each chain
    for (int chain = 0; chain < `WIDTH; chain++) begin
      if (length[chain] < 0) begin
        continue;
      end
      if (errors[chain] == 0 && checked[chain] > 0) begin
        $display("PASS chain at scan_out[%0d]: %0d bits after %0d flops (bound 0 wrong)", chain, checked[chain],
                 length[chain]);
      end else begin
        $display("FAIL chain at scan_out[%0d]: %0d of %0d bits wrong, first at cycle %0d (bound 0 wrong)", chain,
                 errors[chain], checked[chain], first_error[chain]);
      end
    end
    $display("scan shift finished");
    $finish;
  end

endmodule
