// Configuration registers

module fdc_cfg (
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             cfg_accept,
  input  logic             clk,
  input  logic             axi_awvalid,
  output logic             axi_awready,
  // Address bits [1:0] and data bits outside the fields are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]      axi_awaddr,
  input  logic [31:0]      axi_wdata,
  input  logic [11:0]      axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,
  output logic             commit_pending,
  input  logic             commit_load,
  output logic [31:0][7:0] staged_offset,
  output logic [31:0][5:0] staged_weight,
  output logic [31:0]      staged_current,
  output logic [31:0]      staged_correct,
  output logic             load_request,
  output logic [11:0]      load_address,
  input  logic             load_done,
  input  logic [11:0]      pointer
);

  // The ID's upper three bytes; its low byte is the revision field.
  localparam logic [23:0] IDENTITY = 24'h46_4443;
  localparam logic [7:0] REVISION = 8'h07;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic        write_ready;
  logic [11:2] write_address;
  logic [13:0] write_data;
  logic        write_current;
  logic        write_correct;
  logic [3:0]  write_strobe;
  logic [11:2] read_address;
  logic        write_link;
  logic        write_mapped;
  logic        write_allowed;
  logic        write_staged;
  logic        write_commit;
  logic        write_withdraw;
  logic        withdraw_allowed;
  logic        write_cancel;
  logic        write_pointer;
  logic [1:0]  write_response;
  logic        read_ready;
  logic        read_link;
  logic [31:0] read_word;
  logic [1:0]  read_response;
  logic        commit_done;
  logic [7:0]  revision;

  // Revision field, on tie cells that a metal-only change can rewire
  fdc_revision #(
    .REVISION(REVISION)
  ) u_revision (
    .revision(revision)
  );

  // Register the request ports
  // A write or read is taken one edge after its valid is first seen, and
  // AXI holds address and data stable while valid is asserted, so the copy
  // taken at that first edge equals the ports at the taking edge. The
  // decode then starts from registers instead of the ports' late budget.
  always_ff @(posedge cfg_clk) begin
    write_address <= axi_awaddr[11:2];
    write_data <= axi_wdata[13:0];
    write_current <= axi_wdata[16];
    write_correct <= axi_wdata[17];
    write_strobe <= axi_wstrb;
    read_address <= axi_araddr[11:2];
  end

  // write decode
  assign write_link = write_address[11:7] == 5'b00010;
  assign write_mapped = write_link | (write_address[11:2] <= 10'd2);
  assign write_withdraw = (write_address[11:2] == 10'd1) & write_data[1] & ~write_data[0];
  assign write_allowed = (&write_strobe) & (write_address[11:2] != 10'd0) & ~(commit_pending & write_address[11:2] != 10'd2 & ~write_withdraw) & ~(write_withdraw & ~withdraw_allowed);
  assign write_staged = write_ready & write_allowed & write_link;
  assign write_commit = write_ready & write_allowed & (write_address[11:2] == 10'd1) & write_data[0];
  assign write_pointer = write_ready & write_allowed & (write_address[11:2] == 10'd2);
  assign write_cancel = write_ready & write_allowed & write_withdraw;

  // A withdraw loses to a block start that takes the set at the same edge.
  assign withdraw_allowed = commit_pending & ~commit_done & ~commit_load;

  always_comb begin
    if (!write_mapped) begin
      write_response = DECERR;
    end else if (write_allowed) begin
      write_response = OKAY;
    end else begin
      write_response = SLVERR;
    end
  end

  // Take address and data together, once no response is outstanding.
  // A pointer write keeps its response until the router has loaded the pointer.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_ready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      load_request <= 1'b0;
    end else begin
      write_ready <= cfg_accept & axi_awvalid & axi_wvalid & ~write_ready & ~axi_bvalid & ~load_request;
      axi_bvalid <= (write_ready & ~write_pointer) | (load_request & load_done) | (axi_bvalid & ~axi_bready);
      if (write_ready) begin
        axi_bresp <= write_response;
      end
      load_request <= write_pointer | (load_request & ~load_done);
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;

  always_ff @(posedge cfg_clk) begin
    if (write_pointer) begin
      load_address <= write_data[11:0];
    end
  end

  // staging set
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      staged_offset <= '0;
      staged_weight <= '0;
      staged_current <= '0;
      staged_correct <= '0;
    end else if (write_staged) begin
      staged_offset[write_address[6:2]] <= write_data[7:0];
      staged_weight[write_address[6:2]] <= write_data[13:8];
      staged_current[write_address[6:2]] <= write_current;
      staged_correct[write_address[6:2]] <= write_correct;
    end
  end

  // PENDING stays set until the core has taken the staging set or a withdraw clears it.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= write_commit | (commit_pending & ~commit_done & ~write_cancel);
    end
  end

  // The acknowledge runs on clk and holds until the cfg side clears PENDING.
  always_ff @(posedge clk) begin
    commit_done <= commit_pending & (commit_done | commit_load);
  end

  // read decode
  assign read_link = read_address[11:7] == 5'b00010;

  always_comb begin
    read_word = '0;
    read_response = OKAY;
    if (read_link) begin
      read_word = {14'd0, staged_correct[read_address[6:2]], staged_current[read_address[6:2]], 2'd0, staged_weight[read_address[6:2]], staged_offset[read_address[6:2]]};
    end else begin
      case (read_address[11:2])
        10'd0: read_word = {IDENTITY, revision};
        10'd1: read_word = {31'd0, commit_pending};
        10'd2: read_word = {20'd0, pointer};
        default: read_response = DECERR;
      endcase
    end
  end

  // Read data is reset too, so every AXI output is known after the cfg reset.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_ready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= OKAY;
    end else begin
      read_ready <= cfg_accept & axi_arvalid & ~read_ready & ~axi_rvalid;
      axi_rvalid <= read_ready | (axi_rvalid & ~axi_rready);
      if (read_ready) begin
        axi_rdata <= read_word;
        axi_rresp <= read_response;
      end
    end
  end

  assign axi_arready = read_ready;

endmodule
