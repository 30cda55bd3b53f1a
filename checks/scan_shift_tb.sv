// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHECKED_BITS = 256;
  localparam realtime PERIOD = 5ns;
  localparam realtime HALF_PERIOD = PERIOD / 2;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [`WIDTH-1:0] scan_in = '0;
  wire  [`WIDTH-1:0] scan_out;
  int                length [`WIDTH];
  int                invert [`WIDTH];
  int                checked [`WIDTH];
  int                errors [`WIDTH];
  int                first_error [`WIDTH];
  int                changed [`WIDTH];
  int                cycles;
  int                edges = 0;
  int                capture_edge = -1;
  int                scan_en_lead = 2;

  `DUT dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Pattern bit of a chain at a clk edge
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] value;
    value = (cycle * 32'h9e3779b1) ^ ((chain + 1) * 32'h85ebca77);
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    return value[0];
  endfunction

  // Present scan_in, compare scan_out before the edge, then give the edge
  // The first length bits out after the capture are the captured ones,
  // counted where they differ from a shift. Every other bit must match the
  // pattern.
  task automatic clock_edge();
    logic expected;
    for (int chain = 0; chain < `WIDTH; chain++) begin
      scan_in[chain] = pattern(chain, edges);
    end
    #(HALF_PERIOD);
    for (int chain = 0; chain < `WIDTH; chain++) begin
      if (length[chain] < 0 || edges < length[chain]) begin
        continue;
      end
      expected = pattern(chain, edges - length[chain]) ^ invert[chain][0];
      if (capture_edge >= 0 && edges > capture_edge && edges <= capture_edge + length[chain]) begin
        changed[chain] += int'(scan_out[chain] !== expected);
        continue;
      end
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        errors[chain]++;
        if (first_error[chain] < 0) begin
          first_error[chain] = edges;
        end
      end
    end
    clk = 1'b1;
    #(HALF_PERIOD);
    clk = 1'b0;
    edges++;
  endtask

  // Check scan_en at every clk edge
  // The layout flow times scan_en with a setup multicycle of two cycles from
  // the clk edge before a change and does not time the next edge. An edge
  // that sees a new scan_en must therefore come at least two periods after
  // the edge before it, with clk held low in between. Every cfg_clk edge is
  // a clk edge, so this also covers the two clk cycles that the flow gives
  // scan_en into the cfg_clk registers.
  int      scan_en_changes = 0;
  int      scan_en_violations = 0;
  realtime first_violation = 0;
  realtime shortest_lead = 0;
  realtime last_edge = 0;
  logic    last_scan_en;
  bit      seen_edge = 1'b0;

  always @(posedge clk) begin
    if (seen_edge && scan_en !== last_scan_en) begin
      if (scan_en_changes == 0 || $realtime - last_edge < shortest_lead) begin
        shortest_lead = $realtime - last_edge;
      end
      scan_en_changes++;
      if ($realtime - last_edge < 2 * PERIOD) begin
        if (scan_en_violations == 0) begin
          first_violation = $realtime;
        end
        scan_en_violations++;
      end
    end
    last_scan_en = scan_en;
    last_edge = $realtime;
    seen_edge = 1'b1;
  end

  initial begin
    // Read the chains to check
    cycles = 0;
    for (int chain = 0; chain < `WIDTH; chain++) begin
      length[chain] = -1;
      invert[chain] = 0;
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      changed[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]));
      if (length[chain] + CHECKED_BITS > cycles) begin
        cycles = length[chain] + CHECKED_BITS;
      end
    end
    void'($value$plusargs("scan_en_lead=%d", scan_en_lead));

    // Shift the first pattern in
    $display("shifting %0d cycles with scan_en high", cycles);
    repeat (cycles) begin
      clock_edge();
    end

    // Lower scan_en and capture once
    $display("capturing %0.1f ns after the last shift edge", scan_en_lead * PERIOD);
    scan_en = 1'b0;
    #(PERIOD * (scan_en_lead - 1));
    capture_edge = edges;
    clock_edge();

    // Raise scan_en and shift the captured bits and a second pattern out
    scan_en = 1'b1;
    #(PERIOD);
    $display("shifting %0d cycles after the capture", cycles);
    repeat (cycles) begin
      clock_edge();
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
        $display("FAIL chain at scan_out[%0d]: %0d of %0d bits wrong, first at edge %0d (bound 0 wrong)", chain,
                 errors[chain], checked[chain], first_error[chain]);
      end
      if (length[chain] == 0) begin
        continue;
      end
      if (changed[chain] > 0) begin
        $display("PASS capture at scan_out[%0d]: %0d of %0d flops differ from a shift (bound at least 1)", chain,
                 changed[chain], length[chain]);
      end else begin
        $display("FAIL capture at scan_out[%0d]: 0 of %0d flops differ from a shift (bound at least 1)", chain,
                 length[chain]);
      end
    end

    // Report the scan_en rule
    if (scan_en_violations == 0 && scan_en_changes == 2) begin
      $display("PASS scan_en before an edge: %0d changes, the nearest %0.1f ns after the edge before (bound %0.1f ns)",
               scan_en_changes, shortest_lead, 2 * PERIOD);
    end else if (scan_en_violations == 0) begin
      $display("FAIL scan_en before an edge: %0d changes seen, 2 expected", scan_en_changes);
    end else begin
      $display("FAIL scan_en before an edge: %0d of %0d changes %0.1f ns after the edge before, first at %0.1f ns (bound %0.1f ns)",
               scan_en_violations, scan_en_changes, shortest_lead, first_violation, 2 * PERIOD);
    end
    $display("scan shift finished");
    $finish;
  end

endmodule
