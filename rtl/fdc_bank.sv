// Response bank

module fdc_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [95:0] write_data,
  output logic [47:0] read_word
);

  logic [1:0][7:0]  queued_address;
  logic [1:0][95:0] queued_data;
  logic             head;
  logic             tail;
  logic [1:0]       occupancy;
  logic             write_enable;
  logic [7:0]       address;
  logic [95:0]      read_data;
  logic             read_pending;
  logic [47:0]      response_word;

  // Queue incoming words
  // The queue entries are the port registers of the response stream, so a
  // word can be written one edge after it arrives.
  always_ff @(posedge clk) begin
    if (write_request) begin
      queued_address[tail] <= write_address;
      queued_data[tail] <= write_data;
    end
  end

  // Track the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      tail <= 1'b0;
      occupancy <= 2'd0;
    end else begin
      head <= head ^ write_enable;
      tail <= tail ^ write_request;
      occupancy <= occupancy + {1'b0, write_request} - {1'b0, write_enable};
    end
  end

  // Write the queue head in cycles without a read
  assign write_enable = (occupancy != 2'd0) & ~read_enable;
  assign address = read_enable ? read_address : queued_address[head];

  // Flag a word into a full queue
  // A word that arrives while two words are queued and the bank is read
  // overwrites the oldest one. The traffic rule of the partition ports
  // prevents this.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_request && occupancy == 2'd2 && !write_enable))
        else $error("fdc_bank: response word into a full queue");
    end
  end

  fdc_sram_1p_256x128 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (queued_data[head]),
    .read_data    (read_data)
  );

  // Keep the odd transmitter's snapshots for the odd slot
  // The macro output is unknown after a write cycle, so the odd slot takes
  // the upper half of the word from this register. The register loads at
  // every edge, because the odd slot reads it only in the cycle after the
  // read of its pair.
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
    response_word <= read_data[95:48];
  end

  // Give the lane the snapshots of its transmitter ahead of the register
  // The transmitter of a slot is even exactly when the slot is, so the even
  // transmitter's half comes from the macro in the cycle after the read and
  // the odd transmitter's half from the register in the cycle after that.
  assign read_word = read_pending ? read_data[47:0] : response_word;

endmodule
