// Bin crossbar

module fdc_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              block_start,
  input  logic              read_buffer,
  input  logic              commit_pending,
  input  logic [31:0][7:0]  staged_offset,
  input  logic [31:0][5:0]  staged_weight,
  input  logic [31:0]       staged_current,
  input  logic [31:0]       staged_correct,
  output logic              commit_load,
  output logic              read_enable,
  output logic [15:0][6:0]  read_address,
  input  logic [15:0][47:0] read_data,
  output logic [3:0]        xb_valid,
  output logic [3:0][2:0]   xb_slot,
  output logic [3:0][2:1]   xb_tx,
  output logic [3:0][5:0]   xb_group,
  output logic [3:0][5:0]   xb_weight,
  output logic [3:0]        xb_cur,
  output logic [3:0]        xb_negate,
  output logic [3:0][95:0]  xb_bin
);

  logic [31:0][7:0]  offset;
  logic [31:0][5:0]  weight;
  logic [31:0]       current;
  logic [31:0]       correct;
  logic [31:0]       phase;
  logic [31:0]       offset_parity;
  logic              started;
  logic              reading;
  logic [8:0]        cycle;
  logic [7:0]        slot_select;
  logic [3:0][7:0]   pair_offset;
  logic [3:0][1:0]   receiver_shift;
  logic [3:0][5:0]   receiver_weight;
  logic [3:0]        receiver_current;
  logic [3:0]        receiver_negate;
  logic [15:0][2:0]  bank_sum;
  logic [15:0][5:0]  row;
  logic [2:0]        slot_a;
  logic [5:0]        group_a;
  logic [3:0][1:0]   shift_a;
  logic [3:0][5:0]   weight_a;
  logic [3:0]        current_a;
  logic [3:0]        negate_a;
  logic              valid_b;
  logic [2:0]        slot_b;
  logic [5:0]        group_b;
  logic [3:0][1:0]   shift_b;
  logic [3:0][5:0]   weight_b;
  logic [3:0]        current_b;
  logic [3:0]        negate_b;
  logic              valid_c;
  logic [2:0]        slot_c;
  logic [5:0]        group_c;
  logic [3:0][1:0]   shift_c;
  logic [3:0][5:0]   weight_c;
  logic [3:0]        current_c;
  logic [3:0]        negate_c;
  logic [15:0][23:0] half;
  logic [3:0][1:0]   pair_c;
  logic [3:0][3:0][3:0] source;

  // Load the active set at block start, before the first read address is formed.
  assign commit_load = block_start & commit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      weight <= '0;
      current <= '0;
      correct <= '0;
    end else if (commit_load) begin
      offset <= staged_offset;
      weight <= staged_weight;
      current <= staged_current;
      correct <= staged_correct;
    end
  end

  // Phase bits
  // Every block start after block 0 adds the parity of the offset that it
  // loads, since the kept half of block m starts with the factor (-1)^d(m).
  // Block 0 keeps phase 0, so a started flag marks the first block start
  // after the core reset.
  always_comb begin
    for (int link = 0; link < 32; link++) begin
      offset_parity[link] = commit_load ? staged_offset[link][0] : offset[link][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      phase <= '0;
    end else if (block_start) begin
      started <= 1'b1;
      phase <= phase ^ (offset_parity & {32{started}});
    end
  end

  // read sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      cycle <= '0;
    end else begin
      reading <= block_start | (reading & ~(&cycle));
      cycle <= cycle + {8'd0, reading};
    end
  end

  // Keep the slot one-hot as well, so the link select below is a flat AND-OR.
  // The read address path from the active set is the longest in the top.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_select <= 8'd1;
    end else if (reading) begin
      slot_select <= {slot_select[6:0], slot_select[7]};
    end
  end

  // Receiver r reads pair (r + s div 2) mod 4 and transmitter 2 * pair + s mod 2.
  // The negate bit is selected here, where the beat's block is fixed, since
  // a block start changes the phase bits while the last beats of the block
  // before are still in the later stages.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      pair_offset[index] = '0;
      receiver_shift[index] = '0;
      receiver_weight[index] = '0;
      receiver_current[index] = 1'b0;
      receiver_negate[index] = 1'b0;
      for (int slot = 0; slot < 8; slot++) begin
        pair_offset[index] |= slot_select[slot] ? offset[8 * ((index - slot / 2) & 3) + 2 * index + slot % 2] : '0;
        receiver_shift[index] |= slot_select[slot] ? offset[8 * index + 2 * ((index + slot / 2) & 3) + slot % 2][1:0] : '0;
        receiver_weight[index] |= slot_select[slot] ? weight[8 * index + 2 * ((index + slot / 2) & 3) + slot % 2] : '0;
        receiver_current[index] |= slot_select[slot] & current[8 * index + 2 * ((index + slot / 2) & 3) + slot % 2];
        receiver_negate[index] |= slot_select[slot] & correct[8 * index + 2 * ((index + slot / 2) & 3) + slot % 2] & phase[8 * index + 2 * ((index + slot / 2) & 3) + slot % 2];
      end
    end
  end

  // Bank b of a pair holds input bin 4 * row + b and goes to lane (b + d) mod 4.
  // Its row is g - d div 4, less one where b + d mod 4 passes 3.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      bank_sum[index] = {1'b0, index[1:0]} + {1'b0, pair_offset[index / 4][1:0]};
      row[index] = cycle[8:3] - pair_offset[index / 4][7:2] - {5'd0, bank_sum[index][2]};
    end
  end

  // Suffixes a, b and c name the registers loaded at E-1, E0 and E1.
  // Offsets, weights and slots travel with the data, because the next block can load a new set.

  // read address, E-1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= reading;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      read_address[index] <= {read_buffer, row[index]};
    end
    slot_a <= cycle[2:0];
    group_a <= cycle[8:3];
    shift_a <= receiver_shift;
    weight_a <= receiver_weight;
    current_a <= receiver_current;
    negate_a <= receiver_negate;
  end

  // follow the SRAM read, E0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    slot_b <= slot_a;
    group_b <= group_a;
    shift_b <= shift_a;
    weight_b <= weight_a;
    current_b <= current_a;
    negate_b <= negate_a;
  end

  // tx half select, E1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
    end else begin
      valid_c <= valid_b;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      half[index] <= slot_b[0] ? read_data[index][47:24] : read_data[index][23:0];
    end
    slot_c <= slot_b;
    group_c <= group_b;
    shift_c <= shift_b;
    weight_c <= weight_b;
    current_c <= current_b;
    negate_c <= negate_b;
  end

  // Lane l of receiver r takes bank (l - d) mod 4 of its pair.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      pair_c[index] = index[1:0] + slot_c[2:1];
      for (int lane = 0; lane < 4; lane++) begin
        source[index][lane] = {pair_c[index], lane[1:0] - shift_c[index]};
      end
    end
  end

  // pair and bank rotation, E2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_valid <= '0;
    end else begin
      xb_valid <= {4{valid_c}};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      xb_slot[index] <= slot_c;
      xb_tx[index] <= pair_c[index];
      xb_group[index] <= group_c;
      xb_weight[index] <= weight_c[index];
      xb_cur[index] <= current_c[index];
      xb_negate[index] <= negate_c[index];
      for (int lane = 0; lane < 4; lane++) begin
        xb_bin[index][24 * lane +: 24] <= half[source[index][lane]];
      end
    end
  end

endmodule
