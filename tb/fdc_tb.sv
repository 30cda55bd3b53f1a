// Fabric top-level testbench

module fdc_tb;

  import fdc_ref_pkg::*;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic spec_valid = 1'b0;
  logic [95:0] spec_data = '0;
  wire out_valid;
  wire [127:0] out_data;
  logic rsp_valid = 1'b0;
  logic [95:0] rsp_data = '0;
  wire rsp_ready;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b1;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [11:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b1;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire cfg_phase;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  fdc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .spec_valid(spec_valid),
    .spec_data(spec_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready),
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
    .cfg_phase(cfg_phase),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 0.941;
  int high_ps = 470;
  int low_ps = 471;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    clk = 1'b0;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // random numbers
  logic [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [95:0] random96();
    return {random32(), random32(), random32()};
  endfunction

  // errors
  int errors = 0;
  int beats_checked = 0;
  int blocks_checked = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 40) $display("ERROR edge %0d (%0t): %s", cycle, $realtime, message);
    if (errors == 40) $display("ERROR further errors are counted, not printed");
  endfunction

  // edge observer

  // Every bench process waits on tick, which follows each falling clock edge, and changes inputs
  // only then, so each input is sampled at the next rising edge. Edge e is the e-th rising edge
  // and cycle holds the number of the last one.
  event tick;
  int cycle = 0;
  realtime tick_time = 0;
  bit cfg_edge = 1'b0;
  bit phase_seen = 1'b0;
  bit watch_on = 1'b0;
  int phase_high_run = 0;
  int phase_low_run = 0;

  // handshakes at edge `cycle`
  bit spec_taken = 1'b0;
  bit rsp_taken = 1'b0;
  bit aw_taken = 1'b0;
  bit w_taken = 1'b0;
  bit ar_taken = 1'b0;
  bit b_taken = 1'b0;
  bit r_taken = 1'b0;
  logic [1:0] b_resp = '0;
  logic [1:0] r_resp = '0;
  logic [31:0] r_data = '0;

  // outputs as seen before edge `cycle`
  logic rsp_ready_seen = 1'b0;
  logic awready_seen = 1'b0;
  logic wready_seen = 1'b0;
  logic bvalid_seen = 1'b0;
  logic arready_seen = 1'b0;
  logic rvalid_seen = 1'b0;
  logic [1:0] bresp_seen = '0;
  logic [1:0] rresp_seen = '0;
  logic [31:0] rdata_seen = '0;

  // rst_n is sampled low first at reset_start and high again at reset_end
  int reset_start = -1000;
  int reset_end = -1000;
  // cfg_rst_n is sampled low first at cfg_reset_start and high again at cfg_reset_end
  int cfg_reset_start = -1000;
  int cfg_reset_end = -1000;

  int writes_open = 0;
  int reads_open = 0;

  always @(negedge clk) begin
    cycle = cycle + 1;
    tick_time = $realtime;
    cfg_edge = phase_seen;

    // record handshakes
    spec_taken = (spec_valid === 1'b1) && (rst_n === 1'b1);
    rsp_taken = (rsp_valid === 1'b1) && (rsp_ready_seen === 1'b1);
    aw_taken = cfg_edge && (axi_awvalid === 1'b1) && (awready_seen === 1'b1);
    w_taken = cfg_edge && (axi_wvalid === 1'b1) && (wready_seen === 1'b1);
    ar_taken = cfg_edge && (axi_arvalid === 1'b1) && (arready_seen === 1'b1);
    b_taken = cfg_edge && (axi_bready === 1'b1) && (bvalid_seen === 1'b1);
    r_taken = cfg_edge && (axi_rready === 1'b1) && (rvalid_seen === 1'b1);
    b_resp = bresp_seen;
    r_resp = rresp_seen;
    r_data = rdata_seen;

    if (watch_on) check_ports();

    // sample outputs
    phase_seen = (cfg_phase === 1'b1);
    rsp_ready_seen = rsp_ready;
    awready_seen = axi_awready;
    wready_seen = axi_wready;
    bvalid_seen = axi_bvalid;
    arready_seen = axi_arready;
    rvalid_seen = axi_rvalid;
    bresp_seen = axi_bresp;
    rresp_seen = axi_rresp;
    rdata_seen = axi_rdata;

    -> tick;
  end

  // port rules that hold at every edge
  function automatic void check_ports();
    // check the cfg_clk phase
    if (cfg_phase !== 1'b0 && cfg_phase !== 1'b1) fail("cfg_phase unknown");
    if (cfg_phase === 1'b1) begin
      phase_high_run = phase_high_run + 1;
      phase_low_run = 0;
    end else begin
      phase_low_run = phase_low_run + 1;
      phase_high_run = 0;
    end
    if (phase_high_run > 1) fail("cfg_phase high in two consecutive cycles");
    if (phase_low_run > 2) fail("cfg_phase low in three consecutive cycles");

    // check outputs are known
    if (rsp_ready !== 1'b0 && rsp_ready !== 1'b1) fail("rsp_ready unknown");
    if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      fail("AXI control output unknown");
    if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) fail("axi_bresp unknown while bvalid");
    if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata})) fail("axi_rdata or rresp unknown while rvalid");

    // check AXI outputs move only on cfg_clk edges
    if (!cfg_edge && ({axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_rdata}
        !== {awready_seen, wready_seen, bvalid_seen, bresp_seen, arready_seen, rvalid_seen, rresp_seen, rdata_seen}))
      fail("AXI output changed between cfg_clk edges");
    if (axi_awready !== axi_wready) fail("awready and wready differ");

    // check a response is held until it is taken
    if (cfg_edge && !(cycle >= cfg_reset_start + 2 && cycle <= cfg_reset_end + 4)) begin
      if (bvalid_seen === 1'b1 && axi_bready !== 1'b1 && {axi_bvalid, axi_bresp} !== {1'b1, bresp_seen})
        fail("write response dropped or changed before bready");
      if (rvalid_seen === 1'b1 && axi_rready !== 1'b1 && {axi_rvalid, axi_rresp, axi_rdata} !== {1'b1, rresp_seen, rdata_seen})
        fail("read response dropped or changed before rready");
    end

    // check handshakes have a transaction behind them
    if (b_taken) begin
      if (writes_open == 0) fail("write response with no write outstanding");
      else writes_open = writes_open - 1;
    end
    if (r_taken) begin
      if (reads_open == 0) fail("read response with no read outstanding");
      else reads_open = reads_open - 1;
    end

    // report where rsp_ready moves around a core reset
    if (cycle >= reset_start - 2 && cycle <= reset_end + 40 && rsp_ready !== rsp_ready_seen) begin
      if (rsp_ready === 1'b1) $display("edge %0d: rsp_ready rises, %0d edges after rst_n high", cycle, cycle - reset_end);
      else $display("edge %0d: rsp_ready falls, %0d edges after rst_n low", cycle, cycle - reset_start);
    end

    // check no transfer while the logic behind the port is in reset
    if (cycle >= reset_start + 1 && cycle <= reset_end && rsp_ready === 1'b1)
      fail("rsp_ready high while the response router is in core reset");
    // A transfer taken at the edge before the slave enters reset would lose its response,
    // so ready must already be low after the edge that first samples cfg_rst_n low.
    if (cycle >= cfg_reset_start && cycle <= cfg_reset_end + 2 && {axi_awready, axi_wready, axi_arready} !== 3'b0)
      fail("AXI ready high while the cfg reset is under way");
    if (cycle >= cfg_reset_start + 4 && cycle <= cfg_reset_end + 2 && {axi_bvalid, axi_rvalid} !== 2'b0)
      fail("AXI bvalid or rvalid high during the cfg reset");
  endfunction

  task automatic wait_edge(int edge_number);
    while (cycle < edge_number) @(tick);
  endtask

  task automatic wait_cfg_edge();
    do @(tick); while (!cfg_edge);
  endtask

  // spectrum driver

  fdc_block spec_queue [$];
  fdc_block spec_current = null;
  int spec_beat = 0;
  int spec_first_edge = 0;
  bit spec_driving = 1'b0;
  int spec_previous_last = -1000;
  int spec_noise_from = -1000;
  int spec_noise_until = -1000;
  int spec_abort_edge = -1000;
  int blocks_made = 0;

  // blocks whose last beat is in, waiting for their block start
  fdc_block start_queue [$];

  function automatic logic [95:0] beat_data(fdc_block block, int beat);
    logic [95:0] data;
    int bin;
    int half;
    bin = arrival_bin(beat / 2);
    half = beat % 2;
    for (int i = 0; i < 4; i++) data[24*i +: 24] = block.x[4*half + i][bin];
    return data;
  endfunction

  initial begin
    forever begin
      @(tick);

      // account for the beat sampled at this edge
      if (spec_driving) begin
        if (!spec_taken) spec_current.broken = 1'b1;
        if (spec_beat == 0) spec_first_edge = cycle;
        spec_beat = spec_beat + 1;
        if (spec_beat == BEATS) begin
          spec_current.last_edge = cycle;
          if (!spec_current.broken) start_queue.push_back(spec_current);
          spec_previous_last = cycle;
          spec_current = null;
        end
      end
      spec_driving = 1'b0;

      // drop a block cut by a core reset
      if (spec_current != null && cycle + 1 >= spec_abort_edge && spec_first_edge < spec_abort_edge &&
          spec_beat > 0) begin
        $display("edge %0d: block %0d input cut after %0d beats", cycle, spec_current.number, spec_beat);
        spec_current = null;
      end

      // drive the next edge
      if (cycle + 1 >= spec_noise_from && cycle + 1 <= spec_noise_until) begin
        spec_valid = (random_below(4) != 0);
        spec_data = random96();
      end else begin
        if (spec_current == null && spec_queue.size() > 0) begin
          if (spec_queue[0].start_edge == 0 || spec_queue[0].start_edge <= cycle + 1) begin
            spec_current = spec_queue.pop_front();
            if (spec_current.start_edge != 0 && spec_current.start_edge != cycle + 1)
              fail($sformatf("block %0d started at edge %0d, planned %0d", spec_current.number, cycle + 1,
                             spec_current.start_edge));
            spec_current.back_to_back = (spec_previous_last == cycle);
            spec_beat = 0;
          end
        end
        if (spec_current != null &&
            !(spec_current.gap_permille > 0 && random_below(1000) < spec_current.gap_permille)) begin
          spec_valid = 1'b1;
          spec_data = beat_data(spec_current, spec_beat);
          spec_driving = 1'b1;
        end else begin
          spec_valid = 1'b0;
          spec_data = random96();
        end
      end
    end
  end

  typedef enum int {DATA_RANDOM, DATA_FULL_SCALE, DATA_EXTREME, DATA_SNAPSHOT} data_kind_t;

  function automatic fdc_block make_block(data_kind_t kind);
    fdc_block block;
    int re;
    int im;
    block = new(blocks_made);
    blocks_made = blocks_made + 1;
    for (int t = 0; t < TXS; t++) begin
      for (int b = 0; b < BINS; b++) begin
        case (kind)
          DATA_FULL_SCALE: begin
            re = -2048;
            im = -2048;
          end
          DATA_EXTREME: begin
            re = (random_below(2) == 1) ? 2047 : -2048;
            im = (random_below(2) == 1) ? 2047 : -2048;
          end
          default: begin
            re = random_below(4096) - 2048;
            im = random_below(4096) - 2048;
          end
        endcase
        block.x[t][b] = sample(re, im);
      end
    end
    return block;
  endfunction

  // queue a block to start at the given edge, or at once for 0
  function automatic fdc_block send_block(data_kind_t kind, int start_edge, int gap_permille);
    fdc_block block;
    block = make_block(kind);
    block.start_edge = start_edge;
    block.gap_permille = gap_permille;
    spec_queue.push_back(block);
    return block;
  endfunction

  task automatic wait_block_in(fdc_block block);
    int limit;
    limit = cycle + 4000;
    while (block.last_edge == 0 && cycle < limit) @(tick);
    if (block.last_edge == 0) fail($sformatf("block %0d input never finished", block.number));
  endtask

  // response stream and memory model

  typedef enum int {RSP_IDLE, RSP_RANDOM, RSP_REFRESH, RSP_LIST} rsp_mode_t;

  rsp_mode_t rsp_mode = RSP_IDLE;
  logic [95:0] rsp_list [$];
  int rsp_list_edge [$];
  bit rsp_presented = 1'b0;
  bit rsp_is_refresh = 1'b0;
  logic [95:0] rsp_word = '0;
  int rsp_due = 0;
  bit rsp_flush = 1'b0;
  bit rsp_defer = 1'b0;
  int rsp_pointer = 0;
  int rsp_accepted = 0;
  int rsp_missed_edges = 0;
  rsp_entry_t rsp_log [WORDS][$];
  rsp_entry_t rsp_deferred [$];
  bit reset_word_shown = 1'b1;

  function automatic logic [95:0] current_word(int address);
    if (rsp_log[address].size() == 0) return random96();
    return rsp_log[address][rsp_log[address].size() - 1].data;
  endfunction

  function automatic void log_word(int address, int edge_number, logic [95:0] data);
    rsp_entry_t entry;
    entry.edge_number = 32'(edge_number);
    entry.data = data;
    rsp_log[address].push_back(entry);
  endfunction

  function automatic void accept_word(int edge_number);
    rsp_entry_t entry;
    // a core reset may lose words accepted at its first two edges
    if (edge_number >= reset_start && edge_number <= reset_start + 1) begin
      if (!rsp_is_refresh) fail("bench: a new response word met the start of a core reset");
      $display("edge %0d: response word accepted as the core reset began, may be lost", edge_number);
      return;
    end
    if (edge_number >= reset_start + 2 && edge_number <= reset_end + 1) begin
      fail("response word accepted while the router is in core reset");
      return;
    end
    if (rsp_due != 0 && edge_number != rsp_due) begin
      rsp_missed_edges = rsp_missed_edges + 1;
      $display("edge %0d: response word planned for edge %0d", edge_number, rsp_due);
    end
    rsp_accepted = rsp_accepted + 1;
    if (edge_number > reset_end + 1 && !reset_word_shown) begin
      $display("edge %0d: first response word after the core reset, to %03h", edge_number, rsp_pointer);
      reset_word_shown = 1'b1;
    end
    if (rsp_defer) begin
      entry.edge_number = 32'(edge_number);
      entry.data = rsp_word;
      rsp_deferred.push_back(entry);
    end else begin
      log_word(rsp_pointer, edge_number, rsp_word);
      rsp_pointer = (rsp_pointer + 1) % WORDS;
    end
  endfunction

  initial begin
    forever begin
      @(tick);
      if (rsp_taken) begin
        accept_word(cycle);
        rsp_presented = 1'b0;
      end
      if (cycle == reset_start + 2) rsp_pointer = 0;
      if (rsp_flush) begin
        rsp_presented = 1'b0;
        rsp_flush = 1'b0;
      end

      // present the next word
      if (!rsp_presented) begin
        rsp_due = 0;
        rsp_is_refresh = 1'b0;
        case (rsp_mode)
          RSP_RANDOM: begin
            rsp_word = random96();
            rsp_presented = 1'b1;
          end
          RSP_REFRESH: begin
            rsp_word = current_word(rsp_pointer);
            rsp_is_refresh = 1'b1;
            rsp_presented = 1'b1;
          end
          RSP_LIST: begin
            if (rsp_list.size() > 0 && rsp_list_edge[0] <= cycle + 1) begin
              rsp_word = rsp_list.pop_front();
              rsp_due = rsp_list_edge.pop_front();
              rsp_presented = 1'b1;
            end
          end
          default: ;
        endcase
      end
      rsp_valid = rsp_presented;
      rsp_data = rsp_presented ? rsp_word : random96();
    end
  end

  // queue one word, at the given edge or else at once
  function automatic void queue_word(logic [95:0] data, int edge_number);
    rsp_list.push_back(data);
    rsp_list_edge.push_back(edge_number);
  endfunction

  task automatic wait_words_sent();
    int limit;
    limit = cycle + 20000;
    while ((rsp_list.size() > 0 || rsp_presented) && cycle < limit) @(tick);
    if (rsp_list.size() > 0 || rsp_presented) fail("response words not accepted in time");
  endtask

  task automatic rsp_stop();
    rsp_mode = RSP_IDLE;
    rsp_list.delete();
    rsp_list_edge.delete();
    wait_words_sent();
    repeat (8) @(tick);
  endtask

  // find the word that a bank read at read_edge returns
  function automatic logic [95:0] word_for_read(int address, int read_edge, output bit found);
    int limit;
    logic [95:0] data;
    limit = read_edge - 4;
    found = 1'b0;
    data = 'x;
    for (int i = 0; i < rsp_log[address].size(); i++) begin
      if (int'(rsp_log[address][i].edge_number) <= limit) begin
        data = rsp_log[address][i].data;
        found = 1'b1;
      end
    end
    return data;
  endfunction

  // reference and output check

  fdc_block expect_queue [$];
  link_set_t active_model = '0;
  int commit_edges [$];
  link_set_t commit_sets [$];
  int next_bin = 0;
  int out_latency = -1;
  int block_cycles = 0;
  int previous_first_edge = -1;
  bit previous_back_to_back = 1'b0;

  function automatic logic [127:0] expected_beat(fdc_block block, int k, output bit complete);
    logic [127:0] beat;
    complete = 1'b1;
    for (int r = 0; r < RXS; r++) begin
      int acc_re;
      int acc_im;
      acc_re = 0;
      acc_im = 0;
      for (int p = 0; p < 4; p++) begin
        logic [95:0] word;
        bit found;
        int read_edge;
        read_edge = block.last_edge + 8 + read_cycle(r, p, k);
        word = word_for_read(word_address(r, p, k), read_edge, found);
        if (!found) complete = 1'b0;
        for (int half = 0; half < 2; half++) begin
          int t;
          logic [16:0] link;
          logic [23:0] current;
          logic [23:0] other;
          logic [23:0] x;
          int h_re;
          int h_im;
          int x_re;
          int x_im;
          t = 2 * p + half;
          link = block.links[8 * r + t];
          current = link[16] ? word[48*half + 24 +: 24] : word[48*half +: 24];
          other = link[16] ? word[48*half +: 24] : word[48*half + 24 +: 24];
          h_re = interpolate(signed_12(current[23:12]), signed_12(other[23:12]), int'(link[13:8]));
          h_im = interpolate(signed_12(current[11:0]), signed_12(other[11:0]), int'(link[13:8]));
          x = block.x[t][(k - int'(link[7:0]) + BINS) % BINS];
          x_re = signed_12(x[23:12]);
          x_im = signed_12(x[11:0]);
          acc_re = acc_re + h_re * x_re - h_im * x_im;
          acc_im = acc_im + h_re * x_im + h_im * x_re;
        end
      end
      beat[32*r +: 32] = {round_saturate(acc_re), round_saturate(acc_im)};
    end
    return beat;
  endfunction

  function automatic void start_blocks();
    fdc_block block;
    while (start_queue.size() > 0 && cycle >= start_queue[0].last_edge + 2) begin
      block = start_queue.pop_front();
      // a COMMIT accepted at or before a + 1 loads the active set at a + 2
      if (commit_edges.size() > 0 && commit_edges[0] <= block.last_edge + 1) begin
        active_model = commit_sets[0];
        void'(commit_edges.pop_front());
        void'(commit_sets.pop_front());
        block.committed = 1'b1;
      end
      block.links = active_model;
      expect_queue.push_back(block);
    end
  endfunction

  function automatic void check_out();
    fdc_block block;
    int due;
    int k;
    logic [127:0] expected;
    bit complete;
    bit in_flight;
    in_flight = (cycle > reset_start && cycle <= reset_start + 6);
    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail("out_valid unknown");
      return;
    end
    if (out_valid === 1'b0) begin
      if (expect_queue.size() > 0 && out_latency >= 0 && !in_flight) begin
        block = expect_queue[0];
        due = block.last_edge + out_latency + 8 * (next_bin / 4) + next_bin % 4;
        if (cycle >= due) begin
          fail($sformatf("block %0d bin %0d missing at edge %0d", block.number, next_bin, due));
          advance_bin();
        end
      end
      return;
    end
    if (expect_queue.size() == 0) begin
      fail("out beat with no block due");
      return;
    end
    block = expect_queue[0];
    k = next_bin;
    if (out_latency < 0) begin
      out_latency = cycle - block.last_edge;
      $display("edge %0d: first out beat, %0d edges after the last input beat", cycle, out_latency);
    end
    due = block.last_edge + out_latency + 8 * (k / 4) + k % 4;
    if (cycle != due)
      fail($sformatf("block %0d bin %0d at edge %0d, due at edge %0d", block.number, k, cycle, due));
    if (cycle <= block.last_edge + 10 + 8 * (k / 4))
      fail("bench: out beat before its group's response reads");
    expected = expected_beat(block, k, complete);
    if (!complete) fail($sformatf("bench: block %0d bin %0d needs a response word never written", block.number, k));
    for (int r = 0; r < RXS; r++) begin
      if (out_data[32*r +: 32] !== expected[32*r +: 32])
        fail($sformatf("block %0d bin %0d receiver %0d: expected %08h seen %08h", block.number, k, r,
                       expected[32*r +: 32], out_data[32*r +: 32]));
    end
    beats_checked = beats_checked + 1;
    if (k == 0) begin
      block.first_out_edge = cycle;
      if (block.back_to_back && previous_back_to_back && previous_first_edge >= 0 &&
          cycle - previous_first_edge > block_cycles)
        block_cycles = cycle - previous_first_edge;
      previous_first_edge = cycle;
      previous_back_to_back = 1'b1;
    end
    advance_bin();
  endfunction

  function automatic void advance_bin();
    fdc_block block;
    next_bin = next_bin + 1;
    if (next_bin == BINS) begin
      block = expect_queue.pop_front();
      next_bin = 0;
      blocks_checked = blocks_checked + 1;
      if (block.committed)
        $display("edge %0d: block %0d checked (last input beat at %0d, new active set)", cycle, block.number,
                 block.last_edge);
      else
        $display("edge %0d: block %0d checked (last input beat at %0d)", cycle, block.number, block.last_edge);
    end
  endfunction

  initial begin
    forever begin
      @(tick);
      start_blocks();
      if (watch_on) check_out();

      // core reset: clear the active set, then drop every block in flight
      if (cycle == reset_start + 2) active_model = '0;
      if (cycle == reset_start + 6) begin
        if (expect_queue.size() > 0 && next_bin > 0)
          $display("edge %0d: block %0d cut by the core reset after %0d bins", cycle, expect_queue[0].number,
                   next_bin);
        expect_queue.delete();
        start_queue.delete();
        next_bin = 0;
        previous_back_to_back = 1'b0;
      end
    end
  end

  task automatic wait_idle(int limit_cycles);
    int limit;
    limit = cycle + limit_cycles;
    while ((spec_queue.size() > 0 || spec_current != null || start_queue.size() > 0 || expect_queue.size() > 0) &&
           cycle < limit)
      @(tick);
    if (spec_queue.size() > 0 || spec_current != null || start_queue.size() > 0 || expect_queue.size() > 0)
      fail("blocks still open at the end of the wait");
  endtask

  // AXI4-Lite master

  link_set_t staging = '0;
  bit commit_hook = 1'b0;
  int aw_first_edge = 0;
  int aw_edge = 0;
  int ar_edge = 0;
  int aw_latency = -1;

  // start right after a cfg_clk edge
  task automatic align_cfg();
    if (!(cfg_edge && tick_time == $realtime)) wait_cfg_edge();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int waited;
    align_cfg();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    waited = 0;
    while ((axi_awvalid || axi_wvalid) && waited < 4000) begin
      wait_cfg_edge();
      if (waited == 0) aw_first_edge = cycle;
      waited = waited + 1;
      if (aw_taken) begin
        aw_edge = cycle;
        axi_awvalid = 1'b0;
        axi_awaddr = 12'(random32());
        writes_open = writes_open + 1;
        if (commit_hook) begin
          commit_edges.push_back(cycle);
          commit_sets.push_back(staging);
        end
      end
      if (w_taken) begin
        axi_wvalid = 1'b0;
        axi_wdata = random32();
        axi_wstrb = 4'(random32());
      end
    end
    if (axi_awvalid || axi_wvalid) begin
      fail($sformatf("AXI write to %03h not accepted", address));
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      response = 2'bxx;
      return;
    end
    aw_latency = aw_edge - aw_first_edge;
    waited = 0;
    do begin
      axi_bready = (random_below(4) != 0);
      wait_cfg_edge();
      waited = waited + 1;
    end while (!b_taken && waited < 4000);
    axi_bready = random_below(2) == 1;
    if (!b_taken) begin
      fail($sformatf("AXI write to %03h got no response", address));
      response = 2'bxx;
      return;
    end
    response = b_resp;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    align_cfg();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    waited = 0;
    do begin
      wait_cfg_edge();
      waited = waited + 1;
    end while (!ar_taken && waited < 4000);
    axi_arvalid = 1'b0;
    axi_araddr = 12'(random32());
    if (!ar_taken) begin
      fail($sformatf("AXI read of %03h not accepted", address));
      data = 'x;
      response = 2'bxx;
      return;
    end
    ar_edge = cycle;
    reads_open = reads_open + 1;
    waited = 0;
    do begin
      axi_rready = (random_below(4) != 0);
      wait_cfg_edge();
      waited = waited + 1;
    end while (!r_taken && waited < 4000);
    axi_rready = random_below(2) == 1;
    if (!r_taken) begin
      fail($sformatf("AXI read of %03h got no response", address));
      data = 'x;
      response = 2'bxx;
      return;
    end
    data = r_data;
    response = r_resp;
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("write %03h = %08h strobe %b: response %b, expected %b", address, data, strobe, response,
                     expected));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response || data !== expected)
      fail($sformatf("read %03h: %08h response %b, expected %08h response %b", address, data, response, expected,
                     expected_response));
  endtask

  // write LINK[i] with noise in the unused bits, which must read back 0
  task automatic write_link(int i, logic [16:0] value);
    logic [31:0] data;
    data = random32();
    data[16:0] = value | (17'(random32()) & ~LINK_MASK[16:0]);
    expect_write(ADDR_LINK + 12'(4 * i), data, 4'hf, OKAY);
    staging[i] = data[16:0] & LINK_MASK[16:0];
  endtask

  task automatic write_links(link_set_t links);
    for (int i = 0; i < LINKS; i++) write_link(i, links[i]);
  endtask

  task automatic check_links();
    for (int i = 0; i < LINKS; i++) expect_read(ADDR_LINK + 12'(4 * i), 32'(staging[i]), OKAY);
  endtask

  task automatic commit(logic [1:0] expected);
    commit_hook = (expected == OKAY);
    expect_write(ADDR_COMMIT, 32'h1, 4'hf, expected);
    commit_hook = 1'b0;
  endtask

  // poll COMMIT until PENDING reads 0
  task automatic wait_pending_clear();
    logic [31:0] data;
    logic [1:0] response;
    int limit;
    limit = cycle + 4000;
    do begin
      axi_read(ADDR_COMMIT, data, response);
      if (response !== OKAY || data[31:1] !== '0) fail($sformatf("COMMIT read %08h response %b", data, response));
    end while (data[0] !== 1'b0 && cycle < limit);
    if (data[0] !== 1'b0) fail("PENDING never cleared");
    if (commit_edges.size() > 0) fail("PENDING cleared with no block start after the COMMIT");
  endtask

  task automatic load_pointer(int address);
    expect_write(ADDR_RSP, 32'(address), 4'hf, OKAY);
    rsp_pointer = address;
  endtask

  task automatic check_pointer();
    expect_read(ADDR_RSP, 32'(rsp_pointer), OKAY);
  endtask

  function automatic link_set_t random_links();
    link_set_t links;
    for (int i = 0; i < LINKS; i++) links[i] = link_value(random_below(256), random_below(64), random_below(2));
    return links;
  endfunction

  // stimulus

  logic [31:0] snapshot_salt = 32'h0;

  function automatic logic [23:0] snapshot_sample(int address, int half, int snapshot);
    logic [31:0] mixed;
    mixed = (32'(address * 2 + half) * 32'h9e37_79b1) ^ (32'(snapshot) * 32'h85eb_ca6b) ^ snapshot_salt;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b_3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed[23:0];
  endfunction

  // make a word with snapshot slot0 in S0 and slot1 in S1 of both links
  function automatic logic [95:0] snapshot_word(int address, int slot0, int slot1);
    return {snapshot_sample(address, 1, slot1), snapshot_sample(address, 1, slot0),
            snapshot_sample(address, 0, slot1), snapshot_sample(address, 0, slot0)};
  endfunction

  function automatic logic [95:0] extreme_word();
    logic [95:0] word;
    for (int i = 0; i < 8; i++) word[12*i +: 12] = (random_below(2) == 1) ? 12'h7ff : 12'h800;
    return word;
  endfunction

  // write every response word once, from the current pointer
  task automatic fill_words(data_kind_t kind);
    int address;
    rsp_mode = RSP_LIST;
    for (int i = 0; i < WORDS; i++) begin
      address = (rsp_pointer + i) % WORDS;
      case (kind)
        DATA_FULL_SCALE: queue_word({4{24'h800800}}, 0);
        DATA_EXTREME: queue_word(extreme_word(), 0);
        DATA_SNAPSHOT: queue_word(snapshot_word(address, 0, 1), 0);
        default: queue_word(random96(), 0);
      endcase
    end
    wait_words_sent();
    rsp_mode = RSP_IDLE;
    $display("edge %0d: response memory written", cycle);
  endtask

  task automatic start_up();
    int release_edge;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (20) @(tick);

    // release rst_n, then cfg_rst_n six cfg_clk cycles later
    rst_n = 1'b1;
    release_edge = cycle + 1;
    wait_edge(release_edge);
    repeat (6) wait_cfg_edge();
    cfg_rst_n = 1'b1;
    watch_on = 1'b1;
    repeat (4) wait_cfg_edge();
    if (out_valid !== 1'b0) fail("out_valid not 0 after reset");
    $display("edge %0d: out of reset", cycle);
    expect_read(ADDR_ID, ID_VALUE, OKAY);
  endtask

  // hold rst_n low from edge first_low to the edge before first_high
  task automatic core_reset(int first_low, int first_high);
    int cfg_edges;
    reset_start = first_low;
    reset_end = first_high;
    spec_abort_edge = first_low;
    reset_word_shown = 1'b0;
    wait_edge(first_low - 1);
    rst_n = 1'b0;
    $display("edge %0d: rst_n low", first_low);
    cfg_edges = 0;
    while (cycle < first_high - 1) begin
      @(tick);
      if (cfg_edge) cfg_edges = cfg_edges + 1;
    end
    rst_n = 1'b1;
    wait_edge(first_high);
    $display("edge %0d: rst_n high, %0d cfg_clk edges while it was low", first_high, cfg_edges);
    if (cfg_edges < (first_high - first_low - 1) / 2) fail("cfg_clk stopped during the core reset");
  endtask

  // hold cfg_rst_n low for the given number of cfg_clk cycles
  task automatic cfg_reset(int cycles);
    align_cfg();
    cfg_reset_start = cycle + 2;
    cfg_reset_end = cycle + 2 + 2 * cycles;
    cfg_rst_n = 1'b0;
    $display("edge %0d: cfg_rst_n low", cfg_reset_start);
    repeat (cycles) wait_cfg_edge();
    cfg_rst_n = 1'b1;
    // drop the model state that the cfg reset clears
    staging = '0;
    commit_edges.delete();
    commit_sets.delete();
    $display("edge %0d: cfg_rst_n high", cfg_reset_end);
  endtask

  // runs

  task automatic run_workload();
    link_set_t links;
    start_up();
    write_links(random_links());
    commit(OKAY);
    fill_words(DATA_RANDOM);

    // send ten blocks back to back with the stream running
    rsp_mode = RSP_RANDOM;
    for (int m = 0; m < 10; m++) void'(send_block(DATA_RANDOM, 0, 0));

    // advance the snapshot by weight 63, then the other slot at weight 0
    wait_pending_clear();
    links = staging;
    for (int i = 0; i < LINKS; i++) links[i][13:8] = 6'd63;
    write_links(links);
    commit(OKAY);
    wait_pending_clear();
    $display("edge %0d: weight 63 active", cycle);
    for (int i = 0; i < LINKS; i++) begin
      links[i][13:8] = 6'd0;
      links[i][16] = ~links[i][16];
    end
    write_links(links);
    commit(OKAY);
    wait_pending_clear();
    $display("edge %0d: current slot flipped", cycle);

    wait_idle(8000);
    rsp_stop();
    if (block_cycles == 0) fail("no two back-to-back blocks measured");
    $display("FIGURE block_cycles %0d", block_cycles);
    if (blocks_checked < 10) fail($sformatf("only %0d blocks checked", blocks_checked));
  endtask

  task automatic run_offsets();
    link_set_t links;
    int offsets [6] = '{252, 0, 1, 3, 4, 255};
    start_up();

    // offset 252 on one link, the corner offsets on the next five, random on the rest
    links = random_links();
    for (int i = 0; i < 6; i++) links[i][7:0] = 8'(offsets[i]);
    write_links(links);
    commit(OKAY);
    fill_words(DATA_RANDOM);
    rsp_mode = RSP_RANDOM;
    for (int m = 0; m < 6; m++) void'(send_block(DATA_RANDOM, 0, 0));

    // move the corner offsets to other receivers while blocks run
    wait_pending_clear();
    links = random_links();
    for (int i = 0; i < 6; i++) links[(9 * i + 13) % LINKS][7:0] = 8'(offsets[i]);
    links[31][7:0] = 8'd252;
    write_links(links);
    commit(OKAY);
    wait_pending_clear();
    wait_idle(8000);
    rsp_stop();
    if (blocks_checked < 6) fail($sformatf("only %0d blocks checked", blocks_checked));
  endtask

  task automatic run_full_scale();
    link_set_t links;
    fdc_block block;
    bit complete;
    start_up();

    // every sample and response at (-2048, -2048), weight 0
    links = random_links();
    for (int i = 0; i < LINKS; i++) links[i][13:8] = 6'd0;
    write_links(links);
    commit(OKAY);
    fill_words(DATA_FULL_SCALE);
    block = send_block(DATA_FULL_SCALE, 0, 0);
    void'(send_block(DATA_FULL_SCALE, 0, 0));
    wait_idle(3000);
    if (block.links != staging) fail("bench: full-scale block not on the committed set");
    if (expected_beat(block, 17, complete) !== {4{32'h0000_7fff}}) fail("bench: full-scale reference is not 0, 32767");

    // extreme values with random weights
    write_links(random_links());
    commit(OKAY);
    fill_words(DATA_EXTREME);
    void'(send_block(DATA_EXTREME, 0, 0));
    void'(send_block(DATA_EXTREME, 0, 0));
    wait_idle(3000);
    if (blocks_checked < 4) fail($sformatf("only %0d blocks checked", blocks_checked));
  endtask

  task automatic run_commit_edge();
    fdc_block first;
    fdc_block second;
    int planned;
    int present_edge;
    int last_edge;
    link_set_t links;
    logic [31:0] data;
    logic [1:0] response;
    start_up();
    write_links(random_links());
    commit(OKAY);
    fill_words(DATA_RANDOM);
    void'(send_block(DATA_RANDOM, 0, 0));
    wait_pending_clear();
    if (aw_latency < 0) fail("bench: no AXI write latency measured");
    $display("edge %0d: AXI write accepted %0d edges after it is first sampled", cycle, aw_latency);

    // COMMIT handshake at a - 1, a, a + 1, a + 2 against the last beat a of a block
    for (int delta = -1; delta <= 2; delta++) begin
      for (int j = 0; j < 8; j++) write_link(random_below(LINKS), link_value(random_below(256), random_below(64),
                                                                            random_below(2)));
      align_cfg();
      present_edge = cycle + 2 * 270;
      planned = present_edge + 2 + aw_latency;
      last_edge = planned - delta;
      first = send_block(DATA_RANDOM, last_edge - BEATS + 1, 0);
      second = send_block(DATA_RANDOM, 0, 0);
      wait_edge(present_edge);
      commit(OKAY);
      if (aw_edge != planned) fail($sformatf("bench: COMMIT accepted at %0d, planned %0d", aw_edge, planned));
      wait_idle(3000);
      if (first.last_edge != last_edge) fail("bench: block did not end at its planned edge");
      $display("edge %0d: COMMIT at a%s%0d applied to block %0d", cycle, delta < 0 ? "" : "+", delta,
               first.committed ? first.number : second.number);
      if (first.committed != (delta <= 1) || second.committed != (delta > 1)) fail("bench: commit rule not followed");
      wait_pending_clear();
    end

    // LINK and COMMIT while PENDING
    write_link(3, link_value(17, 5, 1));
    commit(OKAY);
    expect_read(ADDR_COMMIT, 32'h1, OKAY);
    expect_write(ADDR_LINK + 12'(4 * 3), 32'h0001_2345, 4'hf, SLVERR);
    expect_write(ADDR_LINK + 12'(4 * 20), 32'h0000_0a0a, 4'hf, SLVERR);
    expect_write(ADDR_COMMIT, 32'h1, 4'hf, SLVERR);
    check_links();
    expect_read(ADDR_COMMIT, 32'h1, OKAY);
    void'(send_block(DATA_RANDOM, 0, 0));
    wait_pending_clear();
    wait_idle(3000);

    // cfg reset between COMMIT and the block start drops the COMMIT
    write_links(random_links());
    commit(OKAY);
    expect_read(ADDR_COMMIT, 32'h1, OKAY);
    links = active_model;
    cfg_reset(3);
    expect_read(ADDR_COMMIT, 32'h0, OKAY);
    check_links();
    first = send_block(DATA_RANDOM, 0, 0);
    wait_idle(3000);
    if (first.committed || first.links != links) fail("bench: dropped COMMIT still in the model");
    axi_read(ADDR_COMMIT, data, response);
    if (data !== 32'h0) fail("PENDING set after a cfg reset");
    if (blocks_checked < 11) fail($sformatf("only %0d blocks checked", blocks_checked));
  endtask

  task automatic run_rsp_timing();
    int start;
    int last;
    int read_edge;
    int edge_number;
    int address;
    logic [95:0] mask;
    fdc_block blocks [4];
    start_up();
    write_links(random_links());
    commit(OKAY);
    fill_words(DATA_RANDOM);
    mask = {12{8'h0f}};

    // plan block 0 and the words of receiver 1, pair 2 around their reads
    start = cycle + 300;
    last = start + BEATS - 1;
    load_pointer(word_address(1, 2, 0));
    rsp_mode = RSP_LIST;
    for (int k = 0; k < BINS; k++) begin
      read_edge = last + 8 + read_cycle(1, 2, k);
      if ((k / 4) % 2 == 0) edge_number = read_edge - 7 + k % 4;
      else edge_number = read_edge - 3 + k % 4;
      queue_word(random96(), edge_number);
    end
    blocks[0] = send_block(DATA_RANDOM, start, 0);
    for (int m = 1; m < 4; m++) blocks[m] = send_block(DATA_RANDOM, 0, 0);
    $display("edge %0d: words at R-7..R-4 and R-3..R for receiver 1, pair 2", cycle);
    wait_words_sent();
    if (rsp_missed_edges > 0) fail($sformatf("%0d response words missed their planned edge", rsp_missed_edges));

    // stream other words of receiver 3 into the odd slots while block 1 is read
    rsp_mode = RSP_IDLE;
    load_pointer(word_address(3, 1, 0));
    rsp_mode = RSP_RANDOM;
    repeat (256) @(tick);
    rsp_stop();

    // write one word twice with disjoint bits before its read in block 2
    address = word_address(2, 1, 100);
    load_pointer(address);
    rsp_mode = RSP_LIST;
    queue_word(random96() & mask, 0);
    wait_words_sent();
    rsp_mode = RSP_IDLE;
    load_pointer(address);
    rsp_mode = RSP_LIST;
    queue_word(random96() & ~mask, 0);
    wait_words_sent();
    rsp_mode = RSP_IDLE;

    // and another twice, the second time just after its read in block 2
    address = word_address(0, 3, 200);
    load_pointer(address);
    rsp_mode = RSP_LIST;
    queue_word(random96() & ~mask, 0);
    wait_words_sent();
    rsp_mode = RSP_IDLE;
    load_pointer(address);
    wait_block_in(blocks[2]);
    read_edge = blocks[2].last_edge + 8 + read_cycle(0, 3, 200);
    if (cycle + 2 > read_edge - 3) fail("bench: too late for the word after the read");
    rsp_missed_edges = 0;
    rsp_mode = RSP_LIST;
    queue_word(random96() & mask, read_edge - 3);
    wait_words_sent();
    if (rsp_missed_edges > 0) fail("the word after the read missed its planned edge");
    rsp_mode = RSP_IDLE;
    wait_idle(3000);
    if (blocks_checked < 4) fail($sformatf("only %0d blocks checked", blocks_checked));
  endtask

  task automatic run_snapshot();
    link_set_t links;
    start_up();

    // start with snapshot 0 in S0, snapshot 1 in S1 and slot 0 current
    links = random_links();
    for (int i = 0; i < LINKS; i++) links[i][16] = 1'b0;
    write_links(links);
    commit(OKAY);
    fill_words(DATA_SNAPSHOT);
    for (int m = 0; m < 16; m++) void'(send_block(DATA_RANDOM, 0, 0));
    wait_pending_clear();

    // raise the weight to 63, then flip the slot at weight 0
    for (int i = 0; i < LINKS; i++) links[i][13:8] = 6'd63;
    write_links(links);
    commit(OKAY);
    wait_pending_clear();
    for (int i = 0; i < LINKS; i++) begin
      links[i][13:8] = 6'd0;
      links[i][16] = 1'b1;
    end
    write_links(links);
    commit(OKAY);
    wait_pending_clear();
    $display("edge %0d: slot 1 current, rewriting slot 0", cycle);

    // rewrite S0 with snapshot 2 while blocks run
    rsp_mode = RSP_LIST;
    for (int i = 0; i < WORDS; i++) queue_word(snapshot_word((rsp_pointer + i) % WORDS, 2, 1), 0);
    wait_words_sent();
    rsp_mode = RSP_IDLE;

    // interpolate towards the new snapshot
    for (int i = 0; i < LINKS; i++) links[i][13:8] = 6'(random_below(64));
    write_links(links);
    commit(OKAY);
    wait_pending_clear();
    $display("edge %0d: interpolating towards the new snapshot", cycle);
    wait_idle(9000);
    if (blocks_checked < 16) fail($sformatf("only %0d blocks checked", blocks_checked));
  endtask

  task automatic run_axi_map();
    logic [31:0] data;
    logic [31:0] old;
    logic [1:0] response;
    int write_edge;
    int read_delay;
    int write_delay;
    fdc_block gapped [4];
    logic [11:0] unmapped [7] = '{12'h00c, 12'h010, 12'h0fc, 12'h180, 12'h1fc, 12'h800, 12'hffc};
    start_up();

    // identity and field masks
    expect_write(ADDR_ID, 32'h0, 4'hf, SLVERR);
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    expect_write(ADDR_LINK + 12'd4, 32'hffff_ffff, 4'hf, OKAY);
    staging[1] = LINK_MASK[16:0];
    expect_read(ADDR_LINK + 12'd4, LINK_MASK, OKAY);
    for (int i = 0; i < LINKS; i++) write_link(i, link_value(random_below(256), random_below(64), random_below(2)));
    check_links();
    expect_write(ADDR_COMMIT, 32'hffff_fffe, 4'hf, OKAY);
    expect_read(ADDR_COMMIT, 32'h0, OKAY);
    expect_write(ADDR_RSP, 32'hffff_f123, 4'hf, OKAY);
    rsp_pointer = 'h123;
    check_pointer();
    $display("edge %0d: register fields checked", cycle);

    // partial strobes
    for (int strobe = 0; strobe < 15; strobe++) begin
      expect_write(ADDR_LINK + 12'd20, random32(), 4'(strobe), SLVERR);
      expect_write(ADDR_COMMIT, 32'h1, 4'(strobe), SLVERR);
      expect_write(ADDR_RSP, random32(), 4'(strobe), SLVERR);
    end
    expect_read(ADDR_LINK + 12'd20, 32'(staging[5]), OKAY);
    expect_read(ADDR_COMMIT, 32'h0, OKAY);
    check_pointer();

    // unmapped addresses
    for (int i = 0; i < 7; i++) begin
      expect_write(unmapped[i], random32(), 4'hf, DECERR);
      expect_write(unmapped[i], random32(), 4'h3, DECERR);
      expect_read(unmapped[i], 32'h0, DECERR);
    end

    // low address bits are ignored
    expect_write(ADDR_LINK + 12'd11, 32'h0001_0203, 4'hf, OKAY);
    staging[2] = 17'h1_0203;
    expect_read(ADDR_LINK + 12'd9, 32'h0001_0203, OKAY);
    expect_read(ADDR_ID + 12'd3, ID_VALUE, OKAY);
    $display("edge %0d: responses checked", cycle);

    // read and write of one address at one edge
    read_delay = 0;
    write_delay = 0;
    for (int i = 0; i < 3; i++) begin
      old = 32'(staging[9]);
      data = 32'(link_value(random_below(256), random_below(64), random_below(2)));
      align_cfg();
      fork
        begin
          repeat (write_delay) wait_cfg_edge();
          expect_write(ADDR_LINK + 12'd36, data, 4'hf, OKAY);
        end
        begin
          repeat (read_delay) wait_cfg_edge();
          expect_read(ADDR_LINK + 12'd36, old, OKAY);
        end
      join
      staging[9] = data[16:0];
      $display("edge %0d: write accepted at %0d, read at %0d", cycle, aw_edge, ar_edge);
      if (aw_edge == ar_edge) break;
      if (i == 2) fail("no read and write accepted at one edge");
      // line the handshakes up next time
      if (aw_edge > ar_edge) read_delay = read_delay + (aw_edge - ar_edge) / 2;
      else write_delay = write_delay + (ar_edge - aw_edge) / 2;
    end
    expect_read(ADDR_LINK + 12'd36, 32'(staging[9]), OKAY);

    // back-to-back writes and reads, also side by side
    write_edge = cycle;
    for (int i = 0; i < 8; i++) write_link(i, link_value(random_below(256), random_below(64), random_below(2)));
    for (int i = 0; i < 8; i++) expect_read(ADDR_LINK + 12'(4 * i), 32'(staging[i]), OKAY);
    fork
      for (int i = 8; i < 16; i++) write_link(i, link_value(random_below(256), random_below(64), random_below(2)));
      for (int i = 16; i < 24; i++) expect_read(ADDR_LINK + 12'(4 * i), 32'(staging[i]), OKAY);
    join
    $display("edge %0d: back-to-back transfers took %0d edges", cycle, cycle - write_edge);
    check_links();

    // pointer wraps from 4095 to 0
    load_pointer('hffe);
    rsp_mode = RSP_LIST;
    for (int i = 0; i < 3; i++) queue_word(random96(), 0);
    wait_words_sent();
    rsp_mode = RSP_IDLE;
    repeat (8) @(tick);
    check_pointer();

    // input with idle cycles at about 553 cycles a block
    fill_words(DATA_RANDOM);
    commit(OKAY);
    rsp_mode = RSP_RANDOM;
    for (int m = 0; m < 4; m++) gapped[m] = send_block(DATA_RANDOM, 0, 74);
    wait_idle(6000);
    rsp_stop();
    $display("edge %0d: blocks with gaps checked, %0d edges a block", cycle,
             (gapped[3].last_edge - gapped[0].last_edge) / 3);
    if (blocks_checked < 4) fail($sformatf("only %0d blocks checked", blocks_checked));
  endtask

  // keep AXI reads of the staging set going until stopped
  bit reader_run = 1'b0;
  bit reader_done = 1'b1;

  task automatic read_links_loop();
    int i;
    i = 0;
    reader_done = 1'b0;
    while (reader_run) begin
      expect_read(ADDR_LINK + 12'(4 * i), 32'(staging[i]), OKAY);
      i = (i + 1) % LINKS;
    end
    reader_done = 1'b1;
  endtask

  task automatic stop_reader();
    reader_run = 1'b0;
    while (!reader_done) @(tick);
  endtask

  // offer a write while the RSP_ADDR response is held back, which must wait for that response
  int load_answer_edge = 0;

  task automatic offer_second_write();
    bit answered;
    int waited;
    while (writes_open == 0) @(tick);
    align_cfg();
    axi_awvalid = 1'b1;
    axi_awaddr = 12'h00c;
    axi_wvalid = 1'b1;
    axi_wdata = random32();
    axi_wstrb = 4'hf;
    answered = 1'b0;
    waited = 0;
    do begin
      wait_cfg_edge();
      waited = waited + 1;
      if (aw_taken && !answered) fail("write accepted while the RSP_ADDR response was outstanding");
      if (b_taken) begin
        answered = 1'b1;
        load_answer_edge = cycle;
      end
    end while (!aw_taken && waited < 4000);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (!aw_taken) begin
      fail("write after RSP_ADDR not accepted");
      return;
    end
    writes_open = writes_open + 1;
    $display("edge %0d: next write accepted after the RSP_ADDR response", cycle);
    do begin
      axi_bready = (random_below(4) != 0);
      wait_cfg_edge();
      waited = waited + 1;
    end while (!b_taken && waited < 4000);
    if (!b_taken || b_resp !== DECERR) fail("write after RSP_ADDR not answered with DECERR");
  endtask

  task automatic run_core_reset(bit late);
    fdc_block blocks [3];
    fdc_block restarted [3];
    int first_low;
    int first_high;
    int first_beat;
    int load_address;
    start_up();
    write_links(random_links());
    commit(OKAY);
    fill_words(DATA_RANDOM);
    rsp_mode = RSP_RANDOM;
    for (int m = 0; m < 3; m++) blocks[m] = send_block(DATA_RANDOM, 0, 0);
    wait_pending_clear();
    write_links(random_links());
    if (late) begin
      // leave a COMMIT pending across the reset
      wait_block_in(blocks[1]);
      wait_edge(blocks[1].last_edge + 100);
      commit(OKAY);
    end

    // keep reading the staging set through the reset
    reader_run = 1'b1;
    fork
      read_links_loop();
    join_none

    // cut block 2 input and block 1 output, with noise on spec_ while rst_n is low
    wait_block_in(blocks[1]);
    first_low = blocks[1].last_edge + 300;
    first_high = first_low + (late ? 40 : 12);

    // release on a cfg_clk edge here and between two in the late run, which lengthens a cfg_clk cycle
    align_cfg();
    if (((first_high - cycle) % 2 == 1) != late) first_high = first_high + 1;
    first_beat = late ? first_high + 1 : first_high;
    wait_edge(first_low - 40);
    rsp_mode = RSP_REFRESH;
    rsp_flush = 1'b1;
    spec_noise_from = first_low;
    spec_noise_until = first_high - 1;
    for (int m = 0; m < 3; m++) restarted[m] = send_block(DATA_RANDOM, m == 0 ? first_beat : 0, 0);
    fork
      core_reset(first_low, first_high);
      begin
        wait_edge(first_low + 4);
        rsp_mode = late ? RSP_IDLE : RSP_RANDOM;
        rsp_flush = 1'b1;
        if (late) begin
          // load the pointer while rst_n is low
          stop_reader();
          expect_read(ADDR_COMMIT, 32'h1, OKAY);
          load_address = 1000 + random_below(2000);
          fork
            expect_write(ADDR_RSP, 32'(load_address), 4'hf, OKAY);
            offer_second_write();
          join
          $display("edge %0d: RSP_ADDR write answered at %0d", cycle, load_answer_edge);
          if (load_answer_edge <= first_high) fail("RSP_ADDR write answered before the core reset ended");
          rsp_pointer = load_address;
          rsp_mode = RSP_RANDOM;
        end
      end
    join
    stop_reader();

    // the staging set and PENDING survive
    check_links();
    if (late) begin
      expect_read(ADDR_COMMIT, 32'h1, OKAY);
    end else begin
      // commit only after the first block has started on the cleared set
      expect_read(ADDR_COMMIT, 32'h0, OKAY);
      wait_block_in(restarted[0]);
      wait_edge(restarted[0].last_edge + 4);
      commit(OKAY);
    end
    wait_pending_clear();
    wait_idle(4000);
    rsp_stop();
    check_pointer();
    if (!late && restarted[0].links != '0) fail("bench: first block after the reset not on the cleared set");
    if (late && !restarted[0].committed) fail("bench: pending COMMIT not applied after the reset");
    if (!late && !restarted[1].committed) fail("bench: COMMIT after the reset not applied to the second block");
    if (blocks_checked < 4) fail($sformatf("only %0d blocks checked", blocks_checked));
  endtask

  task automatic run_cfg_reset();
    fdc_block blocks [5];
    logic [31:0] data;
    int offer_edge;
    start_up();
    write_links(random_links());
    commit(OKAY);
    fill_words(DATA_RANDOM);
    rsp_mode = RSP_RANDOM;
    for (int m = 0; m < 5; m++) blocks[m] = send_block(DATA_RANDOM, 0, 0);
    wait_pending_clear();

    // COMMIT right after block 1 starts, then a cfg reset before block 2 starts
    write_links(random_links());
    wait_block_in(blocks[1]);
    wait_edge(blocks[1].last_edge + 10);
    commit(OKAY);
    wait_edge(blocks[1].last_edge + 60);
    data = 32'(link_value(77, 33, 1));
    fork
      cfg_reset(4);
      begin
        // offer a write during the reset and hold it
        repeat (3) wait_cfg_edge();
        offer_edge = cycle;
        expect_write(ADDR_LINK + 12'd28, data, 4'hf, OKAY);
        if (aw_edge <= cfg_reset_end) fail("AXI write accepted during the cfg reset");
      end
      begin
        // and a read from the first cfg_clk cycle after the release
        wait_edge(cfg_reset_end);
        expect_read(ADDR_COMMIT, 32'h0, OKAY);
      end
    join
    staging[7] = data[16:0];
    $display("edge %0d: write offered at %0d accepted at %0d, read accepted at %0d, release at %0d", cycle,
             offer_edge, aw_edge, ar_edge, cfg_reset_end);
    check_links();
    wait_idle(4000);
    rsp_stop();
    check_pointer();
    if (blocks[2].committed) fail("bench: dropped COMMIT applied");
    if (blocks_checked < 5) fail($sformatf("only %0d blocks checked", blocks_checked));
  endtask

  task automatic run_rsp_load();
    int words_before;
    int words_after;
    int final_pointer;
    int start_pointer;
    int load_address;
    logic [31:0] data;
    logic [1:0] response;
    start_up();
    write_links(random_links());
    commit(OKAY);
    fill_words(DATA_RANDOM);

    // load the pointer while words stream in
    for (int trial = 0; trial < 6; trial++) begin
      start_pointer = rsp_pointer;
      rsp_deferred.delete();
      rsp_defer = 1'b1;
      rsp_mode = RSP_RANDOM;
      repeat (20 + trial) @(tick);
      load_address = (start_pointer + 1500 + random_below(1000)) % WORDS;
      expect_write(ADDR_RSP, 32'(load_address), 4'hf, OKAY);
      repeat (5 + trial) @(tick);
      rsp_stop();
      axi_read(ADDR_RSP, data, response);
      final_pointer = int'(data[11:0]);
      words_after = (final_pointer - load_address + WORDS) % WORDS;
      words_before = rsp_deferred.size() - words_after;
      $display("edge %0d: load %03h, %0d words before it and %0d after", cycle, load_address, words_before, words_after);
      if (words_before < 0 || words_after < 1 || response !== OKAY) begin
        fail($sformatf("pointer %03h words_after a load of %03h and %0d words", final_pointer, load_address,
                       rsp_deferred.size()));
        words_before = 0;
      end
      for (int i = 0; i < rsp_deferred.size(); i++) begin
        if (i < words_before)
          log_word((start_pointer + i) % WORDS, int'(rsp_deferred[i].edge_number), rsp_deferred[i].data);
        else
          log_word((load_address + i - words_before) % WORDS, int'(rsp_deferred[i].edge_number), rsp_deferred[i].data);
      end
      rsp_defer = 1'b0;
      rsp_pointer = final_pointer;
    end

    // check every word through the outputs
    rsp_mode = RSP_RANDOM;
    for (int m = 0; m < 3; m++) void'(send_block(DATA_RANDOM, 0, 0));
    wait_idle(4000);
    rsp_stop();
    check_pointer();
    if (blocks_checked < 3) fail($sformatf("only %0d blocks checked", blocks_checked));
  endtask

  task automatic run_reset_pulse();
    fdc_block blocks [3];
    int first_low;
    start_up();
    write_links(random_links());
    commit(OKAY);
    fill_words(DATA_RANDOM);
    rsp_mode = RSP_RANDOM;
    for (int m = 0; m < 3; m++) blocks[m] = send_block(DATA_RANDOM, 0, 0);
    wait_pending_clear();

    // rst_n low for one cycle while beats go in and out
    wait_block_in(blocks[1]);
    first_low = blocks[1].last_edge + 200;
    wait_edge(first_low - 40);
    rsp_mode = RSP_REFRESH;
    rsp_flush = 1'b1;
    spec_noise_from = first_low;
    spec_noise_until = first_low;
    for (int m = 0; m < 2; m++) void'(send_block(DATA_RANDOM, m == 0 ? first_low + 1 : 0, 0));
    fork
      core_reset(first_low, first_low + 1);
      begin
        wait_edge(first_low + 3);
        rsp_mode = RSP_RANDOM;
        rsp_flush = 1'b1;
      end
    join
    write_links(random_links());
    commit(OKAY);
    wait_idle(4000);
    rsp_stop();
    check_pointer();
    wait_pending_clear();

    // cfg_rst_n low for one cfg_clk cycle with a COMMIT pending, then an access at once
    commit(OKAY);
    cfg_reset(1);
    write_link(3, link_value(9, 60, 1));
    expect_read(ADDR_COMMIT, 32'h0, OKAY);
    check_links();

    // again with a write and a read offered at the edge that first samples cfg_rst_n low
    fork
      cfg_reset(1);
      write_link(4, link_value(200, 7, 0));
      expect_read(ADDR_LINK + 12'd12, 32'h0, OKAY);
    join
    $display("edge %0d: write and read offered at %0d accepted at %0d and %0d", cycle, cfg_reset_start, aw_edge,
             ar_edge);
    check_links();
    commit(OKAY);
    void'(send_block(DATA_RANDOM, 0, 0));
    wait_pending_clear();
    wait_idle(3000);
    if (blocks_checked < 4) fail($sformatf("only %0d blocks checked", blocks_checked));
  endtask

  // watchdog and run selection

  int watchdog_cycles = 60000;

  initial begin
    forever begin
      @(tick);
      if (cycle >= watchdog_cycles) begin
        $display("ERROR watchdog: run still going at edge %0d", cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    int seed;
    logic [63:0] mixed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // seed the generator from the run name and seed
    mixed = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    for (int i = 0; i < test_name.len(); i++) mixed = (mixed ^ 64'(test_name[i])) * 64'h0000_0100_0000_01b3;
    rng_state = (mixed == 0) ? 64'h1 : mixed;
    snapshot_salt = random32();

    errors = 0;
    beats_checked = 0;
    blocks_checked = 0;
    $display("fdc_tb: run %s, seed %0d, clock %0d ps", test_name, seed, high_ps + low_ps);

    case (test_name)
      "workload": run_workload();
      "core_reset": run_core_reset(1'b0);
      "core_reset_late": run_core_reset(1'b1);
      "cfg_reset": run_cfg_reset();
      "offsets": run_offsets();
      "full_scale": run_full_scale();
      "commit_edge": run_commit_edge();
      "rsp_timing": run_rsp_timing();
      "snapshot": run_snapshot();
      "axi_map": run_axi_map();
      "rsp_load": run_rsp_load();
      "reset_pulse": run_reset_pulse();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    repeat (20) @(tick);
    $display("fdc_tb: %0d blocks and %0d out beats checked, %0d response words sent, %0d edges", blocks_checked,
             beats_checked, rsp_accepted, cycle);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
