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
  logic [31:0] id_value = ID_VALUE;

  // A verdict that sums up a run is printed even past the limit.
  function automatic void fail(string message, bit always_shown = 1'b0);
    errors = errors + 1;
    if (errors <= 40 || always_shown) $display("ERROR edge %0d (%0t): %s", cycle, $realtime, message);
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
    // rsp_ready driven at e0 is sampled at e0 + 1, the first edge that must refuse a word
    if (cycle >= reset_start && cycle <= reset_end && rsp_ready === 1'b1)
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
  // 1 to drive the beat sampled at the abort edge too, which the core reset drops
  bit spec_cut_late = 1'b0;
  int blocks_made = 0;

  // blocks whose last beat is in, waiting for their block start
  fdc_block start_queue [$];

  function automatic logic [95:0] beat_data(fdc_block block, int beat);
    logic [95:0] data;
    int bin;
    int half;
    bin = arrival_bin(beat / 2);
    half = beat % 2;
    /* verilator unroll_disable */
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
      if (spec_current != null && cycle + 1 >= spec_abort_edge + spec_cut_late && spec_first_edge < spec_abort_edge &&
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
        if (spec_current != null && spec_beat == spec_current.hold_beat &&
            spec_current.held < spec_current.hold_cycles) begin
          spec_current.held = spec_current.held + 1;
          spec_valid = 1'b0;
          spec_data = random96();
        end else if (spec_current != null &&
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
    /* verilator unroll_disable */
    for (int t = 0; t < TXS; t++) begin
      /* verilator unroll_disable */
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

  // words accepted at e0, which the core reset must lose
  // lost_state is 0 while open, 1 once a block has shown the word lost, and 2
  // when a later word overwrote its address before any read.
  int lost_address [$];
  int lost_state [$];
  rsp_entry_t lost_words [$];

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
    // keep a word accepted at e0 out of the log, since the reset loses it
    // A deferred word's address is set by the run that deferred it.
    if (edge_number == reset_start) begin
      entry.edge_number = 32'(edge_number);
      entry.data = rsp_word;
      lost_words.push_back(entry);
      lost_address.push_back(rsp_defer ? -1 : rsp_pointer);
      lost_state.push_back(0);
      if (rsp_defer)
        $display("edge %0d: response word accepted at e0, must be lost", edge_number);
      else
        $display("edge %0d: response word accepted at e0, to %03h, must be lost", edge_number, rsp_pointer);
      return;
    end
    if (edge_number >= reset_start + 1 && edge_number <= reset_end + 1) begin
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
        case (rsp_mode)
          RSP_RANDOM: begin
            rsp_word = random96();
            rsp_presented = 1'b1;
          end
          RSP_REFRESH: begin
            // offer a new word at e0, so that the output shows whether it was lost
            if (cycle + 1 == reset_start) begin
              rsp_word = ~current_word(rsp_pointer);
            end else begin
              rsp_word = current_word(rsp_pointer);
            end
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
    /* verilator unroll_disable */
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
  phase_set_t phase_model = '0;
  phase_set_t reset_phase = '0;
  int blocks_since_reset = 0;
  link_set_t previous_links = '0;

  // offset steps 3 to 4 [0] and 4 to 3 [1] of a corrected link, at even [0] and odd [1] blocks
  int steps_seen [2][2] = '{'{0, 0}, '{0, 0}};
  int negated_blocks = 0;
  int commit_edges [$];
  link_set_t commit_sets [$];
  int next_bin = 0;
  int out_latency = -1;
  int block_cycles = 0;
  int previous_first_edge = -1;
  bit previous_back_to_back = 1'b0;

  // receiver 0 beats of the blocks of a phase track, from block number track_first on
  localparam int TRACK_BLOCKS = 8;
  logic [31:0] track_beats [TRACK_BLOCKS][BINS];
  int track_first = -1;

  function automatic logic [127:0] expected_beat(fdc_block block, int k, output bit complete);
    logic [127:0] beat;
    complete = 1'b1;
    /* verilator unroll_disable */
    for (int r = 0; r < RXS; r++) begin
      int acc_re;
      int acc_im;
      acc_re = 0;
      acc_im = 0;
      /* verilator unroll_disable */
      for (int p = 0; p < 4; p++) begin
        logic [95:0] word;
        bit found;
        int read_edge;
        read_edge = block.last_edge + 8 + read_cycle(r, p, k);
        word = word_for_read(word_address(r, p, k), read_edge, found);
        if (!found) complete = 1'b0;
        /* verilator unroll_disable */
        for (int half = 0; half < 2; half++) begin
          int t;
          link_t link;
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
          if (negated(link, block.phase[8 * r + t])) begin
            acc_re = acc_re - (h_re * x_re - h_im * x_im);
            acc_im = acc_im - (h_re * x_im + h_im * x_re);
          end else begin
            acc_re = acc_re + h_re * x_re - h_im * x_im;
            acc_im = acc_im + h_re * x_im + h_im * x_re;
          end
        end
      end
      beat[32*r +: 32] = {round_saturate(acc_re), round_saturate(acc_im)};
    end
    return beat;
  endfunction

  // judge each open word of e0 at the first beat that reads its address
  function automatic void judge_lost(fdc_block block, int k, logic [127:0] expected);
    /* verilator unroll_disable */
    foreach (lost_words[i]) begin
      int address;
      int r;
      int limit;
      bit newer;
      bit complete;
      logic [127:0] with_word;
      address = lost_address[i];
      if (lost_state[i] != 0 || address < 0 || address % BINS != k) continue;
      r = address / 1024;
      limit = block.last_edge + 8 + read_cycle(r, (address / BINS) % 4, k) - 4;
      if (int'(lost_words[i].edge_number) > limit) continue;
      newer = 1'b0;
      /* verilator unroll_disable */
      for (int j = 0; j < rsp_log[address].size(); j++) begin
        if (int'(rsp_log[address][j].edge_number) > int'(lost_words[i].edge_number) &&
            int'(rsp_log[address][j].edge_number) <= limit)
          newer = 1'b1;
      end
      if (newer) begin
        lost_state[i] = 2;
        $display("edge %0d: word accepted at e0 %0d overwritten at %03h before block %0d read it", cycle,
                 lost_words[i].edge_number, address, block.number);
        continue;
      end

      // what the beat would be had the word been written
      rsp_log[address].push_back(lost_words[i]);
      with_word = expected_beat(block, k, complete);
      void'(rsp_log[address].pop_back());
      if (with_word[32*r +: 32] === expected[32*r +: 32]) begin
        fail($sformatf("bench: block %0d bin %0d receiver %0d does not depend on the word at %03h", block.number, k, r,
                       address));
        lost_state[i] = 2;
        continue;
      end
      lost_state[i] = 1;
      if (out_data[32*r +: 32] === with_word[32*r +: 32])
        fail($sformatf("word accepted at e0 %0d written to %03h: block %0d bin %0d receiver %0d reads %08h, expected %08h",
                       lost_words[i].edge_number, address, block.number, k, r, out_data[32*r +: 32],
                       expected[32*r +: 32]));
      else
        $display("edge %0d: word accepted at e0 %0d to %03h lost, block %0d bin %0d reads the word before it", cycle,
                 lost_words[i].edge_number, address, block.number, k);
    end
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

      // update the phase bits from the set that the block start loads
      phase_model = next_phase(phase_model, active_model, blocks_since_reset);
      block.links = active_model;
      block.phase = phase_model;
      block.index = blocks_since_reset;
      blocks_since_reset = blocks_since_reset + 1;
      count_steps(block);
      expect_queue.push_back(block);
    end
  endfunction

  function automatic void check_out();
    fdc_block block;
    int due;
    int k;
    logic [127:0] expected;
    bit complete;
    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail("out_valid unknown");
      return;
    end
    if (out_valid === 1'b0) begin
      if (expect_queue.size() > 0 && out_latency >= 0) begin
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
    /* verilator unroll_disable */
    for (int r = 0; r < RXS; r++) begin
      if (out_data[32*r +: 32] !== expected[32*r +: 32])
        fail($sformatf("block %0d bin %0d receiver %0d: expected %08h seen %08h", block.number, k, r,
                       expected[32*r +: 32], out_data[32*r +: 32]));
    end
    judge_lost(block, k, expected);
    if (track_first >= 0 && block.number >= track_first && block.number < track_first + TRACK_BLOCKS)
      track_beats[block.number - track_first][k] = out_data[31:0];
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
    string notes;
    next_bin = next_bin + 1;
    if (next_bin == BINS) begin
      block = expect_queue.pop_front();
      next_bin = 0;
      blocks_checked = blocks_checked + 1;
      notes = "";
      if (block.committed) notes = ", new active set";
      if (negated_links(block) > 0) notes = $sformatf("%s, %0d links negated", notes, negated_links(block));
      $display("edge %0d: block %0d checked (last input beat at %0d%s)", cycle, block.number, block.last_edge, notes);
    end
  endfunction

  function automatic int negated_links(fdc_block block);
    int count;
    count = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) if (negated(block.links[i], block.phase[i])) count = count + 1;
    return count;
  endfunction

  // note each offset step between 3 and 4 on a link corrected in both blocks
  function automatic void count_steps(fdc_block block);
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) begin
      if (block.index > 0 && block.links[i][17] && previous_links[i][17]) begin
        if (previous_links[i][7:0] == 8'd3 && block.links[i][7:0] == 8'd4) steps_seen[0][block.index % 2]++;
        if (previous_links[i][7:0] == 8'd4 && block.links[i][7:0] == 8'd3) steps_seen[1][block.index % 2]++;
      end
    end
    if (negated_links(block) > 0) negated_blocks = negated_blocks + 1;
    previous_links = block.links;
  endfunction

  initial begin
    forever begin
      @(tick);
      start_blocks();
      if (watch_on) check_out();

      // core reset: clear the active set, then drop every block in flight
      // Beats due up to e0 + OUT_TAIL must still come, and any later beat of the cut block fails.
      if (cycle == reset_start + 2) begin
        reset_phase = phase_model;
        active_model = '0;
        phase_model = '0;
        previous_links = '0;
        blocks_since_reset = 0;
      end
      if (cycle == reset_start + OUT_TAIL) begin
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
  bit withdraw_hook = 1'b0;
  bit bready_held = 1'b0;
  logic [1:0] withdraw_outcome = 2'bxx;
  int aw_first_edge = 0;
  int aw_edge = 0;
  int ar_edge = 0;
  int aw_latency = -1;

  // edge that last drove bvalid from 0 to 1, and the recent cfg_clk edges
  int bvalid_rise = 0;
  int recent_cfg_edges [$];
  logic bvalid_before = 1'b0;

  initial begin
    forever begin
      @(tick);
      if (cfg_edge) begin
        recent_cfg_edges.push_back(cycle);
        if (recent_cfg_edges.size() > 64) void'(recent_cfg_edges.pop_front());
      end
      if (axi_bvalid === 1'b1 && bvalid_before !== 1'b1) bvalid_rise = cycle;
      bvalid_before = axi_bvalid;
    end
  end

  function automatic int cfg_edge_from(int edge_number);
    /* verilator unroll_disable */
    foreach (recent_cfg_edges[i]) if (recent_cfg_edges[i] >= edge_number) return recent_cfg_edges[i];
    return -1;
  endfunction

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
        if (withdraw_hook) withdraw_outcome = withdraw_model(cycle);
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
      axi_bready = (random_below(4) != 0) || bready_held;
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
  task automatic write_link(int i, link_t value);
    logic [31:0] data;
    data = random32();
    data[17:0] = value | (18'(random32()) & ~LINK_MASK[17:0]);
    expect_write(ADDR_LINK + 12'(4 * i), data, 4'hf, OKAY);
    staging[i] = data[17:0] & LINK_MASK[17:0];
  endtask

  task automatic write_links(link_set_t links);
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) write_link(i, links[i]);
  endtask

  task automatic check_links();
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) expect_read(ADDR_LINK + 12'(4 * i), 32'(staging[i]), OKAY);
  endtask

  task automatic commit(logic [1:0] expected);
    commit_hook = (expected == OKAY);
    expect_write(ADDR_COMMIT, 32'h1, 4'hf, expected);
    commit_hook = 1'b0;
  endtask

  // write COMMIT with the given low bits and noise above them
  task automatic write_commit_bits(logic [1:0] low, logic [1:0] expected);
    logic [31:0] data;
    data = random32();
    data[1:0] = low;
    commit_hook = (expected == OKAY) && low[0];
    expect_write(ADDR_COMMIT, data, 4'hf, expected);
    commit_hook = 1'b0;
  endtask

  function automatic string response_name(logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  // A withdraw at edge h drops the pending COMMIT, unless a block start has taken the set at or before h.
  // Only a block that starts at h itself can still wait here, since start_blocks may not have run yet.
  function automatic logic [1:0] withdraw_model(int edge_number);
    if (commit_edges.size() == 0) return SLVERR;
    if (start_queue.size() > 0 && start_queue[0].last_edge + 2 <= edge_number &&
        commit_edges[0] <= start_queue[0].last_edge + 1)
      return SLVERR;
    void'(commit_edges.pop_front());
    void'(commit_sets.pop_front());
    return OKAY;
  endfunction

  // write a withdraw with noise in the ignored bits
  // planned is the outcome that the run aims at, and the model must agree with it.
  task automatic withdraw(logic [1:0] planned);
    logic [31:0] data;
    logic [1:0] response;
    data = random32();
    data[1:0] = 2'b10;
    withdraw_outcome = 2'bxx;
    withdraw_hook = 1'b1;
    axi_write(ADDR_COMMIT, data, 4'hf, response);
    withdraw_hook = 1'b0;
    if (withdraw_outcome !== planned)
      fail($sformatf("bench: withdraw at %0d planned %s, the model gives %s", aw_edge, response_name(planned),
                     response_name(withdraw_outcome)));
    if (response !== withdraw_outcome)
      fail($sformatf("withdraw at edge %0d answered %s, expected %s", aw_edge, response_name(response),
                     response_name(withdraw_outcome)));
    else
      $display("edge %0d: withdraw at %0d answered %s", cycle, aw_edge, response_name(response));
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

  // Only runs that set random_correction draw a correction bit, so the others keep e = 0 and their
  // random sequence.
  bit random_correction = 1'b0;

  function automatic link_t random_link();
    link_t value;
    value = link_value(random_below(256), random_below(64), random_below(2));
    if (random_correction) value[17] = 1'(random32());
    return value;
  endfunction

  function automatic link_set_t random_links();
    link_set_t links;
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) links[i] = random_link();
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
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) word[12*i +: 12] = (random_below(2) == 1) ? 12'h7ff : 12'h800;
    return word;
  endfunction

  // write every response word once, from the current pointer
  task automatic fill_words(data_kind_t kind);
    int address;
    rsp_mode = RSP_LIST;
    /* verilator unroll_disable */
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
    expect_read(ADDR_ID, id_value, OKAY);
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
    int corrected [2];
    start_up();

    // correct about half of the links, of odd and of even offset
    links = random_links();
    corrected = '{0, 0};
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) begin
      links[i][17] = 1'(random32());
      if (links[i][17]) corrected[links[i][0]]++;
    end
    $display("edge %0d: correction on %0d links of even and %0d of odd offset", cycle, corrected[0], corrected[1]);
    if (corrected[0] == 0 || corrected[1] == 0) fail("bench: correction not on links of both offset parities");
    write_links(links);
    commit(OKAY);
    fill_words(DATA_RANDOM);

    // send ten blocks back to back with the stream running
    rsp_mode = RSP_RANDOM;
    /* verilator unroll_disable */
    for (int m = 0; m < 10; m++) void'(send_block(DATA_RANDOM, 0, 0));

    // advance the snapshot by weight 63, then the other slot at weight 0
    wait_pending_clear();
    links = staging;
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) links[i][13:8] = 6'd63;
    write_links(links);
    commit(OKAY);
    wait_pending_clear();
    $display("edge %0d: weight 63 active", cycle);
    /* verilator unroll_disable */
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
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) links[i][7:0] = 8'(offsets[i]);
    write_links(links);
    commit(OKAY);
    fill_words(DATA_RANDOM);
    rsp_mode = RSP_RANDOM;
    /* verilator unroll_disable */
    for (int m = 0; m < 6; m++) void'(send_block(DATA_RANDOM, 0, 0));

    // move the corner offsets to other receivers while blocks run
    wait_pending_clear();
    links = random_links();
    /* verilator unroll_disable */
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
    /* verilator unroll_disable */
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
    /* verilator unroll_disable */
    for (int delta = -1; delta <= 2; delta++) begin
      /* verilator unroll_disable */
      for (int j = 0; j < 8; j++) write_link(random_below(LINKS), random_link());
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
    /* verilator unroll_disable */
    for (int k = 0; k < BINS; k++) begin
      read_edge = last + 8 + read_cycle(1, 2, k);
      if ((k / 4) % 2 == 0) edge_number = read_edge - 7 + k % 4;
      else edge_number = read_edge - 3 + k % 4;
      queue_word(random96(), edge_number);
    end
    blocks[0] = send_block(DATA_RANDOM, start, 0);
    /* verilator unroll_disable */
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
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) links[i][16] = 1'b0;
    write_links(links);
    commit(OKAY);
    fill_words(DATA_SNAPSHOT);
    /* verilator unroll_disable */
    for (int m = 0; m < 16; m++) void'(send_block(DATA_RANDOM, 0, 0));
    wait_pending_clear();

    // raise the weight to 63, then flip the slot at weight 0
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) links[i][13:8] = 6'd63;
    write_links(links);
    commit(OKAY);
    wait_pending_clear();
    /* verilator unroll_disable */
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
    /* verilator unroll_disable */
    for (int i = 0; i < WORDS; i++) queue_word(snapshot_word((rsp_pointer + i) % WORDS, 2, 1), 0);
    wait_words_sent();
    rsp_mode = RSP_IDLE;

    // interpolate towards the new snapshot
    /* verilator unroll_disable */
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
    random_correction = 1'b1;

    // identity and field masks
    expect_write(ADDR_ID, 32'h0, 4'hf, SLVERR);
    expect_read(ADDR_ID, id_value, OKAY);
    expect_write(ADDR_LINK + 12'd4, 32'hffff_ffff, 4'hf, OKAY);
    staging[1] = LINK_MASK[17:0];
    expect_read(ADDR_LINK + 12'd4, LINK_MASK, OKAY);

    // the correction bit alone, and every bit but it
    expect_write(ADDR_LINK + 12'd24, 32'h0002_0000, 4'hf, OKAY);
    staging[6] = 18'h2_0000;
    expect_read(ADDR_LINK + 12'd24, 32'h0002_0000, OKAY);
    expect_write(ADDR_LINK + 12'd28, 32'hfffd_ffff, 4'hf, OKAY);
    staging[7] = LINK_MASK[17:0] & 18'h1_ffff;
    expect_read(ADDR_LINK + 12'd28, LINK_MASK & 32'hfffd_ffff, OKAY);
    expect_read(ADDR_LINK + 12'd24, 32'h0002_0000, OKAY);
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) write_link(i, random_link());
    check_links();
    expect_write(ADDR_COMMIT, 32'hffff_fffc, 4'hf, OKAY);
    expect_read(ADDR_COMMIT, 32'h0, OKAY);
    expect_write(ADDR_COMMIT, 32'hffff_fffe, 4'hf, SLVERR);
    expect_read(ADDR_COMMIT, 32'h0, OKAY);
    expect_write(ADDR_RSP, 32'hffff_f123, 4'hf, OKAY);
    rsp_pointer = 'h123;
    check_pointer();
    $display("edge %0d: register fields checked", cycle);

    // partial strobes
    /* verilator unroll_disable */
    for (int strobe = 0; strobe < 15; strobe++) begin
      expect_write(ADDR_LINK + 12'd20, random32(), 4'(strobe), SLVERR);
      expect_write(ADDR_COMMIT, 32'h1, 4'(strobe), SLVERR);
      expect_write(ADDR_RSP, random32(), 4'(strobe), SLVERR);
    end
    expect_read(ADDR_LINK + 12'd20, 32'(staging[5]), OKAY);
    expect_read(ADDR_COMMIT, 32'h0, OKAY);
    check_pointer();

    // unmapped addresses
    /* verilator unroll_disable */
    for (int i = 0; i < 7; i++) begin
      expect_write(unmapped[i], random32(), 4'hf, DECERR);
      expect_write(unmapped[i], random32(), 4'h3, DECERR);
      expect_read(unmapped[i], 32'h0, DECERR);
    end

    // low address bits are ignored
    expect_write(ADDR_LINK + 12'd11, 32'h0003_0203, 4'hf, OKAY);
    staging[2] = 18'h3_0203;
    expect_read(ADDR_LINK + 12'd9, 32'h0003_0203, OKAY);
    expect_read(ADDR_ID + 12'd3, id_value, OKAY);
    $display("edge %0d: responses checked", cycle);

    // read and write of one address at one edge
    read_delay = 0;
    write_delay = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      old = 32'(staging[9]);
      data = 32'(random_link());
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
      staging[9] = data[17:0];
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
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) write_link(i, random_link());
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) expect_read(ADDR_LINK + 12'(4 * i), 32'(staging[i]), OKAY);
    fork
      /* verilator unroll_disable */
      for (int i = 8; i < 16; i++) write_link(i, random_link());
      /* verilator unroll_disable */
      for (int i = 16; i < 24; i++) expect_read(ADDR_LINK + 12'(4 * i), 32'(staging[i]), OKAY);
    join
    $display("edge %0d: back-to-back transfers took %0d edges", cycle, cycle - write_edge);
    check_links();

    // pointer wraps from 4095 to 0
    load_pointer('hffe);
    rsp_mode = RSP_LIST;
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) queue_word(random96(), 0);
    wait_words_sent();
    rsp_mode = RSP_IDLE;
    repeat (8) @(tick);
    check_pointer();

    // input with idle cycles at about 553 cycles a block
    fill_words(DATA_RANDOM);
    commit(OKAY);
    rsp_mode = RSP_RANDOM;
    /* verilator unroll_disable */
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
    /* verilator unroll_disable */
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
    /* verilator unroll_disable */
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
    /* verilator unroll_disable */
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
    staging[7] = data[17:0];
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
    int first_low;
    int base_address;
    logic [31:0] data;
    logic [1:0] response;
    start_up();
    write_links(random_links());
    commit(OKAY);
    fill_words(DATA_RANDOM);

    // load the pointer while words stream in
    /* verilator unroll_disable */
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
      /* verilator unroll_disable */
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
    /* verilator unroll_disable */
    for (int m = 0; m < 3; m++) void'(send_block(DATA_RANDOM, 0, 0));
    wait_idle(4000);
    rsp_stop();
    check_pointer();

    // write one address of every bank twice, then reset the core
    // Each bank is first padded to an odd word count since the last core reset, so the two copies
    // sit in opposite entries of its two-word queue, the newer one in the entry the reset points at.
    /* verilator unroll_disable */
    for (int r = 0; r < RXS; r++) begin
      base_address = word_address(r, random_below(4), 4 * random_below(63));
      /* verilator unroll_disable */
      for (int lane = 0; lane < 4; lane++)
        if (bank_words(r, lane) % 2 == 0) send_words_at(base_address + 4 + lane, 1);
      send_words_at(base_address, 4);
      send_words_at(base_address, 4);
      $display("edge %0d: words %03h to %03h written twice", cycle, base_address, base_address + 3);
    end
    first_low = cycle + 20;
    core_reset(first_low, first_low + 10);

    // the newer copies must be the ones read after the reset
    write_links(random_links());
    commit(OKAY);
    /* verilator unroll_disable */
    for (int m = 0; m < 2; m++) void'(send_block(DATA_RANDOM, 0, 0));
    wait_idle(4000);
    wait_pending_clear();
    check_pointer();
    if (blocks_checked < 5) fail($sformatf("only %0d blocks checked", blocks_checked));
  endtask

  // count the words sent to bank (r, lane) since the last core reset
  function automatic int bank_words(int r, int lane);
    int address;
    int count;
    count = 0;
    /* verilator unroll_disable */
    for (int j = 0; j < BINS; j++) begin
      address = r * 1024 + 4 * j + lane;
      /* verilator unroll_disable */
      for (int i = 0; i < rsp_log[address].size(); i++)
        if (int'(rsp_log[address][i].edge_number) > reset_start + 1) count = count + 1;
    end
    return count;
  endfunction

  // load the pointer and send random words from there
  task automatic send_words_at(int address, int count);
    load_pointer(address);
    rsp_mode = RSP_LIST;
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) queue_word(random96(), 0);
    wait_words_sent();
    rsp_mode = RSP_IDLE;
  endtask

  task automatic run_reset_pulse();
    fdc_block blocks [3];
    int first_low;
    start_up();
    write_links(random_links());
    commit(OKAY);
    fill_words(DATA_RANDOM);
    rsp_mode = RSP_RANDOM;
    /* verilator unroll_disable */
    for (int m = 0; m < 3; m++) blocks[m] = send_block(DATA_RANDOM, 0, 0);
    wait_pending_clear();

    // rst_n low for one cycle while beats go in and out
    // Place e0 so that the lane 0 beat of group 22 is due at e0 + OUT_TAIL. That beat must come and
    // the three behind it must not, although the partition has only one edge of reset to drop them.
    wait_block_in(blocks[1]);
    if (out_latency < 0) fail("bench: no output latency measured before the reset pulse");
    first_low = blocks[1].last_edge + out_latency + 8 * 22 - OUT_TAIL;
    wait_edge(first_low - 40);
    rsp_mode = RSP_REFRESH;
    rsp_flush = 1'b1;
    spec_noise_from = first_low;
    spec_noise_until = first_low;
    /* verilator unroll_disable */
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

  // bank reads of a block fall at a + 8 + c for every even read cycle c
  function automatic bit block_reads_at(fdc_block block, int edge_number);
    int read_cycle_number;
    if (block == null || block.last_edge == 0) return 1'b0;
    read_cycle_number = edge_number - block.last_edge - 8;
    return read_cycle_number >= 0 && read_cycle_number < BEATS && read_cycle_number % 2 == 0;
  endfunction

  fdc_block load_case_block = null;

  // RSP_ADDR load at L = e0 + load_offset with words accepted at every edge from e0 + first_word to e0
  // The word of L - 1 and the word of L go to one bank, the first of them into queue entry `entry`. The
  // block cut by the reset has read cycle first_read at e0 + 1, and reads_first and reads_second say
  // where it must read by the schedule.
  task automatic reset_load_case(int load_offset, int first_word, int entry, int first_read, bit reads_first,
                                 bit reads_second, int low_edges, int second_edges);
    fdc_block cut;
    fdc_block check;
    int receiver;
    int lane;
    int old_pointer;
    int load_address;
    int start_pointer;
    int words_before;
    int present_edge;
    int load_edge;
    int first_low;
    int first_high;
    int last_edge;
    int last_due;
    int addresses [$];
    int dues [$];
    logic [95:0] words [$];
    logic [31:0] with_word [$];
    logic [31:0] without_word [$];
    rsp_entry_t logged;
    string accepts;
    string reads;
    bit complete;
    logic [127:0] beat;
    logic [31:0] seen;
    string outcome;
    int lost_index;

    // pick the old pointer and the loaded address in one bank
    // The two differ in bank address bit 2, so that a stray bit between the queue entries shows.
    receiver = random_below(RXS);
    lane = random_below(4);
    old_pointer = word_address(receiver, random_below(4), 4 * random_below(BINS / 4) + lane);
    load_address = word_address(receiver, random_below(4), 4 * random_below(BINS / 4) + lane);
    if (((load_address ^ old_pointer) & 16) == 0) load_address = load_address ^ 16;

    // pad the bank to the word count that puts the pair's first word into `entry`
    if (bank_words(receiver, lane) % 2 != entry)
      send_words_at(word_address(receiver, random_below(4), 4 * random_below(BINS / 4) + lane), 1);
    words_before = load_offset - first_word;
    start_pointer = (old_pointer - words_before + 1 + WORDS) % WORDS;
    load_pointer(start_pointer);

    // plan the RSP_ADDR write, the reset and a block that reads at e0 + 1 with read cycle first_read
    align_cfg();
    present_edge = cycle + 2 * ((first_read + 540) / 2);
    load_edge = present_edge + 2 + aw_latency + 1;
    first_low = load_edge - load_offset;
    first_high = first_low + low_edges;
    last_edge = first_low + 1 - 8 - first_read;
    cut = send_block(DATA_RANDOM, last_edge - BEATS + 1, 0);
    rsp_deferred.delete();
    rsp_defer = 1'b1;
    rsp_mode = RSP_LIST;
    /* verilator unroll_disable */
    for (int offset = first_word; offset <= 0; offset++) begin
      words.push_back(random96());
      queue_word(words[$], first_low + offset);
    end
    fork
      begin
        core_reset(first_low, first_high);
        if (second_edges > 0) core_reset(first_high + 1, first_high + 1 + second_edges);
      end
      begin
        wait_edge(present_edge);
        expect_write(ADDR_RSP, 32'(load_address), 4'hf, OKAY);
      end
    join
    rsp_mode = RSP_IDLE;
    rsp_defer = 1'b0;

    // check the plan held
    if (aw_edge + 1 != load_edge) fail($sformatf("bench: RSP_ADDR write accepted at %0d, planned %0d", aw_edge, load_edge - 1));
    if (cut.last_edge != last_edge) fail($sformatf("bench: block %0d ended at %0d, planned %0d", cut.number, cut.last_edge, last_edge));
    if (block_reads_at(cut, first_low + 1) != reads_first || block_reads_at(cut, first_low + 3) != reads_second ||
        block_reads_at(load_case_block, first_low + 1) || block_reads_at(load_case_block, first_low + 3))
      fail("bench: bank reads not at the planned edges");
    if (rsp_deferred.size() != words.size() - 1)
      fail($sformatf("bench: %0d words accepted before e0, %0d planned", rsp_deferred.size(), words.size() - 1));
    accepts = "";
    /* verilator unroll_disable */
    for (int i = 0; i < rsp_deferred.size() && i < words.size(); i++) begin
      int address;
      address = i < words_before ? (start_pointer + i) % WORDS : (load_address + i - words_before) % WORDS;
      if (int'(rsp_deferred[i].edge_number) != first_low + first_word + i || rsp_deferred[i].data !== words[i])
        fail($sformatf("bench: word %0d accepted at %0d, planned %0d", i, rsp_deferred[i].edge_number, first_low + first_word + i));
      log_word(address, int'(rsp_deferred[i].edge_number), rsp_deferred[i].data);
      addresses.push_back(address);
      accepts = {accepts, $sformatf(" %0d (%03h)", rsp_deferred[i].edge_number, address)};
    end

    // place the word of e0 after the loaded address, where it must not be written
    lost_index = lost_words.size() - 1;
    if (lost_index < 0 || int'(lost_words[lost_index].edge_number) != first_low || lost_words[lost_index].data !== words[$]) begin
      fail($sformatf("bench: no word accepted at e0 %0d", first_low));
    end else begin
      lost_address[lost_index] = (load_address - load_offset) % WORDS;
      accepts = {accepts, $sformatf(" %0d (%03h, lost)", first_low, lost_address[lost_index])};
    end
    reads = "";
    /* verilator unroll_disable */
    for (int edge_number = first_low - 3; edge_number <= first_low + 3; edge_number++)
      if (block_reads_at(cut, edge_number)) reads = {reads, $sformatf(" %0d", edge_number)};
    $display("edge %0d: e0 %0d, e1 %0d, L %0d, words accepted at%s, bank reads at%s (block %0d), first of the pair in queue entry %0d",
             cycle, first_low, first_high, load_edge, accepts, reads, cut.number, entry);

    // read the words back in the first block after the reset
    commit(OKAY);
    check = send_block(DATA_RANDOM, 0, 0);
    wait_block_in(check);
    wait_edge(check.last_edge + 3);
    last_due = 0;
    /* verilator unroll_disable */
    foreach (addresses[i]) begin
      int k;
      int r;
      r = addresses[i] / 1024;
      k = addresses[i] % BINS;
      beat = expected_beat(check, k, complete);
      with_word.push_back(beat[32*r +: 32]);
      logged = rsp_log[addresses[i]].pop_back();
      beat = expected_beat(check, k, complete);
      rsp_log[addresses[i]].push_back(logged);
      without_word.push_back(beat[32*r +: 32]);
      if (with_word[i] === without_word[i])
        fail($sformatf("bench: block %0d bin %0d receiver %0d does not depend on the word at %03h", check.number, k, r,
                       addresses[i]));
      dues.push_back(check.last_edge + out_latency + 8 * (k / 4) + k % 4);
      if (dues[i] > last_due) last_due = dues[i];
    end
    while (cycle < last_due) begin
      @(tick);
      /* verilator unroll_disable */
      foreach (addresses[i]) begin
        if (dues[i] == cycle) begin
          seen = out_data[32 * (addresses[i] / 1024) +: 32];
          outcome = seen === without_word[i] ? "lost" : "wrong";
          if (out_valid !== 1'b1 || seen !== with_word[i])
            fail($sformatf("word %03h accepted at edge %0d %s: block %0d bin %0d reads %08h, expected %08h", addresses[i],
                           first_low + first_word + i, outcome, check.number, addresses[i] % BINS, seen, with_word[i]));
          else
            $display("edge %0d: word %03h accepted at edge %0d read back in block %0d", cycle, addresses[i],
                     first_low + first_word + i, check.number);
        end
      end
    end
    wait_pending_clear();
    wait_idle(3000);
    if (lost_index >= 0 && lost_state[lost_index] != 1)
      fail($sformatf("bench: block %0d did not show whether the word of e0 %0d was lost", check.number, first_low));
    check_pointer();
    load_case_block = check;
  endtask

  task automatic run_reset_load_edge();
    int checked;
    int first_read;
    if (!watch_on) begin
      start_up();
      write_links(random_links());
      commit(OKAY);
      fill_words(DATA_RANDOM);
      load_case_block = send_block(DATA_RANDOM, 0, 0);
      wait_pending_clear();
      wait_idle(3000);
    end
    checked = blocks_checked;

    // words at e0 - 2 and e0 - 1 to one bank, read at e0 + 1 and e0 + 3
    first_read = 2 * random_below(254) + 2;
    $display("edge %0d: load at e0 - 1, reads at e0 + 1 and e0 + 3, reset of two edges", cycle);
    reset_load_case(-1, -2, 1, first_read, 1'b1, 1'b1, 2, 0);
    reset_load_case(-1, -2, 0, first_read, 1'b1, 1'b1, 2, 0);
    $display("edge %0d: reads at e0 + 1 alone", cycle);
    reset_load_case(-1, -2, 1, BEATS - 2, 1'b1, 1'b0, 2, 0);
    $display("edge %0d: reads at e0 + 3 alone", cycle);
    reset_load_case(-1, -2, 1, -2, 1'b0, 1'b1, 2, 0);
    $display("edge %0d: reset of one edge", cycle);
    reset_load_case(-1, -2, 1, first_read, 1'b1, 1'b1, 1, 0);
    $display("edge %0d: reset of twelve edges", cycle);
    reset_load_case(-1, -2, 0, first_read, 1'b1, 1'b1, 12, 0);
    $display("edge %0d: a word at e0 - 3 ahead of the pair", cycle);
    reset_load_case(-1, -3, 1, first_read, 1'b1, 1'b1, 2, 0);
    $display("edge %0d: load at e0 - 2, so the pair is at e0 - 3 and e0 - 2", cycle);
    reset_load_case(-2, -3, 1, first_read, 1'b1, 1'b1, 2, 0);
    // The reads stop at e0 + 3, so the second reset begins before the queue writes the last word at e0 + 4.
    $display("edge %0d: reset of one edge, then a second from e1 + 1 while the queue still writes", cycle);
    reset_load_case(-1, -2, 1, 0, 1'b1, 1'b1, 1, 6);
    if (blocks_checked - checked < 9) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
  endtask

  // tell whether block m, ending at last_edge, reads the word at address within 16 edges of edge_number
  function automatic bit read_near(int last_edge, int address, int edge_number);
    int read_edge;
    read_edge = last_edge + 8 + read_cycle(address / 1024, (address / BINS) % 4, address % BINS);
    return read_edge > edge_number - 16 && read_edge < edge_number + 16;
  endfunction

  // An RSP_ADDR load at L = W + 1 sends the words accepted at W and W + 1 to one bank, which block m reads
  // at W + 3, when the second word arrives. The first word then waits in one queue entry while the second
  // goes into the other. The two bank addresses are complements, so a stray bit between the entries shows.
  // Each receiver takes two blocks, one for each entry of the first word, with a load to each bank.
  task automatic run_load_pair();
    fdc_block block;
    int checked;
    int last_edge;
    int planned;
    int pair_bank;
    int group;
    int old_address;
    int new_address;
    logic [95:0] words [2];
    if (!watch_on) begin
      start_up();
      write_links(random_links());
      commit(OKAY);
      fill_words(DATA_RANDOM);
    end
    wait_idle(3000);
    checked = blocks_checked;

    /* verilator unroll_disable */
    for (int receiver = 0; receiver < RXS; receiver++) begin
      /* verilator unroll_disable */
      for (int entry = 1; entry >= 0; entry--) begin
        // pad each bank of the receiver so that the first word of the pair goes into this entry
        /* verilator unroll_disable */
        for (int lane = 0; lane < 4; lane++)
          if (bank_words(receiver, lane) % 2 != entry)
            send_words_at(word_address(receiver, random_below(4), 4 * random_below(BINS / 4) + lane), 1);

        // plan block m one clk cycle after a cfg_clk edge, so that W + 3 is a read edge for even read cycles
        align_cfg();
        last_edge = cycle + 2 * 300 + 1;
        block = send_block(DATA_RANDOM, last_edge - BEATS + 1, 0);
        void'(send_block(DATA_RANDOM, 0, 0));

        /* verilator unroll_disable */
        for (int lane = 0; lane < 4; lane++) begin
          planned = last_edge + 8 + 64 + 112 * lane - 3;

          // pick a word that block m reads far from the pair, and the word at the complement bank address
          do begin
            pair_bank = random_below(4);
            group = random_below(BINS / 4);
            old_address = word_address(receiver, pair_bank, 4 * group + lane);
            new_address = word_address(receiver, 3 - pair_bank, 4 * (BINS / 4 - 1 - group) + lane);
          end while (read_near(last_edge, old_address, planned) || read_near(last_edge, new_address, planned + 1));
          load_pointer(old_address);
          if (cycle > planned - 2 - aw_latency) fail("bench: too late for the planned load");

          // load the pointer at W + 1 between two words
          wait_edge(planned - 2 - aw_latency);
          rsp_deferred.delete();
          rsp_missed_edges = 0;
          rsp_defer = 1'b1;
          rsp_mode = RSP_LIST;
          /* verilator unroll_disable */
          for (int i = 0; i < 2; i++) begin
            words[i] = random96();
            queue_word(words[i], planned + i);
          end
          expect_write(ADDR_RSP, 32'(new_address), 4'hf, OKAY);
          wait_words_sent();
          rsp_mode = RSP_IDLE;
          rsp_defer = 1'b0;
          if (aw_edge != planned || rsp_missed_edges > 0 || rsp_deferred.size() != 2)
            fail($sformatf("bench: load written at %0d, planned %0d, with %0d words", aw_edge, planned,
                           rsp_deferred.size()));
          if (!block_reads_at(block, planned + 3)) fail("bench: no bank read at the second word's edge");
          log_word(old_address, planned, words[0]);
          log_word(new_address, planned + 1, words[1]);
          rsp_pointer = (new_address + 1) % WORDS;
          $display("edge %0d: words at %0d and %0d to %03h (entry %0d) and %03h, bank %0d of receiver %0d read at %0d",
                   cycle, planned, planned + 1, old_address, entry, new_address, lane, receiver,
                   planned + 3);
        end
        wait_idle(3000);
      end
    end
    check_pointer();
    if (blocks_checked - checked < 16) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
  endtask

  // write count random LINK registers, the first of them to a value that differs from other
  task automatic change_links(int count, link_set_t other);
    int first_index;
    int index;
    link_t value;
    first_index = random_below(LINKS);
    /* verilator unroll_disable */
    for (int j = 0; j < count; j++) begin
      index = j == 0 ? first_index : random_below(LINKS);
      if (j > 0 && index == first_index) index = (index + 1) % LINKS;
      value = random_link();
      if (j == 0 && value == other[index]) value[7:0] = value[7:0] + 8'd1;
      write_link(index, value);
    end
  endtask

  // start from reset unless another run came first
  task automatic withdraw_start();
    if (!watch_on) begin
      start_up();
      write_links(random_links());
      commit(OKAY);
      fill_words(DATA_RANDOM);
      void'(send_block(DATA_RANDOM, 0, 0));
    end
    wait_idle(3000);
    wait_pending_clear();
  endtask

  // Commit a new set and withdraw it at h = S_m + offset, with a read of PENDING at the same edge. The read
  // returns PENDING as it stood before h, which is 1 up to S_m + T_PEND. LINK writes then correct the set
  // and a COMMIT applies it to block m + 1.
  task automatic withdraw_at_start(int offset);
    fdc_block first;
    fdc_block second;
    link_set_t old_active;
    link_set_t withdrawn;
    int present_edge;
    int planned;
    int last_edge;
    bit dropped;
    old_active = active_model;
    if (phase_tracking) step_tracked();
    else change_links(8, old_active);
    commit(OKAY);
    withdrawn = staging;

    // plan block m and the withdraw
    align_cfg();
    present_edge = cycle + 2 * 270;
    planned = present_edge + 2 + aw_latency;
    last_edge = planned - 2 - offset;
    first = send_block(DATA_RANDOM, last_edge - BEATS + 1, 0);
    second = send_block(DATA_RANDOM, 0, 0);
    dropped = offset < 0;
    wait_edge(present_edge);
    fork
      withdraw(dropped ? OKAY : SLVERR);
      expect_read(ADDR_COMMIT, offset <= 2 ? 32'h1 : 32'h0, OKAY);
    join
    if (aw_edge != planned || ar_edge != planned)
      fail($sformatf("bench: withdraw at %0d and read at %0d, planned %0d", aw_edge, ar_edge, planned));
    $display("edge %0d: withdraw at S_m %s %0d, block %0d starts at %0d", cycle, offset < 0 ? "-" : "+",
             offset < 0 ? -offset : offset, first.number, last_edge + 2);
    if (dropped) expect_read(ADDR_COMMIT, 32'h0, OKAY);

    // correct the set and commit it for block m + 1
    if (phase_tracking) step_tracked();
    else change_links(4, withdrawn);
    commit(OKAY);
    wait_idle(3000);
    wait_pending_clear();
    if (first.last_edge != last_edge)
      fail($sformatf("bench: block %0d ended at %0d, planned %0d", first.number, first.last_edge, last_edge));
    if (first.committed == dropped || first.links != (dropped ? old_active : withdrawn))
      fail($sformatf("bench: block %0d not on the %s set", first.number, dropped ? "old" : "committed"));
    if (!second.committed || second.links != staging || second.links == withdrawn)
      fail($sformatf("bench: block %0d not on the corrected set", second.number));
  endtask

  task automatic run_withdraw_edge();
    fdc_block block;
    link_set_t withdrawn;
    int checked;
    logic [31:0] data;
    logic [3:0] strobe;
    withdraw_start();
    checked = blocks_checked;

    // nothing pending
    withdraw(SLVERR);
    expect_read(ADDR_COMMIT, 32'h0, OKAY);

    // COMMIT with bit 1 set, then the other encodings and malformed withdraws while PENDING is 1
    change_links(8, active_model);
    write_commit_bits(2'b11, OKAY);
    expect_read(ADDR_COMMIT, 32'h1, OKAY);
    write_commit_bits(2'b11, SLVERR);
    write_commit_bits(2'b00, SLVERR);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      data = random32();
      data[1:0] = 2'b10;
      strobe = 4'(random_below(15));
      expect_write(ADDR_COMMIT, data, strobe, SLVERR);
    end
    data[1:0] = 2'b10;
    expect_write(ADDR_LINK + 12'd8, data, 4'hf, SLVERR);
    expect_write(ADDR_ID, data, 4'hf, SLVERR);
    expect_read(ADDR_COMMIT, 32'h1, OKAY);
    check_links();
    $display("edge %0d: COMMIT encodings checked", cycle);

    // withdraw with no block coming, then once more with nothing pending
    withdraw(OKAY);
    expect_read(ADDR_COMMIT, 32'h0, OKAY);
    withdraw(SLVERR);
    write_commit_bits(2'b00, OKAY);
    expect_read(ADDR_COMMIT, 32'h0, OKAY);

    // correct the set, commit it and run a block on it
    withdrawn = staging;
    change_links(4, withdrawn);
    commit(OKAY);
    block = send_block(DATA_RANDOM, 0, 0);
    wait_idle(3000);
    wait_pending_clear();
    if (!block.committed || block.links != staging) fail("bench: block after the withdraw not on the corrected set");

    // withdraw at every cfg_clk edge from S_m - 5 to S_m + 4
    /* verilator unroll_disable */
    for (int offset = -5; offset <= 4; offset++) withdraw_at_start(offset);
    if (blocks_checked - checked < 21) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
  endtask

  // Withdraw a COMMIT that is pending across a core reset at the last cfg_clk edge before e1 (after = 0)
  // or at the first one at or after e1 (after = 1), with e1 on a cfg_clk edge or between two. A read of
  // PENDING comes at the same edge.
  task automatic withdraw_at_release(bit after, bit on_edge);
    fdc_block block;
    int present_edge;
    int planned;
    int first_high;
    change_links(8, active_model);
    commit(OKAY);

    // plan the release and the withdraw
    align_cfg();
    present_edge = cycle + 2 * 30;
    if (!after) begin
      planned = present_edge + 2 + aw_latency;
      first_high = planned + (on_edge ? 2 : 1);
    end else begin
      // The cfg_clk cycle that holds e1 lasts three clk cycles when e1 falls between two cfg_clk edges.
      first_high = present_edge + (on_edge ? 4 : 3);
      planned = on_edge ? first_high : first_high + 2;
    end
    fork
      core_reset(first_high - 40, first_high);
      begin
        wait_edge(present_edge);
        fork
          withdraw(OKAY);
          expect_read(ADDR_COMMIT, 32'h1, OKAY);
        join
      end
    join
    if (aw_edge != planned || ar_edge != planned)
      fail($sformatf("bench: withdraw at %0d and read at %0d, planned %0d", aw_edge, ar_edge, planned));
    if (on_edge)
      $display("edge %0d: withdraw at e1 %s %0d, e1 %0d on a cfg_clk edge", cycle, aw_edge < first_high ? "-" : "+",
               aw_edge < first_high ? first_high - aw_edge : aw_edge - first_high, first_high);
    else
      $display("edge %0d: withdraw at e1 %s %0d, e1 %0d between two cfg_clk edges", cycle,
               aw_edge < first_high ? "-" : "+", aw_edge < first_high ? first_high - aw_edge : aw_edge - first_high,
               first_high);
    expect_read(ADDR_COMMIT, 32'h0, OKAY);

    // the first block after the reset runs on the cleared set
    block = send_block(DATA_RANDOM, 0, 0);
    wait_idle(3000);
    if (block.committed || block.links != '0) fail("bench: block after the reset not on the cleared set");
  endtask

  // Commit, let block m end at a_m = e0 - 1 so that it starts at S_m = e0 + 1 in the reset, and withdraw
  // at h = S_m + offset with a read of PENDING at the same edge.
  task automatic withdraw_in_reset(int offset);
    fdc_block first;
    fdc_block block;
    int present_edge;
    int planned;
    int last_edge;
    change_links(8, active_model);
    commit(OKAY);

    // plan block m, the reset and the withdraw
    align_cfg();
    present_edge = cycle + 2 * 270;
    planned = present_edge + 2 + aw_latency;
    last_edge = planned - 2 - offset;
    first = send_block(DATA_RANDOM, last_edge - BEATS + 1, 0);
    fork
      core_reset(last_edge + 1, last_edge + 13);
      begin
        wait_edge(present_edge);
        fork
          withdraw(offset < 0 ? OKAY : SLVERR);
          expect_read(ADDR_COMMIT, 32'h1, OKAY);
        join
      end
    join
    if (aw_edge != planned || ar_edge != planned || first.last_edge != last_edge)
      fail($sformatf("bench: withdraw at %0d, read at %0d, block end at %0d, planned %0d and %0d", aw_edge, ar_edge,
                     first.last_edge, planned, last_edge));
    if (first.committed != (offset >= 0)) fail($sformatf("bench: block %0d took the set wrongly", first.number));
    $display("edge %0d: withdraw at S_m %s %0d, block %0d starts at %0d in the reset from %0d", cycle,
             offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, first.number, last_edge + 2, last_edge + 1);
    expect_read(ADDR_COMMIT, 32'h0, OKAY);

    // the reset clears what block m took
    block = send_block(DATA_RANDOM, 0, 0);
    wait_idle(3000);
    if (block.committed || block.links != '0) fail("bench: block after the reset not on the cleared set");
  endtask

  task automatic run_withdraw_core_reset();
    fdc_block block;
    link_set_t withdrawn;
    int checked;
    int first_low;
    withdraw_start();
    checked = blocks_checked;

    // COMMIT pending across the reset, withdrawn, corrected and committed again while rst_n is low
    change_links(8, active_model);
    commit(OKAY);
    align_cfg();
    first_low = cycle + 20;
    fork
      core_reset(first_low, first_low + 100);
      begin
        wait_edge(first_low + 4);
        withdraw(OKAY);
        expect_read(ADDR_COMMIT, 32'h0, OKAY);
        withdrawn = staging;
        change_links(4, withdrawn);
        commit(OKAY);
        if (aw_edge >= reset_end) fail("bench: COMMIT after the end of the reset");
      end
    join
    block = send_block(DATA_RANDOM, 0, 0);
    wait_idle(3000);
    wait_pending_clear();
    if (!block.committed || block.links != staging) fail("bench: block after the reset not on the corrected set");

    // withdraw just before the end of the reset and in the first cfg_clk cycle after it
    /* verilator unroll_disable */
    for (int after = 0; after < 2; after++) begin
      withdraw_at_release(after != 0, 1'b0);
      withdraw_at_release(after != 0, 1'b1);
    end

    // withdraw around a block start that falls in the reset
    /* verilator unroll_disable */
    for (int offset = -1; offset <= 2; offset++) withdraw_in_reset(offset);
    if (blocks_checked - checked < 9) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
  endtask

  task automatic run_withdraw_cfg_reset();
    int checked;
    int offer_edge;
    withdraw_start();
    checked = blocks_checked;

    // withdraw just before a cfg reset
    change_links(8, active_model);
    commit(OKAY);
    withdraw(OKAY);
    cfg_reset(2);
    expect_read(ADDR_COMMIT, 32'h0, OKAY);
    check_links();

    // the reset drops a COMMIT, and a withdraw offered in its last cfg_clk cycle finds nothing pending
    change_links(8, active_model);
    commit(OKAY);
    fork
      cfg_reset(4);
      begin
        repeat (4) wait_cfg_edge();
        offer_edge = cycle;
        withdraw(SLVERR);
      end
      begin
        wait_edge(cfg_reset_end);
        expect_read(ADDR_COMMIT, 32'h0, OKAY);
      end
    join
    $display("edge %0d: withdraw offered at %0d accepted at %0d, read accepted at %0d, release at %0d", cycle,
             offer_edge, aw_edge, ar_edge, cfg_reset_end);
    if (offer_edge >= cfg_reset_end) fail("bench: withdraw not offered during the cfg reset");
    if (aw_edge != cfg_reset_end + 2 * T_AXI_ON || ar_edge != aw_edge)
      fail($sformatf("withdraw and read accepted at %0d and %0d, expected f1 + T_AXI_ON = %0d", aw_edge, ar_edge,
                     cfg_reset_end + 2 * T_AXI_ON));
    check_links();

    // the rule holds after the reset
    withdraw_at_start(-1);
    withdraw_at_start(0);
    withdraw_at_start(2);
    if (blocks_checked - checked < 6) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
  endtask

  // Commit a new set and withdraw it at h = f0, the edge that first samples cfg_rst_n low, while block m
  // starts at S_m = h + offset. The reset clears PENDING at f0 + 4. A withdraw accepted before S_m keeps
  // block m and the blocks after it on the old set, and the reset does not undo that.
  task automatic withdraw_before_clear(int offset);
    fdc_block first;
    fdc_block second;
    link_set_t old_active;
    link_set_t committed;
    int present_edge;
    int planned;
    int last_edge;
    bit dropped;
    old_active = active_model;
    change_links(8, old_active);
    commit(OKAY);
    committed = staging;

    // plan block m, the withdraw and the cfg reset
    align_cfg();
    present_edge = cycle + 2 * 270;
    planned = present_edge + 2 + aw_latency;
    last_edge = planned + offset - 2;
    first = send_block(DATA_RANDOM, last_edge - BEATS + 1, 0);
    second = send_block(DATA_RANDOM, 0, 0);
    dropped = offset > 0;
    wait_edge(present_edge);

    // Hold bready high, since the response is lost once the reset clears the slave at f0 + 4.
    bready_held = 1'b1;
    fork
      withdraw(dropped ? OKAY : SLVERR);
      begin
        wait_edge(planned - 2);
        cfg_reset(3);
      end
    join
    bready_held = 1'b0;
    if (aw_edge != planned || cfg_reset_start != planned || first.last_edge != last_edge)
      fail($sformatf("bench: withdraw at %0d, cfg reset from %0d, block end at %0d, planned %0d and %0d", aw_edge,
                     cfg_reset_start, first.last_edge, planned, last_edge));
    $display("edge %0d: withdraw at f0 %0d, block %0d starts at f0 %s %0d, clearing edge %0d", cycle, aw_edge,
             first.number, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, cfg_reset_start + 4);

    // PENDING and the staging set read 0 after the reset
    expect_read(ADDR_COMMIT, 32'h0, OKAY);
    check_links();

    // block m and the one after it keep the set that block m started with
    wait_idle(3000);
    if (first.committed == dropped || first.links != (dropped ? old_active : committed))
      fail($sformatf("bench: block %0d not on the %s set", first.number, dropped ? "old" : "committed"));
    if (second.committed || second.links != first.links)
      fail($sformatf("bench: block %0d not on the set of block %0d", second.number, first.number));
  endtask

  task automatic run_withdraw_cfg_clear();
    int checked;
    withdraw_start();
    checked = blocks_checked;

    // block start from S_m = f0 - 2 to the clearing edge f0 + 4
    /* verilator unroll_disable */
    for (int offset = -2; offset <= 4; offset++) withdraw_before_clear(offset);
    if (blocks_checked - checked < 14) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
  endtask

  // phase correction runs

  // link of receiver r met at slot s
  function automatic int slot_link(int r, int s);
    return 8 * r + 2 * ((r + s / 2) % 4) + s % 2;
  endfunction

  // links that the step runs move, four a receiver: kind 0 steps between 3 and 4, kind 1 between 4 and 3,
  // kind 2 stays at offset 0 and kind 3 takes odd offsets, and the last two have their correction set and cleared
  function automatic int tracked_link(int r, int kind);
    return 8 * r + (r + 2 * kind) % TXS;
  endfunction

  bit phase_tracking = 1'b0;
  int step_count = 0;

  // step the tracked links, and change two other links at random
  task automatic step_tracked();
    link_t value;
    int r;
    /* verilator unroll_disable */
    for (r = 0; r < RXS; r++) begin
      /* verilator unroll_disable */
      for (int kind = 0; kind < 4; kind++) begin
        value = staging[tracked_link(r, kind)];
        case (kind)
          0, 1: begin
            value[7:0] = (value[7:0] == 8'd3) ? 8'd4 : 8'd3;
            value[17] = 1'b1;
          end
          2: begin
            value[7:0] = 8'd0;
            value[17] = ~value[17];
          end
          default: begin
            value[7:0] = 8'(2 * random_below(128) + 1);
            if (step_count % 2 == 1) value[17] = ~value[17];
          end
        endcase
        write_link(tracked_link(r, kind), value);
      end
    end
    /* verilator unroll_disable */
    for (int j = 0; j < 2; j++) begin
      r = random_below(RXS);
      write_link(8 * r + 2 * random_below(4) + 1 - r % 2, random_link());
    end
    step_count = step_count + 1;
  endtask

  // start from reset unless another run came first, and write the response memory if a word is missing
  task automatic phase_start();
    bit missing;
    if (!watch_on) start_up();
    wait_idle(3000);
    wait_pending_clear();
    missing = 1'b0;
    /* verilator unroll_disable */
    for (int address = 0; address < WORDS; address++) if (rsp_log[address].size() == 0) missing = 1'b1;
    if (missing) fill_words(DATA_RANDOM);
    random_correction = 1'b1;
  endtask

  function automatic string edge_name(int edge_number, int reference);
    if (edge_number == reference) return "a";
    return $sformatf("a %s %0d", edge_number < reference ? "-" : "+",
                     edge_number < reference ? reference - edge_number : edge_number - reference);
  endfunction

  task automatic run_phase_steps();
    fdc_block first;
    fdc_block second;
    link_set_t links;
    int planned;
    int present_edge;
    int last_edge;
    int checked;
    phase_start();
    checked = blocks_checked;
    steps_seen = '{'{0, 0}, '{0, 0}};

    // start the tracked links at 3, 4, 0 and an odd offset, each corrected
    links = staging;
    /* verilator unroll_disable */
    for (int r = 0; r < RXS; r++) begin
      links[tracked_link(r, 0)] = link_value(3, random_below(64), random_below(2), 1);
      links[tracked_link(r, 1)] = link_value(4, random_below(64), random_below(2), 1);
      links[tracked_link(r, 2)] = link_value(0, random_below(64), random_below(2), 1);
      links[tracked_link(r, 3)] = link_value(2 * random_below(128) + 1, random_below(64), random_below(2), 1);
    end
    write_links(links);
    commit(OKAY);
    void'(send_block(DATA_RANDOM, 0, 0));
    wait_idle(3000);
    wait_pending_clear();
    if (aw_latency < 0) fail("bench: no AXI write latency measured");

    // COMMIT handshakes from a - 1 to a + 3 against the last beat a of a block, each one a step
    /* verilator unroll_disable */
    for (int delta = -1; delta <= 3; delta++) begin
      step_tracked();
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
      wait_pending_clear();
      if (first.last_edge != last_edge) fail("bench: block did not end at its planned edge");
      if (first.committed != (delta <= 1) || second.committed != (delta > 1)) fail("bench: commit rule not followed");
      $display("edge %0d: COMMIT at %s applied to block %0d (index %0d), phase bits %08h", cycle,
               edge_name(aw_edge, last_edge), first.committed ? first.number : second.number,
               first.committed ? first.index : second.index, first.committed ? first.phase : second.phase);
    end

    // a withdraw accepted at S_m - 1 and one refused at S_m
    phase_tracking = 1'b1;
    withdraw_at_start(-1);
    withdraw_at_start(0);
    phase_tracking = 1'b0;

    $display("edge %0d: steps 3 to 4 at %0d even and %0d odd blocks, 4 to 3 at %0d even and %0d odd, %0d blocks negated",
             cycle, steps_seen[0][0], steps_seen[0][1], steps_seen[1][0], steps_seen[1][1], negated_blocks);
    /* verilator unroll_disable */
    for (int direction = 0; direction < 2; direction++)
      for (int parity = 0; parity < 2; parity++)
        if (steps_seen[direction][parity] == 0)
          fail($sformatf("bench: no step %s at an %s block", direction == 0 ? "3 to 4" : "4 to 3",
                         parity == 0 ? "even" : "odd"));
    if (blocks_checked - checked < 15) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
  endtask

  // give the late links of each receiver new odd offsets, and move one of the three between an even
  // offset with no correction and an odd one with correction
  task automatic step_late_links(int turn);
    link_t value;
    /* verilator unroll_disable */
    for (int r = 0; r < RXS; r++) begin
      /* verilator unroll_disable */
      for (int s = 5; s < 8; s++) begin
        value = staging[slot_link(r, s)];
        value[7:0] = 8'(2 * random_below(128) + 1);
        value[17] = 1'b1;
        if (s == 5 + turn % 3 && turn % 2 == 1) begin
          value[7:0] = value[7:0] - 8'd1;
          value[17] = 1'b0;
        end
        write_link(slot_link(r, s), value);
      end
    end
  endtask

  task automatic run_phase_back_to_back();
    fdc_block blocks [5];
    link_set_t links;
    int gaps [4] = '{0, 1, 2, 3};
    int last [5];
    int planned;
    int base;
    int checked;
    phase_start();
    checked = blocks_checked;

    // correct the links met at slots 5 to 7, the last beats of a block, at odd offsets
    links = random_links();
    /* verilator unroll_disable */
    for (int r = 0; r < RXS; r++)
      for (int s = 5; s < 8; s++)
        links[slot_link(r, s)] = link_value(2 * random_below(128) + 1, random_below(64), random_below(2), 1);
    write_links(links);
    commit(OKAY);
    void'(send_block(DATA_RANDOM, 0, 0));
    wait_idle(3000);
    wait_pending_clear();
    rsp_mode = RSP_RANDOM;

    /* verilator unroll_disable */
    for (int pass = 0; pass < 2; pass++) begin
      // plan five blocks, the last four after gaps of 0 to 3 cycles
      // A COMMIT handshake falls on a cfg_clk edge, so the last edge that still applies to block k is
      // a + 1 where that is one and a otherwise. The passes take opposite cases at every gap.
      align_cfg();
      base = cycle;
      last[0] = base + 700;
      if ((last[0] + BEATS + 1 - 2 - aw_latency - base) % 2 != pass) last[0] = last[0] + 1;
      /* verilator unroll_disable */
      for (int k = 1; k < 5; k++) last[k] = last[k - 1] + BEATS + gaps[k - 1];
      blocks[0] = send_block(DATA_RANDOM, last[0] - BEATS + 1, 0);
      /* verilator unroll_disable */
      for (int k = 1; k < 5; k++) blocks[k] = send_block(DATA_RANDOM, last[k - 1] + 1 + gaps[k - 1], 0);

      /* verilator unroll_disable */
      for (int k = 1; k < 5; k++) begin
        wait_pending_clear();
        step_late_links(4 * pass + k);
        planned = last[k] + 1;
        if ((planned - 2 - aw_latency - base) % 2 != 0) planned = last[k];
        if (cycle >= planned - 2 - aw_latency) fail($sformatf("bench: too late for the COMMIT of block %0d", k));
        wait_edge(planned - 2 - aw_latency);
        commit(OKAY);
        if (aw_edge != planned) fail($sformatf("bench: COMMIT accepted at %0d, planned %0d", aw_edge, planned));
        $display("edge %0d: COMMIT at %s for block %0d after a gap of %0d cycles", cycle, edge_name(aw_edge, last[k]),
                 blocks[k].number, gaps[k - 1]);
      end
      wait_idle(4000);
      wait_pending_clear();
      /* verilator unroll_disable */
      for (int k = 0; k < 5; k++) begin
        if (blocks[k].last_edge != last[k])
          fail($sformatf("bench: block %0d ended at %0d, planned %0d", blocks[k].number, blocks[k].last_edge, last[k]));
        if (blocks[k].committed != (k > 0)) fail($sformatf("bench: block %0d took the wrong set", blocks[k].number));
      end
    end
    rsp_stop();
    if (blocks_checked - checked < 11) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
  endtask

  function automatic phase_set_t corrected(link_set_t links);
    phase_set_t bits;
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) bits[i] = links[i][17];
    return bits;
  endfunction

  task automatic run_phase_resets();
    fdc_block blocks [3];
    fdc_block restarted [4];
    fdc_block cut;
    link_set_t links;
    int first_low;
    int first_high;
    int last_edge;
    int checked;
    phase_start();
    checked = blocks_checked;

    // correct every link, most at odd offsets, and run three blocks
    links = random_links();
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) begin
      links[i][17] = 1'b1;
      if (random_below(4) != 0) links[i][0] = 1'b1;
    end
    write_links(links);
    commit(OKAY);
    rsp_mode = RSP_RANDOM;
    /* verilator unroll_disable */
    for (int m = 0; m < 3; m++) blocks[m] = send_block(DATA_RANDOM, 0, 0);
    wait_pending_clear();

    // commit a new set for block m, which ends at e0 - 1 and starts at S_m = e0 + 1 in the core reset
    wait_block_in(blocks[2]);
    wait_edge(blocks[2].last_edge + 4);
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) begin
      links[i] = random_link();
      links[i][17] = 1'b1;
    end
    write_links(links);
    commit(OKAY);
    last_edge = cycle + 600;
    first_low = last_edge + 1;
    first_high = first_low + 40;
    cut = send_block(DATA_RANDOM, last_edge - BEATS + 1, 0);

    // beat 0 of block 0 after the reset comes at e1, with noise on spec_ while rst_n is low
    /* verilator unroll_disable */
    for (int m = 0; m < 4; m++) restarted[m] = send_block(DATA_RANDOM, m == 0 ? first_high : 0, 0);
    wait_edge(first_low - 40);
    rsp_mode = RSP_REFRESH;
    rsp_flush = 1'b1;
    spec_noise_from = first_low;
    spec_noise_until = first_high - 1;
    fork
      core_reset(first_low, first_high);
      begin
        wait_edge(first_low + 4);
        rsp_mode = RSP_RANDOM;
        rsp_flush = 1'b1;

        // Commit the kept staging set again for block 0, since the reset clears the set that block m took.
        expect_read(ADDR_COMMIT, 32'h0, OKAY);
        commit(OKAY);
        if (aw_edge >= first_high) fail("bench: COMMIT after the end of the core reset");
      end
    join
    expect_read(ADDR_COMMIT, 32'h1, OKAY);
    check_links();
    if (cut.last_edge != last_edge || !cut.committed) fail($sformatf("bench: block %0d did not take the COMMIT at S_m = e0 + 1", cut.number));
    $display("edge %0d: block %0d started at e0 + 1 with the COMMIT, phase bits %08h at the reset", cycle, cut.number,
             reset_phase);
    if ((reset_phase & corrected(links)) == '0) fail("bench: no corrected link had its phase bit set at the reset");

    // cfg reset alone while block 1 after the core reset is read, with a read from the first cfg_clk cycle after it
    wait_block_in(restarted[1]);
    wait_edge(restarted[1].last_edge + 100);
    if ((phase_model & corrected(active_model)) == '0) fail("bench: no corrected link has its phase bit set");
    $display("edge %0d: cfg reset with phase bits %08h, correction %08h", cycle, phase_model, corrected(active_model));
    fork
      cfg_reset(4);
      begin
        wait_edge(cfg_reset_end);
        expect_read(ADDR_LINK + 12'(4 * random_below(LINKS)), 32'h0, OKAY);
        if (ar_edge != cfg_reset_end + 2 * T_AXI_ON)
          fail($sformatf("read accepted at %0d, expected f1 + T_AXI_ON = %0d", ar_edge, cfg_reset_end + 2 * T_AXI_ON));
      end
    join
    check_links();

    // the active set and the phase bits go on, and a new set is committed
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) links[i] = random_link();
    write_links(links);
    commit(OKAY);
    wait_idle(4000);
    wait_pending_clear();
    rsp_stop();
    if (restarted[0].index != 0 || restarted[0].phase != '0 || !restarted[0].committed)
      fail("bench: block 0 after the core reset not on the committed set with cleared phase bits");
    if (restarted[1].phase == '0) fail("bench: phase bits of block 1 after the core reset all 0");
    if (blocks_checked - checked < 7) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
  endtask

  // Commit links whose offset parities take every phase bit to target in the next block, which reads
  // them. Block 0 after a core reset keeps its phase bits at 0, so a block is run first if none has
  // started since.
  task automatic steer_phase(link_set_t links, phase_set_t target);
    wait_idle(3000);
    wait_pending_clear();
    if (blocks_since_reset == 0) begin
      void'(send_block(DATA_RANDOM, 0, 0));
      wait_idle(3000);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) links[i][0] = phase_model[i] ^ target[i];
    write_links(links);
    commit(OKAY);
  endtask

  // commit links at even offsets, which keep the phase bits, with correction where the mask has a 1
  task automatic commit_even(phase_set_t correction);
    link_set_t links;
    wait_idle(3000);
    wait_pending_clear();
    links = random_links();
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) begin
      links[i][0] = 1'b0;
      links[i][17] = correction[i];
    end
    write_links(links);
    commit(OKAY);
  endtask

  task automatic expect_bins(fdc_block block, logic [127:0] expected, string what);
    bit complete;
    wait_idle(3000);
    /* verilator unroll_disable */
    for (int k = 0; k < BINS; k += 37)
      if (expected_beat(block, k, complete) !== expected)
        fail($sformatf("bench: block %0d bin %0d reference %032h, %s is %032h", block.number, k,
                       expected_beat(block, k, complete), what, expected));
    $display("edge %0d: block %0d, %s: %032h", cycle, block.number, what, expected);
  endtask

  task automatic run_phase_full_scale();
    fdc_block block;
    link_set_t links;
    phase_set_t correction;
    int transmitter;
    int picked [RXS];
    int checked;
    if (!watch_on) start_up();
    wait_idle(3000);
    wait_pending_clear();
    random_correction = 1'b1;
    checked = blocks_checked;
    fill_words(DATA_FULL_SCALE);

    // bring every phase bit to 1 with a block of full-scale samples and correction on every link
    links = random_links();
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) links[i][17] = 1'b1;
    steer_phase(links, '1);
    void'(send_block(DATA_FULL_SCALE, 0, 0));
    wait_idle(3000);
    if (phase_model != '1) fail("bench: phase bits not all 1");

    // every term negated gives acc.im = -2^26, which rounds to -32768 exactly
    commit_even('1);
    block = send_block(DATA_FULL_SCALE, 0, 0);
    expect_bins(block, {4{32'h0000_8000}}, "every term negated");

    // receiver 0 with every term negated, 1 with half, 2 with none, saturated, and 3 with one
    correction = '0;
    /* verilator unroll_disable */
    for (int t = 0; t < TXS; t++) begin
      correction[t] = 1'b1;
      correction[8 + t] = t % 2;
    end
    correction[24 + random_below(TXS)] = 1'b1;
    commit_even(correction);
    block = send_block(DATA_FULL_SCALE, 0, 0);
    expect_bins(block, {32'h0000_6000, 32'h0000_7fff, 32'h0000_0000, 32'h0000_8000}, "negated terms 8, 4, 0 and 1");

    // Seven terms at +2^23 and one negated term with the sample at (2047, 2047) give acc.im = 2^26 - 4096,
    // or 32766, the most that a sum with a negated term reaches.
    transmitter = random_below(TXS);
    correction = '0;
    /* verilator unroll_disable */
    for (int r = 0; r < RXS; r++) correction[8 * r + transmitter] = 1'b1;
    commit_even(correction);
    block = send_block(DATA_FULL_SCALE, 0, 0);
    /* verilator unroll_disable */
    for (int b = 0; b < BINS; b++) block.x[transmitter][b] = sample(2047, 2047);
    expect_bins(block, {4{32'h0000_7ffe}}, $sformatf("transmitter %0d negated at (2047, 2047)", transmitter));

    // -2048 samples negated on one link a receiver, in a quarter of the components
    correction = '0;
    /* verilator unroll_disable */
    for (int r = 0; r < RXS; r++) begin
      picked[r] = random_below(TXS);
      correction[8 * r + picked[r]] = 1'b1;
    end
    commit_even(correction);
    block = send_block(DATA_RANDOM, 0, 0);
    /* verilator unroll_disable */
    for (int t = 0; t < TXS; t++) begin
      /* verilator unroll_disable */
      for (int b = 0; b < BINS; b++) begin
        if (random_below(4) == 0) block.x[t][b][23:12] = 12'h800;
        if (random_below(4) == 0) block.x[t][b][11:0] = 12'h800;
      end
    end
    wait_idle(3000);
    $display("edge %0d: block %0d, -2048 samples negated on links %0d, %0d, %0d and %0d", cycle, block.number, picked[0],
             8 + picked[1], 16 + picked[2], 24 + picked[3]);
    wait_pending_clear();
    if (blocks_checked - checked < 5) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
  endtask

  // RSP_ADDR load at the start of a core reset

  // run a block on the staging set and check that the last word written to each address shows in its beat
  task automatic read_back_words(int addresses [$]);
    fdc_block check;
    bit complete;
    logic [127:0] beat;
    logic [31:0] with_word [$];
    logic [31:0] without_word [$];
    int dues [$];
    int last_due;
    rsp_entry_t logged;
    logic [31:0] seen;
    commit(OKAY);
    check = send_block(DATA_RANDOM, 0, 0);
    wait_block_in(check);
    wait_edge(check.last_edge + 3);

    // what each beat is with the word and without it
    last_due = 0;
    /* verilator unroll_disable */
    foreach (addresses[i]) begin
      int k;
      int r;
      r = addresses[i] / 1024;
      k = addresses[i] % BINS;
      beat = expected_beat(check, k, complete);
      with_word.push_back(beat[32*r +: 32]);
      logged = rsp_log[addresses[i]].pop_back();
      beat = expected_beat(check, k, complete);
      rsp_log[addresses[i]].push_back(logged);
      without_word.push_back(beat[32*r +: 32]);
      if (with_word[i] === without_word[i])
        fail($sformatf("bench: block %0d bin %0d receiver %0d does not depend on the word at %03h", check.number, k, r,
                       addresses[i]));
      dues.push_back(check.last_edge + out_latency + 8 * (k / 4) + k % 4);
      if (dues[i] > last_due) last_due = dues[i];
    end

    // compare the beats as they come
    while (cycle < last_due) begin
      @(tick);
      /* verilator unroll_disable */
      foreach (addresses[i]) begin
        if (dues[i] == cycle) begin
          logged = rsp_log[addresses[i]][rsp_log[addresses[i]].size() - 1];
          seen = out_data[32 * (addresses[i] / 1024) +: 32];
          if (out_valid !== 1'b1 || seen !== with_word[i])
            fail($sformatf("word accepted at edge %0d not at %03h: block %0d bin %0d receiver %0d reads %08h, expected %08h",
                           logged.edge_number, addresses[i], check.number, addresses[i] % BINS, addresses[i] / 1024,
                           seen, with_word[i]));
          else
            $display("edge %0d: word accepted at edge %0d read back from %03h in block %0d", cycle, logged.edge_number,
                     addresses[i], check.number);
        end
      end
    end
    wait_pending_clear();
    wait_idle(3000);
  endtask

  function automatic string reset_edge_name(int edge_number, int reference, string name);
    if (edge_number == reference) return name;
    return $sformatf("%s %s %0d", name, edge_number < reference ? "-" : "+",
                     edge_number < reference ? reference - edge_number : edge_number - reference);
  endfunction

  // RSP_ADDR write of value at W = e0 + write_offset against a core reset of first_edges edges, and a
  // second reset from e1 + second_gap of second_edges edges when second_edges > 0. Checks the edge of
  // bvalid and the pointer after the resets, and with read_back the first two words after them.
  task automatic reset_load_start_case(int write_offset, int first_edges, int second_gap, int second_edges,
                                       logic [11:0] value, bit read_back);
    int present_edge;
    int write_edge;
    int first_low;
    int first_high;
    int last_low;
    int load_edge;
    int bvalid_edge;
    int expected_pointer;
    string second;
    logic [31:0] data;
    logic [1:0] response;

    // plan the write on a cfg_clk edge, then the resets around it
    // A W after e1 stays on the cfg_clk edges before the reset only at an even distance from e1.
    wait_idle(3000);
    align_cfg();
    present_edge = cycle + 2 * 20;
    write_edge = present_edge + 2 + aw_latency;
    first_low = write_edge - write_offset;
    first_high = first_low + first_edges;
    if (write_offset > first_edges && (write_offset - first_edges) % 2 != 0)
      fail($sformatf("bench: W = e1 + %0d is not a cfg_clk edge", write_offset - first_edges));
    last_low = second_edges > 0 ? first_high + second_gap : first_low;

    // documented load edge and pointer after the resets
    if (write_offset >= 1 && write_offset <= first_edges + 1) load_edge = first_high + T_LOAD_RESET;
    else load_edge = write_edge + T_LOAD;
    expected_pointer = load_edge <= last_low + 1 ? 0 : int'(value);

    bvalid_rise = 0;
    fork
      begin
        core_reset(first_low, first_high);
        if (second_edges > 0) core_reset(first_high + second_gap, first_high + second_gap + second_edges);
      end
      begin
        wait_edge(present_edge);
        expect_write(ADDR_RSP, 32'(value), 4'hf, OKAY);
      end
    join
    if (aw_edge != write_edge) fail($sformatf("bench: RSP_ADDR write accepted at %0d, planned %0d", aw_edge, write_edge));

    // bvalid at the first cfg_clk edge at or after L + T_LOAD_B
    bvalid_edge = cfg_edge_from(load_edge + T_LOAD_B);
    second = second_edges > 0 ? $sformatf(", second reset of %0d from e1 + %0d", second_edges, second_gap) : "";
    if (bvalid_edge < 0) fail("bench: no cfg_clk edge seen after the load");
    if (bvalid_rise != bvalid_edge)
      fail($sformatf("RSP_ADDR = %03h at W = %s, reset of %0d%s: bvalid at edge %0d, expected %0d (L = %s)", value,
                     reset_edge_name(write_edge, first_low, "e0"), first_edges, second, bvalid_rise, bvalid_edge,
                     reset_edge_name(load_edge, first_low, "e0")));

    // the pointer after the resets
    axi_read(ADDR_RSP, data, response);
    if (response !== OKAY || data !== 32'(expected_pointer))
      fail($sformatf("RSP_ADDR = %03h at W = %s, reset of %0d%s: RSP_ADDR reads %08h response %b after the reset, expected %03h",
                     value, reset_edge_name(write_edge, first_low, "e0"), first_edges, second, data, response,
                     expected_pointer));
    rsp_pointer = expected_pointer;
    $display("edge %0d: RSP_ADDR = %03h at W = %s, reset of %0d%s, L = %s, bvalid at %s, pointer %03h after the reset",
             cycle, value, reset_edge_name(write_edge, first_low, "e0"), first_edges, second,
             reset_edge_name(load_edge, first_low, "e0"), reset_edge_name(bvalid_rise, load_edge, "L"), data[11:0]);
    if (read_back) send_and_read_back(2);
  endtask

  // send words from the pointer and find them through the outputs
  task automatic send_and_read_back(int count);
    int addresses [$];
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) addresses.push_back((rsp_pointer + i) % WORDS);
    rsp_mode = RSP_LIST;
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) queue_word(random96(), 0);
    wait_words_sent();
    rsp_mode = RSP_IDLE;
    check_pointer();
    read_back_words(addresses);
  endtask

  task automatic run_reset_load_start();
    int checked;
    if (!watch_on) begin
      start_up();
      write_links(random_links());
      commit(OKAY);
      fill_words(DATA_RANDOM);
      void'(send_block(DATA_RANDOM, 0, 0));
      wait_pending_clear();
    end
    wait_idle(3000);
    checked = blocks_checked;

    // W = e0 of a reset of one edge
    $display("edge %0d: RSP_ADDR write at e0 of a reset of one edge", cycle);
    reset_load_start_case(0, 1, 0, 0, 12'he0e, 1'b1);

    // W = e0 + 1, deferred to e1 + 2, which a second reset clears
    $display("edge %0d: RSP_ADDR write at e0 + 1, and a second reset from e1 + 1 or e1 + 2", cycle);
    /* verilator unroll_disable */
    for (int first_edges = 1; first_edges <= 3; first_edges++) begin
      /* verilator unroll_disable */
      for (int second_edges = 1; second_edges <= 3; second_edges++)
        reset_load_start_case(1, first_edges, 1, second_edges, 12'h00f, 1'b1);
      reset_load_start_case(1, first_edges, 2, 1, 12'h00f, 1'b1);
    end

    // every cfg_clk edge from e0 - 4 to e1 + 3 as W, with one reset
    // W = e1 + 1 and e1 + 3 are never cfg_clk edges, since the divider restarts at e1.
    $display("edge %0d: RSP_ADDR write at every cfg_clk edge from e0 - 4 to e1 + 3", cycle);
    /* verilator unroll_disable */
    for (int first_edges = 1; first_edges <= 3; first_edges++)
      for (int write_offset = -4; write_offset <= first_edges + 3; write_offset++)
        if (write_offset <= first_edges || (write_offset - first_edges) % 2 == 0)
          reset_load_start_case(write_offset, first_edges, 0, 0, 12'(1 + random_below(WORDS - 1)), 1'b0);

    // words go on from the last loaded value
    send_and_read_back(2);
    if (blocks_checked - checked < 14) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
  endtask

  // phase track of one signal through link (0, 0)

  real twiddle_re [BINS];
  real twiddle_im [BINS];
  real signal_re [128 * TRACK_BLOCKS + 128];
  real signal_im [128 * TRACK_BLOCKS + 128];
  logic [23:0] track_bins [TRACK_BLOCKS][BINS];

  // make the signal and the transform of each 256-sample window, rounded to the input bins
  function automatic void make_track_signal();
    real acc_re;
    real acc_im;
    int peak;
    int value_re;
    int value_im;
    /* verilator unroll_disable */
    for (int n = 0; n < BINS; n++) begin
      twiddle_re[n] = $cos(2.0 * 3.14159265358979323846 * n / BINS);
      twiddle_im[n] = $sin(2.0 * 3.14159265358979323846 * n / BINS);
    end
    /* verilator unroll_disable */
    foreach (signal_re[n]) begin
      signal_re[n] = real'(random_below(65) - 32);
      signal_im[n] = real'(random_below(65) - 32);
    end
    peak = 0;
    /* verilator unroll_disable */
    for (int m = 0; m < TRACK_BLOCKS; m++) begin
      /* verilator unroll_disable */
      for (int b = 0; b < BINS; b++) begin
        acc_re = 0.0;
        acc_im = 0.0;
        /* verilator unroll_disable */
        for (int n = 0; n < BINS; n++) begin
          int index;
          index = (b * n) % BINS;
          acc_re = acc_re + signal_re[128 * m + n] * twiddle_re[index] + signal_im[128 * m + n] * twiddle_im[index];
          acc_im = acc_im + signal_im[128 * m + n] * twiddle_re[index] - signal_re[128 * m + n] * twiddle_im[index];
        end
        value_re = $rtoi(acc_re + (acc_re < 0.0 ? -0.5 : 0.5));
        value_im = $rtoi(acc_im + (acc_im < 0.0 ? -0.5 : 0.5));
        if (value_re > peak) peak = value_re;
        if (-value_re > peak) peak = -value_re;
        if (value_im > peak) peak = value_im;
        if (-value_im > peak) peak = -value_im;
        track_bins[m][b] = sample(value_re, value_im);
      end
    end
    $display("edge %0d: track signal made, largest bin component %0d", cycle, peak);
    if (peak > 2047) fail($sformatf("bench: track bin component %0d out of the input range", peak));
  endfunction

  function automatic string complex_text(real re, real im);
    return $sformatf("%.4f%s%.4fj", re, im < 0.0 ? "-" : "+", im < 0.0 ? -im : im);
  endfunction

  // Judge block m over the kept half (samples 128 to 255) against the input samples shifted continuously.
  // The shift starts at block 0 with phase 0, and block m runs at d(m) bins from where block m - 1 ended.
  // Each out bin is within 0.75 of half the exact shifted bin in each component (input rounding halved,
  // and the fabric's rounding), so by Parseval the kept half is within 0.75 * sqrt(2) of half the shifted
  // samples in the 2-norm, and the ratio within 0.75 * sqrt(2) / |z| of 0.5.
  task automatic judge_track(int track, int offsets [TRACK_BLOCKS]);
    real ratio_re [TRACK_BLOCKS];
    real ratio_im [TRACK_BLOCKS];
    real tolerance [TRACK_BLOCKS];
    int half_turns;
    half_turns = offsets[0];
    /* verilator unroll_disable */
    for (int m = 0; m < TRACK_BLOCKS; m++) begin
      real numerator_re;
      real numerator_im;
      real energy;
      numerator_re = 0.0;
      numerator_im = 0.0;
      energy = 0.0;
      /* verilator unroll_disable */
      for (int n = 128; n < BINS; n++) begin
        real y_re;
        real y_im;
        real z_re;
        real z_im;
        int index;

        // inverse transform of the out beats at sample n
        y_re = 0.0;
        y_im = 0.0;
        /* verilator unroll_disable */
        for (int k = 0; k < BINS; k++) begin
          real out_re;
          real out_im;
          out_re = real'($signed(track_beats[m][k][31:16]));
          out_im = real'($signed(track_beats[m][k][15:0]));
          index = (k * n) % BINS;
          y_re = y_re + out_re * twiddle_re[index] - out_im * twiddle_im[index];
          y_im = y_im + out_re * twiddle_im[index] + out_im * twiddle_re[index];
        end
        y_re = y_re / BINS;
        y_im = y_im / BINS;

        // the input sample turned by the continuous phase
        index = (128 * half_turns + offsets[m] * (n - 128)) % BINS;
        z_re = signal_re[128 * m + n] * twiddle_re[index] - signal_im[128 * m + n] * twiddle_im[index];
        z_im = signal_re[128 * m + n] * twiddle_im[index] + signal_im[128 * m + n] * twiddle_re[index];
        numerator_re = numerator_re + y_re * z_re + y_im * z_im;
        numerator_im = numerator_im + y_im * z_re - y_re * z_im;
        energy = energy + z_re * z_re + z_im * z_im;
      end
      half_turns = half_turns + offsets[m];
      ratio_re[m] = numerator_re / energy;
      ratio_im[m] = numerator_im / energy;
      tolerance[m] = 0.75 * $sqrt(2.0) / $sqrt(energy);
      $display("edge %0d: track %0d block %0d at offset %0d, kept half %s of the continuous shift (tolerance %.4f)",
               cycle, track, m, offsets[m], complex_text(ratio_re[m], ratio_im[m]), tolerance[m]);
    end

    // one ratio in every block, and 0.5 in block 0, whose phase is 0
    if ((ratio_re[0] - 0.5) ** 2 + ratio_im[0] ** 2 > tolerance[0] ** 2)
      fail($sformatf("track %0d block 0: kept half %s of the continuous shift, expected 0.5", track,
                     complex_text(ratio_re[0], ratio_im[0])), 1'b1);
    /* verilator unroll_disable */
    for (int m = 1; m < TRACK_BLOCKS; m++)
      if ((ratio_re[m] - ratio_re[0]) ** 2 + (ratio_im[m] - ratio_im[0]) ** 2 > (tolerance[m] + tolerance[0]) ** 2)
        fail($sformatf("track %0d block %0d, offset %0d after %0d: kept half %s of the continuous shift, block 0 %s", track,
                       m, offsets[m], offsets[m - 1], complex_text(ratio_re[m], ratio_im[m]),
                       complex_text(ratio_re[0], ratio_im[0])), 1'b1);
  endtask

  // core reset, then blocks 0 to 7 of the signal with a COMMIT of the offset of link (0, 0) before each
  task automatic run_track(int track, int offsets [TRACK_BLOCKS]);
    fdc_block block;
    link_set_t links;
    int first_low;
    wait_idle(3000);
    wait_pending_clear();
    first_low = cycle + 20;
    core_reset(first_low, first_low + 8);
    track_first = blocks_made;

    // link (0, 0) corrected at weight 0 and slot 0, the others at random on zero responses
    links = random_links();
    links[0] = link_value(offsets[0], 0, 0, 1);
    write_links(links);
    /* verilator unroll_disable */
    for (int m = 0; m < TRACK_BLOCKS; m++) begin
      if (m > 0) write_link(0, link_value(offsets[m], 0, 0, 1));
      commit(OKAY);
      block = make_block(DATA_RANDOM);
      /* verilator unroll_disable */
      for (int t = 0; t < TXS; t++)
        for (int b = 0; b < BINS; b++) block.x[t][b] = t == 0 ? track_bins[m][b] : '0;
      spec_queue.push_back(block);
      wait_pending_clear();
      if (!block.committed || block.index != m) fail($sformatf("bench: track block %0d not on its own COMMIT", m));
    end
    wait_idle(3000);
    track_first = -1;
    judge_track(track, offsets);
  endtask

  task automatic run_phase_track();
    int checked;
    int first [TRACK_BLOCKS] = '{4, 4, 5, 5, 6, 7, 7, 8};
    int second [TRACK_BLOCKS] = '{3, 5, 4, 7, 9, 10, 255, 1};
    if (!watch_on) start_up();
    wait_idle(3000);
    wait_pending_clear();
    checked = blocks_checked;
    make_track_signal();

    // S0 = (1024, 0) on link (0, 0) at every bin, every other response 0
    load_pointer(0);
    rsp_mode = RSP_LIST;
    /* verilator unroll_disable */
    for (int address = 0; address < WORDS; address++)
      queue_word(address < BINS ? {72'd0, sample(1024, 0)} : 96'd0, 0);
    wait_words_sent();
    rsp_mode = RSP_IDLE;
    $display("edge %0d: response memory written, S0 = (1024, 0) on link (0, 0)", cycle);

    // steps of odd parity only, then steps of both parities at odd and even blocks from an odd offset
    run_track(1, first);
    run_track(2, second);
    if (blocks_checked - checked < 2 * TRACK_BLOCKS)
      fail($sformatf("only %0d blocks checked", blocks_checked - checked));
  endtask

  // Idle cycles inside a block, most of them before its last beat: 1 to 4 cycles, and 600, longer than the
  // block before takes to leave. Each block must start at its last beat, with its out beats due from that
  // edge, and no out beat may come in the gap. The blocks follow each other without a gap between them.
  task automatic run_last_beat_gaps();
    fdc_block blocks [9];
    int hold_beats [9] = '{-1, BEATS - 1, BEATS - 1, BEATS - 1, BEATS - 1, BEATS - 2, 1, BINS, BEATS - 1};
    int hold_lengths [9] = '{0, 1, 2, 3, 4, 1, 3, 2, 600};
    int last [9];
    int checked;
    fdc_block cut;
    fdc_block restarted;
    int cut_last;
    phase_start();
    checked = blocks_checked;
    write_links(random_links());
    commit(OKAY);
    rsp_mode = RSP_RANDOM;

    last[0] = cycle + 20 + BEATS - 1;
    /* verilator unroll_disable */
    for (int k = 1; k < 9; k++) last[k] = last[k - 1] + BEATS + hold_lengths[k];
    /* verilator unroll_disable */
    for (int k = 0; k < 9; k++) begin
      blocks[k] = send_block(DATA_RANDOM, last[k] - BEATS + 1 - hold_lengths[k], 0);
      blocks[k].hold_beat = hold_beats[k];
      blocks[k].hold_cycles = hold_lengths[k];
    end
    wait_idle(9000);
    rsp_stop();
    /* verilator unroll_disable */
    for (int k = 0; k < 9; k++) begin
      if (blocks[k].last_edge != last[k])
        fail($sformatf("bench: block %0d ended at %0d, planned %0d", blocks[k].number, blocks[k].last_edge, last[k]));
      if (blocks[k].held != hold_lengths[k])
        fail($sformatf("bench: block %0d held %0d cycles, planned %0d", blocks[k].number, blocks[k].held,
                       hold_lengths[k]));
      if (k > 0)
        $display("edge %0d: block %0d had %0d idle cycles before beat %0d, last beat at %0d, first out beat at %0d",
                 cycle, blocks[k].number, hold_lengths[k], hold_beats[k], blocks[k].last_edge,
                 blocks[k].first_out_edge);
    end
    if (blocks_checked - checked < 9) fail($sformatf("only %0d blocks checked", blocks_checked - checked));

    // A core reset whose first edge e0 samples the last beat of a block drops that beat, so the block never
    // starts, and a COMMIT pending across the reset is taken by the first block after it.
    write_links(random_links());
    cut_last = cycle + 40 + BEATS - 1;
    cut = send_block(DATA_RANDOM, cut_last - BEATS + 1, 0);
    restarted = send_block(DATA_RANDOM, cut_last + 12, 0);
    wait_edge(cut_last - 200);
    commit(OKAY);
    spec_cut_late = 1'b1;
    core_reset(cut_last, cut_last + 12);
    spec_cut_late = 1'b0;
    expect_read(ADDR_COMMIT, 32'h1, OKAY);
    check_links();
    wait_idle(3000);
    if (cut.last_edge != cut_last || !cut.broken)
      fail($sformatf("bench: block %0d ended at %0d, planned %0d at e0", cut.number, cut.last_edge, cut_last));
    if (!restarted.committed) fail($sformatf("bench: block %0d took no COMMIT", restarted.number));
    $display("edge %0d: block %0d's last beat at e0 = %0d dropped, block %0d took the pending COMMIT", cycle,
             cut.number, cut_last, restarted.number);
    if (blocks_checked - checked < 10) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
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

  // Each run is a process of its own, which run_named starts by number and waits for, so that the
  // simulator's build compiles each run apart rather than all of them in one function.
  int run_now = 0;
  bit run_late = 1'b0;

  function automatic int run_number(string name);
    case (name)
      "workload": return 1;
      "core_reset", "core_reset_late": return 2;
      "cfg_reset": return 3;
      "offsets": return 4;
      "full_scale": return 5;
      "commit_edge": return 6;
      "rsp_timing": return 7;
      "snapshot": return 8;
      "axi_map": return 9;
      "rsp_load": return 10;
      "reset_pulse": return 11;
      "reset_load_edge": return 12;
      "load_pair": return 13;
      "withdraw_edge": return 14;
      "withdraw_core_reset": return 15;
      "withdraw_cfg_reset": return 16;
      "withdraw_cfg_clear": return 17;
      "phase_steps": return 18;
      "phase_back_to_back": return 19;
      "phase_resets": return 20;
      "phase_full_scale": return 21;
      "reset_load_start": return 22;
      "phase_track": return 23;
      "last_beat_gaps": return 24;
      default: return 0;
    endcase
  endfunction

  initial forever begin
    wait (run_now == 1);
    run_workload();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 2);
    run_core_reset(run_late);
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 3);
    run_cfg_reset();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 4);
    run_offsets();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 5);
    run_full_scale();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 6);
    run_commit_edge();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 7);
    run_rsp_timing();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 8);
    run_snapshot();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 9);
    run_axi_map();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 10);
    run_rsp_load();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 11);
    run_reset_pulse();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 12);
    run_reset_load_edge();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 13);
    run_load_pair();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 14);
    run_withdraw_edge();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 15);
    run_withdraw_core_reset();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 16);
    run_withdraw_cfg_reset();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 17);
    run_withdraw_cfg_clear();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 18);
    run_phase_steps();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 19);
    run_phase_back_to_back();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 20);
    run_phase_resets();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 21);
    run_phase_full_scale();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 22);
    run_reset_load_start();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 23);
    run_phase_track();
    run_now = 0;
  end
  initial forever begin
    wait (run_now == 24);
    run_last_beat_gaps();
    run_now = 0;
  end

  task automatic run_named(string name);
    if (run_number(name) == 0) fail($sformatf("unknown run %s", name));
    else begin
      run_late = name == "core_reset_late";
      run_now = run_number(name);
      wait (run_now == 0);
    end
  endtask

  initial begin
    int seed;
    string next_name;
    string names[$];
    logic [63:0] mixed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    // +id gives the ID of another release, so that the runs can be made on its RTL
    if (!$value$plusargs("id=%h", id_value)) id_value = ID_VALUE;

    // seed the generator from the run name and seed
    mixed = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    /* verilator unroll_disable */
    for (int i = 0; i < test_name.len(); i++) mixed = (mixed ^ 64'(test_name[i])) * 64'h0000_0100_0000_01b3;
    rng_state = (mixed == 0) ? 64'h1 : mixed;
    snapshot_salt = random32();

    errors = 0;
    beats_checked = 0;
    blocks_checked = 0;
    $display("fdc_tb: run %s, seed %0d, clock %0d ps", test_name, seed, high_ps + low_ps);

    // The run list has no room left, so some runs follow another one, several in a comma list.
    names.push_back(test_name);
    if ($value$plusargs("then=%s", next_name)) begin
      int from;
      from = 0;
      /* verilator unroll_disable */
      for (int i = 0; i <= next_name.len(); i++) begin
        if (i == next_name.len() || next_name[i] == ",") begin
          names.push_back(next_name.substr(from, i - 1));
          from = i + 1;
        end
      end
    end
    // one call site, so that the simulator's build holds each run once
    /* verilator unroll_disable */
    foreach (names[n]) run_named(names[n]);

    repeat (20) @(tick);
    if (lost_words.size() > 0) begin
      int shown;
      shown = 0;
      /* verilator unroll_disable */
      foreach (lost_state[i]) if (lost_state[i] == 1) shown = shown + 1;
      $display("fdc_tb: %0d words accepted at e0, %0d of them read back as lost", lost_words.size(), shown);
    end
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
