// Spectrum store

module fdc_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              spec_valid,
  input  logic [95:0]       spec_data,
  input  logic              read_enable,
  input  logic [15:0][6:0]  read_address,
  output logic [15:0][47:0] read_data,
  output logic              block_start,
  output logic              read_buffer
);

  logic              valid_q1;
  logic [95:0]       data_q1;
  logic              valid_q2;
  logic [95:0]       data_q2;
  logic              beat_accepted;
  logic [8:0]        beat;
  logic              write_buffer;
  logic [15:0]       write_enable;
  logic [6:0]        write_address;
  logic [47:0]       write_low;
  logic [47:0]       write_high;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0][63:0] read_word;
  // verilator lint_on UNUSEDSIGNAL

  // input registers in step with the reset pipe
  always_ff @(posedge clk) begin
    valid_q1 <= spec_valid;
    data_q1 <= spec_data;
    valid_q2 <= valid_q1;
    data_q2 <= data_q1;
  end

  assign beat_accepted = valid_q2 & rst_n;

  // Block start is the edge that takes the last beat, two edges after it was sampled.
  assign block_start = beat_accepted & (&beat);
  assign read_buffer = ~write_buffer;

  // count beats and flip buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      write_buffer <= 1'b0;
    end else if (valid_q2) begin
      beat <= beat + 9'd1;
      write_buffer <= write_buffer ^ (&beat);
    end
  end

  // Beat 2n + h of arrival n (digits n3 n2 n1 n0) goes to pairs 2h and 2h + 1,
  // bank n3, row {n0, n1, n2}.
  always_ff @(posedge clk) begin
    write_address <= {write_buffer, beat[2:1], beat[4:3], beat[6:5]};
    write_low <= data_q2[47:0];
    write_high <= data_q2[95:48];
  end

  // select pair half and bank
  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      write_enable[index] <= beat_accepted & (index[3] == beat[0]) & (index[1:0] == beat[8:7]);
    end
  end

  // SRAM (pair, bank) at index 4 * pair + bank
  for (genvar index = 0; index < 16; index++) begin : g_sram
    fdc_sram_2p_128x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(read_enable),
      .read_address(read_address[index]),
      .read_data(read_word[index]),
      .write_enable(write_enable[index]),
      .write_address(write_address),
      .write_data({16'd0, ((index / 4) % 2 == 1) ? write_high : write_low})
    );

    assign read_data[index] = read_word[index][47:0];
  end

endmodule
