// Receiver lane

module fdc_lane (
  input  logic        clk,
  input  logic [95:0] response_word,
  input  logic        odd_transmitter,
  input  logic        current_slot,
  input  logic [5:0]  weight,
  input  logic [6:0]  weight_complement,
  input  logic [23:0] sample,
  input  logic        start,
  output logic [31:0] bin
);

  logic [47:0]        snapshots;
  logic [23:0]        current_snapshot;
  logic [23:0]        other_snapshot;
  logic signed [17:0] interpolated_re;
  logic signed [17:0] interpolated_im;
  logic signed [11:0] response_re;
  logic signed [11:0] response_im;
  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;
  logic signed [23:0] product_re_re;
  logic signed [23:0] product_im_im;
  logic signed [23:0] product_re_im;
  logic signed [23:0] product_im_re;
  logic signed [26:0] accumulator_re;
  logic signed [27:0] accumulator_im;
  logic signed [26:0] rounding_re;
  logic signed [27:0] rounding_im;
  logic signed [16:0] rounded_im;

  // Pick the link's snapshots
  assign snapshots = odd_transmitter ? response_word[95:48] : response_word[47:0];
  assign current_snapshot = current_slot ? snapshots[47:24] : snapshots[23:0];
  assign other_snapshot = current_slot ? snapshots[23:0] : snapshots[47:24];

  // Interpolate between the snapshots
  // The weighted sum is current * (64 - w) + other * w, which equals
  // 64 * current + w * (other - current) and needs no subtractor ahead of
  // the multipliers.
  assign interpolated_re = $signed(current_snapshot[23:12]) * $signed({1'b0, weight_complement})
                         + $signed(other_snapshot[23:12]) * $signed({1'b0, weight});
  assign interpolated_im = $signed(current_snapshot[11:0]) * $signed({1'b0, weight_complement})
                         + $signed(other_snapshot[11:0]) * $signed({1'b0, weight});

  always_ff @(posedge clk) begin
    response_re <= 12'(interpolated_re >>> 6);
    response_im <= 12'(interpolated_im >>> 6);
  end

  // Multiply by the transmitter sample
  assign sample_re = sample[23:12];
  assign sample_im = sample[11:0];

  always_ff @(posedge clk) begin
    product_re_re <= response_re * sample_re;
    product_im_im <= response_im * sample_im;
    product_re_im <= response_re * sample_im;
    product_im_re <= response_im * sample_re;
  end

  // Accumulate over the eight transmitters
  // The real sum never exceeds 2^26 - 2^14 in magnitude and fits 27 bits.
  always_ff @(posedge clk) begin
    accumulator_re <= (start ? 27'sd0 : accumulator_re) + 27'(product_re_re) - 27'(product_im_im);
    accumulator_im <= (start ? 28'sd0 : accumulator_im) + 28'(product_re_im) + 28'(product_im_re);
  end

  // Round half up and saturate
  // Only the imaginary sum can reach +2^26 (every sample and response at
  // -2048), so its positive limit is the only one that can be hit.
  assign rounding_re = accumulator_re + 27'sd1024;
  assign rounding_im = accumulator_im + 28'sd1024;
  assign rounded_im = 17'(rounding_im >>> 11);

  assign bin[31:16] = 16'(rounding_re >>> 11);
  assign bin[15:0] = (rounded_im[16:15] == 2'b01) ? 16'h7fff : rounded_im[15:0];

endmodule
