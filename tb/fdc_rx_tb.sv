// Receiver partition testbench

module fdc_rx_tb;

  import fdc_ref_pkg::*;

  localparam int LANES = 4;
  localparam int GROUPS = 64;
  localparam int SLOTS = 8;
  localparam int BANK_WORDS = 256;
  // lane l's bin is driven T_RX + l edges after the edge that samples slot 7
  localparam int T_RX = 6;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic xb_valid = 1'b0;
  logic [2:0] xb_slot = '0;
  // The bench keeps the slot parity in xb_tx[0] for its own use, and the partition takes [2:1].
  logic [2:0] xb_tx = '0;
  logic xb_negate = 1'b0;
  logic [5:0] xb_group = '0;
  logic [5:0] xb_weight = '0;
  logic xb_cur = 1'b0;
  logic [95:0] xb_bin = '0;
  logic rw_valid = 1'b0;
  logic [9:0] rw_addr = '0;
  logic [95:0] rw_data = '0;
  wire rw_ready;
  wire bin_valid;
  wire [31:0] bin_data;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  fdc_rx dut (
    .clk(clk),
    .rst_n(rst_n),
    .xb_valid(xb_valid),
    .xb_slot(xb_slot),
    .xb_tx(xb_tx[2:1]),
    .xb_negate(xb_negate),
    .xb_group(xb_group),
    .xb_weight(xb_weight),
    .xb_cur(xb_cur),
    .xb_bin(xb_bin),
    .rw_valid(rw_valid),
    .rw_addr(rw_addr),
    .rw_data(rw_data),
    .rw_ready(rw_ready),
    .bin_valid(bin_valid),
    .bin_data(bin_data),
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
  int cycle = 0;
  string test_name = "rule_edge";

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 40) $display("ERROR edge %0d (%0t): %s", cycle, $realtime, message);
    if (errors == 40) $display("ERROR further errors are counted, not printed");
  endfunction

  // lane beats
  // The beats run back to back from beats_from for beat_blocks blocks. A beat of an even slot
  // sampled at edge e reads every bank at e + 1, so the banks are read at every second edge.
  int beats_from = -1000;
  int beat_blocks = 0;
  int pair_rotation = 0;

  // negate bits of valid beats: 0 unless a run draws them, with one chance in negate_chance of 1
  // Sample components of -2048 come with one chance in full_scale_chance, never for 0.
  int negate_chance = 0;
  int full_scale_chance = 0;
  int negated_beats [2] = '{0, 0};

  function automatic bit beat_at(int edge_number);
    return edge_number >= beats_from && edge_number < beats_from + BEATS * beat_blocks;
  endfunction

  function automatic bit read_at(int edge_number);
    return beat_at(edge_number - 1) && ((edge_number - 1 - beats_from) % 2 == 0);
  endfunction

  event tick;

  initial begin
    forever begin
      @(tick);
      if (beat_at(cycle + 1)) begin
        int index;
        int slot;
        index = cycle + 1 - beats_from;
        slot = index % SLOTS;
        if (slot == 0) pair_rotation = random_below(4);
        xb_valid = 1'b1;
        xb_slot = 3'(slot);
        xb_tx = {2'((slot / 2 + pair_rotation) % 4), 1'(slot % 2)};
        xb_group = 6'((index / SLOTS) % GROUPS);
        xb_weight = 6'(random_below(64));
        xb_cur = 1'(random_below(2));
        xb_bin = random96();
        xb_negate = 1'b0;
        if (negate_chance > 0) xb_negate = random_below(negate_chance) == 0;
        if (full_scale_chance > 0)
          for (int component = 0; component < 8; component++)
            if (random_below(full_scale_chance) == 0) xb_bin[12*component +: 12] = 12'h800;
      end else begin
        xb_valid = 1'b0;
        xb_slot = 3'(random_below(8));
        xb_tx = 3'(random_below(8));
        xb_negate = xb_tx[0];
        xb_group = 6'(random_below(64));
        xb_bin = random96();
      end
    end
  end

  // bank model
  // Each bank writes the head of its queue at every edge without a read, and a word sampled
  // at edge q can be written from q + 1 on, as the interface description states.
  logic [95:0] memory [LANES][BANK_WORDS];
  logic [7:0] queue_address [LANES][$];
  logic [95:0] queue_data [LANES][$];
  int words_sent [LANES];
  int full_reads [LANES];
  int words_behind [LANES];
  int longest_queue [LANES];

  // worst-case queue of the traffic rule, whatever the read edges
  int rule_free [LANES];
  int rule_read [LANES];
  bit rule_broken = 1'b0;

  // one group as read: the four beats of the even slots and the words they read
  typedef struct {
    logic [2:0] tx;
    logic [5:0] weight;
    logic current;
    logic negate;
    logic [95:0] samples;
  } beat_t;

  beat_t group_beats [SLOTS];
  logic [95:0] group_words [LANES][SLOTS / 2];

  typedef struct {
    int due;
    int lane;
    int group;
    logic [31:0] bin;
  } expected_t;

  expected_t expected [$];
  int bins_checked = 0;
  int bins_unknown = 0;

  // what the partition holds before the next edge
  logic reset_on = 1'b1;
  logic reset_previous = 1'b1;
  logic rw_ready_seen = 1'b0;
  logic read_next = 1'b0;
  logic [7:0] read_address = '0;
  logic [2:0] read_slot = '0;
  int reset_end = 1000000;
  bit watch_bins = 1'b0;

  // bin_valid must stay 0 from p0 + 1 of a partition reset until the first group after it
  int reset_start = -1000;
  int held_from = 1000000;
  int held_edges = 0;

  function automatic logic [31:0] group_bin(int lane);
    int acc_re;
    int acc_im;
    acc_re = 0;
    acc_im = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [95:0] word;
      logic [47:0] snapshots;
      logic [23:0] current;
      logic [23:0] other;
      logic [23:0] x;
      int h_re;
      int h_im;
      word = group_words[lane][slot / 2];
      snapshots = group_beats[slot].tx[0] ? word[95:48] : word[47:0];
      current = group_beats[slot].current ? snapshots[47:24] : snapshots[23:0];
      other = group_beats[slot].current ? snapshots[23:0] : snapshots[47:24];
      h_re = interpolate(signed_12(current[23:12]), signed_12(other[23:12]), int'(group_beats[slot].weight));
      h_im = interpolate(signed_12(current[11:0]), signed_12(other[11:0]), int'(group_beats[slot].weight));
      x = group_beats[slot].samples[24*lane +: 24];
      if (group_beats[slot].negate) begin
        acc_re = acc_re - (h_re * signed_12(x[23:12]) - h_im * signed_12(x[11:0]));
        acc_im = acc_im - (h_re * signed_12(x[11:0]) + h_im * signed_12(x[23:12]));
      end else begin
        acc_re = acc_re + h_re * signed_12(x[23:12]) - h_im * signed_12(x[11:0]);
        acc_im = acc_im + h_re * signed_12(x[11:0]) + h_im * signed_12(x[23:12]);
      end
    end
    return {round_saturate(acc_re), round_saturate(acc_im)};
  endfunction

  function automatic bit group_known(int lane);
    for (int pair = 0; pair < SLOTS / 2; pair++) begin
      if ($isunknown(group_words[lane][pair])) return 1'b0;
    end
    return 1'b1;
  endfunction

  // account for what the partition sampled at edge `cycle`
  function automatic void account_edge();
    for (int lane = 0; lane < LANES; lane++) begin
      bit word;
      word = rw_valid && rw_addr[9:8] == 2'(lane) && rw_ready_seen === 1'b1;

      // check the traffic rule
      if (reset_on) begin
        rule_free[lane] = 0;
        rule_read[lane] = 0;
      end else begin
        int free;
        free = rule_free[lane] > rule_read[lane] ? rule_free[lane] : rule_read[lane];
        free = (free > 0 ? free - 1 : 0) + int'(word);
        rule_read[lane] = rule_free[lane] + int'(word);
        rule_free[lane] = free;
        if ((free > 2 || rule_read[lane] > 2) && !rule_broken) begin
          rule_broken = 1'b1;
          $display("edge %0d: words to bank %0d break the traffic rule", cycle, lane);
        end
      end

      // read, or write the queue head
      if (read_next) begin
        if (queue_data[lane].size() == 2) full_reads[lane] = full_reads[lane] + 1;
        if (queue_data[lane].size() == 1 && word) words_behind[lane] = words_behind[lane] + 1;
        group_words[lane][int'(read_slot) / 2] = memory[lane][read_address];
      end else if (queue_data[lane].size() > 0) begin
        memory[lane][queue_address[lane].pop_front()] = queue_data[lane].pop_front();
      end

      // clear the queue where rw_ready is sampled 0, after its write at that edge
      if (rw_ready_seen !== 1'b1) begin
        queue_address[lane].delete();
        queue_data[lane].delete();
      end

      // queue the word sampled at this edge
      if (word) begin
        queue_address[lane].push_back(rw_addr[7:0]);
        queue_data[lane].push_back(rw_data);
        words_sent[lane] = words_sent[lane] + 1;
        if (queue_data[lane].size() > longest_queue[lane]) longest_queue[lane] = queue_data[lane].size();
      end
    end
  endfunction

  // record the beat sampled at edge `cycle` and queue the bins of a finished group
  function automatic void account_beat();
    if (xb_valid !== 1'b1 || reset_on) return;
    group_beats[xb_slot].tx = xb_tx;
    group_beats[xb_slot].weight = xb_weight;
    group_beats[xb_slot].current = xb_cur;
    group_beats[xb_slot].negate = xb_negate;
    group_beats[xb_slot].samples = xb_bin;
    if (xb_negate === 1'b1) negated_beats[xb_slot[0]]++;
    if (xb_slot == 3'd7) begin
      held_from = 1000000;
      for (int lane = 0; lane < LANES; lane++) begin
        expected_t entry;
        entry.due = cycle + T_RX + lane;
        entry.lane = lane;
        entry.group = int'(xb_group);
        entry.bin = group_known(lane) ? group_bin(lane) : 32'hx;
        expected.push_back(entry);
      end
    end
  endfunction

  // compare the bin driven at edge `cycle`
  function automatic void check_bins();
    if (!watch_bins) return;
    if (expected.size() > 0 && expected[0].due == cycle) begin
      expected_t entry;
      entry = expected.pop_front();
      if (bin_valid !== 1'b1) begin
        fail($sformatf("bin_valid low where lane %0d's bin of group %0d was due", entry.lane, entry.group));
      end else if ($isunknown(entry.bin)) begin
        bins_unknown = bins_unknown + 1;
      end else if (bin_data !== entry.bin) begin
        fail($sformatf("lane %0d, group %0d: bin_data %h, expected %h", entry.lane, entry.group, bin_data, entry.bin));
      end else begin
        bins_checked = bins_checked + 1;
      end
    end else if (bin_valid !== 1'b0) begin
      if (cycle >= held_from)
        fail($sformatf("bin_valid %b at p0 + %0d, before the first group after the partition reset", bin_valid,
                       cycle - reset_start));
      else
        fail($sformatf("bin_valid %b with no bin due", bin_valid));
    end else if (cycle >= held_from) begin
      held_edges = held_edges + 1;
    end
  endfunction

  always @(negedge clk) begin
    cycle = cycle + 1;

    // check the port rules at this edge
    if (rw_valid === 1'b1 && rw_ready_seen !== 1'b1) fail("word sent while rw_ready was low");
    if (cycle == reset_end + 1 && rw_ready_seen !== 1'b0) fail("rw_ready high one edge after the reset");
    if (cycle > reset_end + 2 && !reset_on && rw_ready_seen !== 1'b1) fail("rw_ready low out of reset");
    if (cycle > 2 && rw_ready_seen !== !reset_previous) fail("rw_ready is not rst_n two edges late");
    if (scan_out !== 4'd0) fail("scan_out not 0");

    account_edge();
    account_beat();
    check_bins();

    // keep what the next edge depends on
    // The partition registers its reset once, so the reads stop one edge after rst_n.
    read_next = xb_valid === 1'b1 && !xb_slot[0] && !reset_on;
    read_address = {xb_tx[2:1], xb_group};
    read_slot = xb_slot;
    reset_previous = reset_on;
    reset_on = rst_n !== 1'b1;
    rw_ready_seen = rw_ready;
    -> tick;
  end

  // response word driver

  task automatic idle_edge();
    rw_valid = 1'b0;
    rw_addr = 10'(random32());
    rw_data = random96();
    @(tick);
  endtask

  task automatic send_word(int lane, logic [7:0] address, logic [95:0] data);
    rw_valid = 1'b1;
    rw_addr = {2'(lane), address};
    rw_data = data;
    @(tick);
    rw_valid = 1'b0;
  endtask

  task automatic reset_partition(int low_edges);
    rst_n = 1'b0;
    repeat (low_edges) idle_edge();
    rst_n = 1'b1;
    idle_edge();
    reset_end = cycle;
    $display("edge %0d: rst_n sampled high", reset_end);
    for (int lane = 0; lane < LANES; lane++) begin
      rule_free[lane] = 0;
      rule_read[lane] = 0;
    end
    while (rw_ready !== 1'b1) idle_edge();
    watch_bins = 1'b1;
  endtask

  // write every address of every bank, one bank after another at each edge
  task automatic fill_banks();
    for (int index = 0; index < LANES * BANK_WORDS; index++) begin
      send_word(index % LANES, 8'(index / LANES), random96());
    end
    repeat (8) idle_edge();
    $display("edge %0d: %0d words written to fill the banks", cycle, LANES * BANK_WORDS);
  endtask

  task automatic start_beats(int blocks);
    beats_from = cycle + 2;
    beat_blocks = blocks;
    $display("edge %0d: %0d blocks of lane beats from edge %0d", cycle, blocks, beats_from);
    idle_edge();
  endtask

  function automatic bit listed(int values[$], int value);
    foreach (values[i]) begin
      if (values[i] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  // send words to one bank at the given offsets from the next edge that meets the read phase
  // read_second 1 puts the word at offset 1 on a read edge.
  task automatic send_pattern(int lane, int offsets[$], bit read_second);
    int first;
    int last;
    logic [7:0] address;
    while (read_at(cycle + 2) != read_second) idle_edge();
    first = cycle + 1;
    last = first + offsets[$];
    address = 8'(random_below(BANK_WORDS));
    for (int edge_number = first; edge_number <= last; edge_number++) begin
      if (listed(offsets, edge_number - first)) begin
        send_word(lane, address, random96());
        // Flip a group bit between neighbouring words, so that a word written to the wrong
        // entry or with a stray address bit shows.
        address = address ^ 8'h04 ^ 8'(random_below(BANK_WORDS) & 8'hf3);
      end else begin
        idle_edge();
      end
    end
  endtask

  // the fastest traffic that the rule allows, against reads at every second edge
  task automatic send_rule_edge_traffic(int until_edge);
    int patterns;
    patterns = 0;
    while (cycle < until_edge - 40) begin
      int lane;
      int kind;
      int extras;
      int offsets[$];
      lane = random_below(LANES);
      kind = random_below(4);
      extras = random_below(6);
      offsets = '{0, 1};
      case (kind)
        // three at consecutive edges, then one at every second edge
        0, 1: begin
          offsets.push_back(2);
          for (int extra = 0; extra < extras; extra++) offsets.push_back(4 + 2 * extra);
        end
        // two at consecutive edges
        2: ;
        // one word, to change which queue entry the next pattern starts in
        default: offsets = '{0};
      endcase
      send_pattern(lane, offsets, kind != 3 ? 1'b1 : 1'(random_below(2)));
      repeat (4 + random_below(4)) idle_edge();
      patterns = patterns + 1;
    end
    $display("edge %0d: %0d word patterns sent", cycle, patterns);
  endtask

  task automatic wait_bins_out(int limit);
    int stop;
    stop = cycle + limit;
    while ((expected.size() > 0 || beat_at(cycle)) && cycle < stop) idle_edge();
    if (expected.size() > 0) fail($sformatf("%0d bins still due", expected.size()));
  endtask

  task automatic run_rule_edge();
    reset_partition(4);
    fill_banks();

    // two blocks of reads with words at the rule's limit, then one block that reads every word back
    start_beats(3);
    send_rule_edge_traffic(beats_from + 2 * BEATS);
    wait_bins_out(2 * BEATS);
    if (rule_broken) fail("the bench broke the traffic rule");
    for (int lane = 0; lane < LANES; lane++) begin
      $display("bank %0d: %0d words, %0d reads with two words queued, %0d words queued behind one at a read, %0d words queued at most",
               lane, words_sent[lane], full_reads[lane], words_behind[lane], longest_queue[lane]);
      if (full_reads[lane] == 0 || words_behind[lane] == 0)
        fail($sformatf("bank %0d never had a full queue at a read, or never took a word behind another at a read", lane));
    end
    if (bins_checked != 3 * BINS) fail($sformatf("%0d bins checked, expected %0d", bins_checked, 3 * BINS));
  endtask

  // four words at consecutive edges, with reads at the second and the fourth
  task automatic run_rule_break();
    int lane;
    reset_partition(4);
    fill_banks();
    start_beats(1);
    repeat (16) idle_edge();
    lane = random_below(LANES);
    $display("edge %0d: four words to bank %0d from edge %0d", cycle, lane, cycle + 1);
    send_pattern(lane, '{0, 1, 2, 3}, 1'b1);
    repeat (20) idle_edge();
    fail("four words went into one bank, which the bank's assertion must report");
  endtask

  // two words to one bank at p0 - 2 and p0 - 1, with reads at p0 - 1 and p0 + 1
  // The queue still holds the second word when the reset comes, and must write it at p0 + 2.
  task automatic reset_queue_case(int low_edges);
    int lane;
    int first_low;
    int first_bins;
    int slot_edges [2];
    logic [7:0] addresses [2];
    logic [95:0] words [2];
    logic [95:0] old_words [2];
    logic [31:0] with_word [2];
    logic [31:0] without_word [2];
    string outcome;

    lane = random_below(LANES);
    addresses[0] = 8'(random_below(BANK_WORDS));
    do addresses[1] = 8'(random_below(BANK_WORDS)); while (addresses[1] == addresses[0]);
    for (int i = 0; i < 2; i++) begin
      words[i] = random96();
      old_words[i] = memory[lane][addresses[i]];
    end

    // end one block of beats with reads at p0 - 1 and p0 + 1
    start_beats(1);
    first_low = beats_from + BEATS - 2;
    if (!read_at(first_low - 1) || !read_at(first_low + 1) || read_at(first_low + 3))
      fail("bench: reads not at p0 - 1 and p0 + 1");
    while (cycle < first_low - 3) idle_edge();
    send_word(lane, addresses[0], words[0]);
    send_word(lane, addresses[1], words[1]);
    rst_n = 1'b0;
    idle_edge();
    if (!read_next) fail("bench: no read at p0 + 1");
    $display("edge %0d: words to bank %0d at %02h and %02h taken at %0d and %0d, reads at %0d and %0d, rst_n low from %0d for %0d edges",
             cycle, lane, addresses[0], addresses[1], first_low - 2, first_low - 1, first_low - 1, first_low + 1, first_low,
             low_edges);

    // drop the bins due after p0, and watch bin_valid through the reset
    // The reset falls inside the bins of group 62, so lanes 0 and 1 are due by p0 and lanes 2 and 3 after it.
    if (expected.size() != 2) fail($sformatf("bench: %0d bins of group 62 due after p0, expected 2", expected.size()));
    expected.delete();
    reset_start = first_low;
    held_from = first_low + 1;
    held_edges = 0;
    reset_partition(low_edges - 1);
    if (reset_end != first_low + low_edges) fail("bench: rst_n not high at p0 + the reset length");
    for (int i = 0; i < 2; i++)
      if (memory[lane][addresses[i]] !== words[i]) fail($sformatf("bench: word %0d not written in the bank model", i));

    // read the bank back, and check the bins that hold each word
    first_bins = bins_checked;
    start_beats(1);
    for (int i = 0; i < 2; i++) slot_edges[i] = beats_from + SLOTS * int'(addresses[i][5:0]) + SLOTS - 1;
    while (cycle < beats_from || expected.size() > 0 || beat_at(cycle)) begin
      idle_edge();
      for (int i = 0; i < 2; i++) begin
        if (cycle == slot_edges[i]) begin
          int pair;
          logic [95:0] kept;
          pair = -1;
          for (int slot = 0; slot < SLOTS; slot += 2)
            if (group_beats[slot].tx[2:1] == addresses[i][7:6]) pair = slot / 2;
          if (pair < 0) begin
            fail("bench: pair of the word not read in its group");
          end else begin
            with_word[i] = group_bin(lane);
            kept = group_words[lane][pair];
            group_words[lane][pair] = old_words[i];
            without_word[i] = group_bin(lane);
            group_words[lane][pair] = kept;
            if (with_word[i] === without_word[i]) fail($sformatf("bench: bin of group %0d does not depend on word %0d", addresses[i][5:0], i));
          end
        end
        if (cycle == slot_edges[i] + T_RX + lane) begin
          outcome = bin_data === without_word[i] ? "lost" : "wrong";
          if (bin_valid !== 1'b1 || bin_data !== with_word[i])
            fail($sformatf("word %02h of bank %0d taken at edge %0d %s: bin_data %h, expected %h", addresses[i], lane,
                           first_low - 2 + i, outcome, bin_data, with_word[i]));
          else
            $display("edge %0d: word %02h of bank %0d taken at edge %0d read back", cycle, addresses[i], lane, first_low - 2 + i);
        end
      end
    end
    if (bins_checked - first_bins != BINS) fail($sformatf("%0d bins checked after the reset, expected %0d", bins_checked - first_bins, BINS));
    $display("edge %0d: bin_valid 0 at %0d edges from p0 + 1 to the first group after the reset", cycle, held_edges);
    if (held_from <= cycle || held_edges < reset_end + 2 - first_low)
      fail($sformatf("bench: bin_valid watched at %0d edges from p0 + 1", held_edges));
  endtask

  // negate bits drawn for every beat, at even and odd slots, with samples of -2048 among the others
  task automatic run_negate_slots();
    reset_partition(4);
    fill_banks();
    negate_chance = 2;
    full_scale_chance = 6;
    start_beats(2);
    while (cycle < beats_from) idle_edge();
    wait_bins_out(3 * BEATS);
    $display("edge %0d: negate bit 1 in %0d beats of even slots and %0d of odd slots", cycle, negated_beats[0],
             negated_beats[1]);
    if (negated_beats[0] < 100 || negated_beats[1] < 100) fail("bench: too few negated beats at even or odd slots");
    if (bins_checked != 2 * BINS) fail($sformatf("%0d bins checked, expected %0d", bins_checked, 2 * BINS));
  endtask

  task automatic run_reset_queue();
    reset_partition(4);
    fill_banks();

    // resets of two edges, one edge and nine edges
    reset_queue_case(2);
    reset_queue_case(1);
    reset_queue_case(9);
  endtask

  // watchdog and run selection

  int watchdog_cycles = 8000;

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
    if (!$value$plusargs("test=%s", test_name)) test_name = "rule_edge";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // seed the generator from the run name and seed
    mixed = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    for (int i = 0; i < test_name.len(); i++) mixed = (mixed ^ 64'(test_name[i])) * 64'h0000_0100_0000_01b3;
    rng_state = (mixed == 0) ? 64'h1 : mixed;
    for (int lane = 0; lane < LANES; lane++) begin
      words_sent[lane] = 0;
      full_reads[lane] = 0;
      words_behind[lane] = 0;
      longest_queue[lane] = 0;
    end
    $display("fdc_rx_tb: run %s, seed %0d, clock %0d ps", test_name, seed, high_ps + low_ps);

    case (test_name)
      "rule_edge": run_rule_edge();
      "rule_break": run_rule_break();
      "reset_queue": run_reset_queue();
      "negate_slots": run_negate_slots();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    repeat (10) idle_edge();
    $display("fdc_rx_tb: %0d bins checked, %0d from words never written, %0d edges", bins_checked, bins_unknown, cycle);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
