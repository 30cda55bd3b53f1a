// Gyongyos-FDC top level

module fdc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         spec_valid,
  input  logic [95:0]  spec_data,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         rsp_valid,
  input  logic [95:0]  rsp_data,
  output logic         rsp_ready,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         cfg_phase,
  input  logic         scan_en,
  // The top's own chains [19:16] are stitched after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  logic              cfg_clk;
  logic              cfg_rst_q2;
  logic              cfg_accept;
  logic              rst_q1;
  logic              store_rst_n;
  logic              xbar_rst_n;
  logic              rsp_rst_n;
  logic [3:0]        rx_rst_n;
  logic              commit_pending;
  logic              commit_load;
  logic [31:0][7:0]  staged_offset;
  logic [31:0][5:0]  staged_weight;
  logic [31:0]       staged_current;
  logic [31:0]       staged_correct;
  logic              load_request;
  logic [11:0]       load_address;
  logic              load_done;
  logic [11:0]       pointer;
  logic              block_start;
  logic              read_buffer;
  logic              read_enable;
  logic [15:0][6:0]  read_address;
  logic [15:0][47:0] read_data;
  logic [3:0]        xb_valid;
  logic [3:0][2:0]   xb_slot;
  logic [3:0][2:1]   xb_tx;
  logic [3:0][5:0]   xb_group;
  logic [3:0][5:0]   xb_weight;
  logic [3:0]        xb_cur;
  logic [3:0]        xb_negate;
  logic [3:0][95:0]  xb_bin;
  logic [3:0]        rw_valid;
  logic [3:0][9:0]   rw_addr;
  logic [3:0][95:0]  rw_data;
  logic [3:0]        rw_ready;
  logic [3:0]        bin_valid;
  logic [3:0][31:0]  bin_data;

  // clocks and resets
  fdc_clkrst u_clkrst (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .cfg_clk(cfg_clk),
    .cfg_phase(cfg_phase),
    .cfg_rst_q2(cfg_rst_q2),
    .cfg_accept(cfg_accept),
    .rst_q1(rst_q1),
    .store_rst_n(store_rst_n),
    .xbar_rst_n(xbar_rst_n),
    .rsp_rst_n(rsp_rst_n),
    .rx_rst_n(rx_rst_n)
  );

  // configuration
  fdc_cfg u_cfg (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_q2),
    .cfg_accept(cfg_accept),
    .clk(clk),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .commit_pending(commit_pending),
    .commit_load(commit_load),
    .staged_offset(staged_offset),
    .staged_weight(staged_weight),
    .staged_current(staged_current),
    .staged_correct(staged_correct),
    .load_request(load_request),
    .load_address(load_address),
    .load_done(load_done),
    .pointer(pointer)
  );

  // spectrum store
  fdc_store u_store (
    .clk(clk),
    .rst_n(store_rst_n),
    .scan_en(scan_en),
    .spec_valid(spec_valid),
    .spec_data(spec_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .block_start(block_start),
    .read_buffer(read_buffer)
  );

  // bin crossbar
  fdc_xbar u_xbar (
    .clk(clk),
    .rst_n(xbar_rst_n),
    .block_start(block_start),
    .read_buffer(read_buffer),
    .commit_pending(commit_pending),
    .staged_offset(staged_offset),
    .staged_weight(staged_weight),
    .staged_current(staged_current),
    .staged_correct(staged_correct),
    .commit_load(commit_load),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .xb_valid(xb_valid),
    .xb_slot(xb_slot),
    .xb_tx(xb_tx),
    .xb_group(xb_group),
    .xb_weight(xb_weight),
    .xb_cur(xb_cur),
    .xb_negate(xb_negate),
    .xb_bin(xb_bin)
  );

  // response router
  fdc_rsp u_rsp (
    .clk(clk),
    .rst_n(rst_n),
    .rst_q1(rst_q1),
    .rst_q2(rsp_rst_n),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready),
    .rw_ready(rw_ready),
    .load_request(load_request),
    .load_address(load_address),
    .load_done(load_done),
    .pointer(pointer),
    .rw_valid(rw_valid),
    .rw_addr(rw_addr),
    .rw_data(rw_data)
  );

  // receivers
  fdc_rx u_rx0 (
    .clk(clk),
    .rst_n(rx_rst_n[0]),
    .xb_valid(xb_valid[0]),
    .xb_slot(xb_slot[0]),
    .xb_tx(xb_tx[0]),
    .xb_group(xb_group[0]),
    .xb_weight(xb_weight[0]),
    .xb_cur(xb_cur[0]),
    .xb_negate(xb_negate[0]),
    .xb_bin(xb_bin[0]),
    .rw_valid(rw_valid[0]),
    .rw_addr(rw_addr[0]),
    .rw_data(rw_data[0]),
    .rw_ready(rw_ready[0]),
    .bin_valid(bin_valid[0]),
    .bin_data(bin_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  fdc_rx u_rx1 (
    .clk(clk),
    .rst_n(rx_rst_n[1]),
    .xb_valid(xb_valid[1]),
    .xb_slot(xb_slot[1]),
    .xb_tx(xb_tx[1]),
    .xb_group(xb_group[1]),
    .xb_weight(xb_weight[1]),
    .xb_cur(xb_cur[1]),
    .xb_negate(xb_negate[1]),
    .xb_bin(xb_bin[1]),
    .rw_valid(rw_valid[1]),
    .rw_addr(rw_addr[1]),
    .rw_data(rw_data[1]),
    .rw_ready(rw_ready[1]),
    .bin_valid(bin_valid[1]),
    .bin_data(bin_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  fdc_rx u_rx2 (
    .clk(clk),
    .rst_n(rx_rst_n[2]),
    .xb_valid(xb_valid[2]),
    .xb_slot(xb_slot[2]),
    .xb_tx(xb_tx[2]),
    .xb_group(xb_group[2]),
    .xb_weight(xb_weight[2]),
    .xb_cur(xb_cur[2]),
    .xb_negate(xb_negate[2]),
    .xb_bin(xb_bin[2]),
    .rw_valid(rw_valid[2]),
    .rw_addr(rw_addr[2]),
    .rw_data(rw_data[2]),
    .rw_ready(rw_ready[2]),
    .bin_valid(bin_valid[2]),
    .bin_data(bin_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  fdc_rx u_rx3 (
    .clk(clk),
    .rst_n(rx_rst_n[3]),
    .xb_valid(xb_valid[3]),
    .xb_slot(xb_slot[3]),
    .xb_tx(xb_tx[3]),
    .xb_group(xb_group[3]),
    .xb_weight(xb_weight[3]),
    .xb_cur(xb_cur[3]),
    .xb_negate(xb_negate[3]),
    .xb_bin(xb_bin[3]),
    .rw_valid(rw_valid[3]),
    .rw_addr(rw_addr[3]),
    .rw_data(rw_data[3]),
    .rw_ready(rw_ready[3]),
    .bin_valid(bin_valid[3]),
    .bin_data(bin_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // output merge
  fdc_out u_out (
    .clk(clk),
    .bin_valid(bin_valid),
    .bin_data(bin_data),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  assign scan_out[19:16] = '0;

endmodule
