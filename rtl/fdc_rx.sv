// Receiver partition

module fdc_rx #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xb_valid,
  input  logic [2:0]  xb_slot,
  input  logic [2:1]  xb_tx,
  input  logic [5:0]  xb_group,
  input  logic [5:0]  xb_weight,
  input  logic        xb_cur,
  input  logic        xb_negate,
  input  logic [95:0] xb_bin,
  input  logic        rw_valid,
  input  logic [9:0]  rw_addr,
  input  logic [95:0] rw_data,
  output logic        rw_ready,
  output logic        bin_valid,
  output logic [31:0] bin_data,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  logic                   rst_q3;
  logic                   xb_valid_q;
  logic [2:0]             xb_slot_q;
  logic [2:1]             xb_tx_q;
  logic [5:0]             xb_group_q;
  logic [5:0]             xb_weight_q;
  logic                   xb_cur_q;
  logic                   xb_negate_q;
  logic [24*LANES-1:0]    xb_bin_q;
  logic                   bank_read;
  logic [7:0]             bank_address;
  logic                   current_d1;
  logic [5:0]             weight_d1;
  logic [24*LANES-1:0]    samples_d1;
  logic [24*LANES-1:0]    samples_d2;
  logic                   negate_d1;
  logic                   negate_d2;
  logic                   start_d1;
  logic                   start_d2;
  logic                   start_d3;
  logic                   finish_d1;
  logic                   finish_d2;
  logic                   finish_d3;
  logic                   finish_d4;
  logic                   finish_d5;
  logic [LANES-1:0]       write_request;
  logic [LANES-1:0][47:0] read_words;
  logic [LANES-1:0][31:0] lane_bins;
  logic [LANES-1:0][31:0] results;
  logic [LANES-1:0]       pending;

  // Register the partition reset
  always_ff @(posedge clk) begin
    rst_q3 <= rst_n;
  end

  // Register the crossbar beat
  always_ff @(posedge clk) begin
    if (!rst_q3) begin
      xb_valid_q <= 1'b0;
    end else begin
      xb_valid_q <= xb_valid;
    end
  end

  always_ff @(posedge clk) begin
    xb_slot_q <= xb_slot;
    xb_tx_q <= xb_tx;
    xb_group_q <= xb_group;
    xb_weight_q <= xb_weight;
    xb_cur_q <= xb_cur;
    xb_negate_q <= xb_negate;
    xb_bin_q <= xb_bin[24*LANES-1:0];
  end

  // Read every bank at even slots
  assign bank_read = xb_valid_q & ~xb_slot_q[0];
  assign bank_address = {xb_tx_q[2:1], xb_group_q};

  // Delay the link and samples to their lane stages
  // Each lane registers its own copy of the last stage.
  always_ff @(posedge clk) begin
    current_d1 <= xb_cur_q;
    weight_d1 <= xb_weight_q;
    samples_d1 <= xb_bin_q;
    samples_d2 <= samples_d1;
    negate_d1 <= xb_negate_q;
    negate_d2 <= negate_d1;
  end

  // Mark the first and last slot of a group
  always_ff @(posedge clk) begin
    start_d1 <= xb_slot_q == 3'd0;
    start_d2 <= start_d1;
    start_d3 <= start_d2;
  end

  always_ff @(posedge clk) begin
    if (!rst_q3) begin
      finish_d1 <= 1'b0;
      finish_d2 <= 1'b0;
      finish_d3 <= 1'b0;
      finish_d4 <= 1'b0;
      finish_d5 <= 1'b0;
    end else begin
      finish_d1 <= xb_valid_q & (xb_slot_q == 3'd7);
      finish_d2 <= finish_d1;
      finish_d3 <= finish_d2;
      finish_d4 <= finish_d3;
      finish_d5 <= finish_d4;
    end
  end

  // Build one bank and one lane per lane index
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign write_request[lane] = rw_valid & (rw_addr[9:8] == 2'(lane));

    // Clear the bank queue only where rw_ready is sampled 0
    // That is two edges into the partition's reset, by which time the
    // queue has written every word taken before the reset and the bank
    // is no longer read, so a reset loses no queued word.
    fdc_bank u_bank (
      .clk           (clk),
      .rst_n         (rw_ready),
      .scan_en       (scan_en),
      .read_enable   (bank_read),
      .read_address  (bank_address),
      .write_request (write_request[lane]),
      .write_address (rw_addr[7:0]),
      .write_data    (rw_data),
      .read_word     (read_words[lane])
    );

    fdc_lane u_lane (
      .clk             (clk),
      .read_word       (read_words[lane]),
      .current_slot    (current_d1),
      .weight          (weight_d1),
      .sample          (samples_d2[24*lane +: 24]),
      .negate          (negate_d2),
      .start           (start_d3),
      .bin             (lane_bins[lane])
    );
  end

  // Serialize the bins, lane 0 first
  // The head of the chain is the bin_data port register.
  for (genvar lane = 0; lane < LANES - 1; lane++) begin : g_chain
    always_ff @(posedge clk) begin
      if (finish_d5) begin
        results[lane] <= lane_bins[lane];
      end else begin
        results[lane] <= results[lane + 1];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_q3) begin
        pending[lane] <= 1'b0;
      end else begin
        pending[lane] <= finish_d5 | pending[lane + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish_d5) begin
      results[LANES - 1] <= lane_bins[LANES - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q3) begin
      pending[LANES - 1] <= 1'b0;
    end else begin
      pending[LANES - 1] <= finish_d5;
    end
  end

  assign bin_valid = pending[0];
  assign bin_data = results[0];

  // Accept response words once out of reset
  always_ff @(posedge clk) begin
    rw_ready <= rst_q3;
  end

  // Tie off the scan chains until insertion
  assign scan_out = 4'd0;

endmodule
