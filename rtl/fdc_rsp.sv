// Response router

module fdc_rsp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_q1,
  input  logic             rst_q2,
  input  logic             rsp_valid,
  input  logic [95:0]      rsp_data,
  output logic             rsp_ready,
  input  logic [3:0]       rw_ready,
  input  logic             load_request,
  input  logic [11:0]      load_address,
  output logic             load_done,
  output logic [11:0]      pointer,
  output logic [3:0]       rw_valid,
  output logic [3:0][9:0]  rw_addr,
  output logic [3:0][95:0] rw_data
);

  logic        accept;
  logic        load;
  logic [11:0] base;
  logic [11:0] next_base;
  logic        word_valid;
  logic [95:0] word_data;
  logic [11:0] word_address;

  // Take rst_n straight from the pin, so only a word accepted at the edge where it is first sampled low is lost.
  always_ff @(posedge clk) begin
    rsp_ready <= rst_n & rst_q1 & rst_q2 & (&rw_ready);
  end

  assign accept = rsp_valid & rsp_ready;

  // A pointer load takes priority, and a word accepted at the same edge goes to the loaded address.
  assign load = load_request & ~load_done & rst_q2;
  assign base = load ? load_address : pointer;

  // Form the incremented pointer ahead of the handshake, which arrives
  // late from the rsp_valid port and only selects it.
  assign next_base = base + 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      pointer <= '0;
    end else begin
      pointer <= accept ? next_base : base;
    end
  end

  // Hold the acknowledge until the cfg side drops its request.
  // A core reset leaves the acknowledge set, since the request survives it
  // and a cleared acknowledge would load the pointer again after the reset.
  always_ff @(posedge clk) begin
    load_done <= load_request & (load_done | load);
  end

  // port registers
  always_ff @(posedge clk) begin
    word_valid <= accept;
    word_data <= rsp_data;
    word_address <= base;
  end

  // Route to the addressed partition. A word whose handshake saw rst_n low stops here.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      rw_valid[index] <= word_valid & rst_q1 & (word_address[11:10] == index[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (word_address[11:10] == index[1:0]) begin
        rw_addr[index] <= {word_address[1:0], word_address[9:8], word_address[7:2]};
        rw_data[index] <= word_data;
      end
    end
  end

endmodule
