// Receiver lane

module fdc_lane (
  input  logic        clk,
  input  logic [47:0] read_word,
  input  logic        current_slot,
  input  logic [5:0]  weight,
  input  logic [23:0] sample,
  input  logic        negate,
  input  logic        start,
  output logic [31:0] bin
);

  logic [23:0]        current_snapshot;
  logic [23:0]        other_snapshot;
  logic signed [11:0] current_re;
  logic signed [11:0] current_im;
  logic signed [12:0] difference_re;
  logic signed [12:0] difference_im;
  logic [5:0]         weight_q;
  logic signed [18:0] interpolated_re;
  logic signed [18:0] interpolated_im;
  logic signed [11:0] response_re;
  logic signed [11:0] response_im;
  logic [5:0][2:0]    digits_re;
  logic [5:0][2:0]    digits_im;
  logic signed [23:0] product_re_re;
  logic signed [23:0] product_im_im;
  logic signed [23:0] product_re_im;
  logic signed [23:0] product_im_re;
  logic               start_re;
  logic               start_im;
  logic signed [26:0] accumulator_re;
  logic signed [27:0] accumulator_im;
  logic signed [26:0] rounding_re;
  logic signed [27:0] rounding_im;
  logic signed [16:0] rounded_im;

  // Pick the link's snapshots in the read cycle
  // The read stage has most of its cycle free after the macro's output, so
  // the selection and the snapshot difference are done there.
  assign current_snapshot = current_slot ? read_word[47:24] : read_word[23:0];
  assign other_snapshot = current_slot ? read_word[23:0] : read_word[47:24];

  always_ff @(posedge clk) begin
    current_re <= current_snapshot[23:12];
    current_im <= current_snapshot[11:0];
    difference_re <= $signed({other_snapshot[23], other_snapshot[23:12]}) - $signed({current_snapshot[23], current_snapshot[23:12]});
    difference_im <= $signed({other_snapshot[11], other_snapshot[11:0]}) - $signed({current_snapshot[11], current_snapshot[11:0]});
    weight_q <= weight;
  end

  // Interpolate between the snapshots
  // 64 * current + w * (other - current) equals the weighted sum
  // current * (64 - w) + other * w with one multiplier instead of two.
  assign interpolated_re = 19'($signed({current_re, 6'd0})) + 19'(difference_re * $signed({1'b0, weight_q}));
  assign interpolated_im = 19'($signed({current_im, 6'd0})) + 19'(difference_im * $signed({1'b0, weight_q}));

  always_ff @(posedge clk) begin
    response_re <= 12'(interpolated_re >>> 6);
    response_im <= 12'(interpolated_im >>> 6);
  end

  // Recode the sample one stage ahead
  // Each radix-4 digit (sign, one, two) selects a partial product of the
  // response, so the multiplier has six rows instead of twelve. A negated
  // beat inverts every digit's sign, which gives exactly -X, also for -2048.
  function automatic logic [5:0][2:0] recode(input logic [11:0] value, input logic invert);
    logic [12:0] bits;
    bits = {value, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      recode[digit][2] = bits[2 * digit + 2] ^ invert;
      recode[digit][1] = bits[2 * digit + 1] ^ bits[2 * digit];
      recode[digit][0] = (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit])
                       | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
    end
  endfunction

  always_ff @(posedge clk) begin
    digits_re <= recode(sample[23:12], negate);
    digits_im <= recode(sample[11:0], negate);
  end

  // Multiply by the transmitter sample
  // A negative digit inverts its row, and the ones that complete the
  // negation are added as one more row.
  function automatic logic signed [23:0] multiply(input logic signed [11:0] response, input logic [5:0][2:0] digits);
    logic signed [23:0] sum;
    logic signed [23:0] row;
    logic [23:0]        ones;
    sum = '0;
    ones = '0;
    for (int digit = 0; digit < 6; digit++) begin
      row = digits[digit][1] ? 24'(response) : digits[digit][0] ? 24'(response) <<< 1 : 24'sd0;
      row = row ^ {24{digits[digit][2]}};
      sum = sum + (row <<< (2 * digit));
      ones[2 * digit] = digits[digit][2];
    end
    return sum + $signed(ones);
  endfunction

  always_ff @(posedge clk) begin
    product_re_re <= multiply(response_re, digits_re);
    product_im_im <= multiply(response_im, digits_im);
    product_re_im <= multiply(response_re, digits_im);
    product_im_re <= multiply(response_im, digits_re);
  end

  // Accumulate over the eight transmitters
  // Each half of the accumulator has a copy of the group start, so that the
  // start reaches its 27 or 28 bits without a long buffer tree.
  always_ff @(posedge clk) begin
    start_re <= start;
    start_im <= start;
  end

  // The real sum never exceeds 2^26 - 2^14 in magnitude and fits 27 bits.
  always_ff @(posedge clk) begin
    accumulator_re <= (start_re ? 27'sd0 : accumulator_re) + 27'(product_re_re) - 27'(product_im_im);
    accumulator_im <= (start_im ? 28'sd0 : accumulator_im) + 28'(product_re_im) + 28'(product_im_re);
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
