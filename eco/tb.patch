diff -ru a/tb/fdc_ref_pkg.sv b/tb/fdc_ref_pkg.sv
--- a/tb/fdc_ref_pkg.sv
+++ b/tb/fdc_ref_pkg.sv
@@ -17,7 +17,7 @@
   localparam logic [11:0] ADDR_COMMIT = 12'h004;
   localparam logic [11:0] ADDR_RSP = 12'h008;
   localparam logic [11:0] ADDR_LINK = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h4644_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4644_4302;
   localparam logic [31:0] LINK_MASK = 32'h0001_3fff;
 
   localparam logic [1:0] OKAY = 2'b00;
diff -ru a/tb/fdc_rx_tb.sv b/tb/fdc_rx_tb.sv
--- a/tb/fdc_rx_tb.sv
+++ b/tb/fdc_rx_tb.sv
@@ -183,6 +183,7 @@
 
   // what the partition holds before the next edge
   logic reset_on = 1'b1;
+  logic reset_previous = 1'b1;
   logic rw_ready_seen = 1'b0;
   logic read_next = 1'b0;
   logic [7:0] read_address = '0;
@@ -227,7 +228,7 @@
   function automatic void account_edge();
     for (int lane = 0; lane < LANES; lane++) begin
       bit word;
-      word = rw_valid && rw_addr[9:8] == 2'(lane) && !reset_on;
+      word = rw_valid && rw_addr[9:8] == 2'(lane) && rw_ready_seen === 1'b1;
 
       // check the traffic rule
       if (reset_on) begin
@@ -246,10 +247,7 @@
       end
 
       // read, or write the queue head
-      if (reset_on) begin
-        queue_address[lane].delete();
-        queue_data[lane].delete();
-      end else if (read_next) begin
+      if (read_next) begin
         if (queue_data[lane].size() == 2) full_reads[lane] = full_reads[lane] + 1;
         if (queue_data[lane].size() == 1 && word) words_behind[lane] = words_behind[lane] + 1;
         group_words[lane][int'(read_slot) / 2] = memory[lane][read_address];
@@ -257,6 +255,12 @@
         memory[lane][queue_address[lane].pop_front()] = queue_data[lane].pop_front();
       end
 
+      // clear the queue where rw_ready is sampled 0, after its write at that edge
+      if (rw_ready_seen !== 1'b1) begin
+        queue_address[lane].delete();
+        queue_data[lane].delete();
+      end
+
       // queue the word sampled at this edge
       if (word) begin
         queue_address[lane].push_back(rw_addr[7:0]);
@@ -313,6 +317,7 @@
     if (rw_valid === 1'b1 && rw_ready_seen !== 1'b1) fail("word sent while rw_ready was low");
     if (cycle == reset_end + 1 && rw_ready_seen !== 1'b0) fail("rw_ready high one edge after the reset");
     if (cycle > reset_end + 2 && !reset_on && rw_ready_seen !== 1'b1) fail("rw_ready low out of reset");
+    if (cycle > 2 && rw_ready_seen !== !reset_previous) fail("rw_ready is not rst_n two edges late");
     if (scan_out !== 4'd0) fail("scan_out not 0");
 
     account_edge();
@@ -320,10 +325,11 @@
     check_bins();
 
     // keep what the next edge depends on
-    // The partition registers its reset once, so the banks leave reset one edge after rst_n.
+    // The partition registers its reset once, so the reads stop one edge after rst_n.
     read_next = xb_valid === 1'b1 && !xb_slot[0] && !reset_on;
     read_address = {xb_tx[2:1], xb_group};
     read_slot = xb_slot;
+    reset_previous = reset_on;
     reset_on = rst_n !== 1'b1;
     rw_ready_seen = rw_ready;
     -> tick;
@@ -476,6 +482,98 @@
     fail("four words went into one bank, which the bank's assertion must report");
   endtask
 
+  // two words to one bank at p0 - 2 and p0 - 1, with reads at p0 - 1 and p0 + 1
+  // The queue still holds the second word when the reset comes, and must write it at p0 + 2.
+  task automatic reset_queue_case(int low_edges);
+    int lane;
+    int first_low;
+    int first_bins;
+    int slot_edges [2];
+    logic [7:0] addresses [2];
+    logic [95:0] words [2];
+    logic [95:0] old_words [2];
+    logic [31:0] with_word [2];
+    logic [31:0] without_word [2];
+    string outcome;
+
+    lane = random_below(LANES);
+    addresses[0] = 8'(random_below(BANK_WORDS));
+    do addresses[1] = 8'(random_below(BANK_WORDS)); while (addresses[1] == addresses[0]);
+    for (int i = 0; i < 2; i++) begin
+      words[i] = random96();
+      old_words[i] = memory[lane][addresses[i]];
+    end
+
+    // end one block of beats with reads at p0 - 1 and p0 + 1
+    start_beats(1);
+    first_low = beats_from + BEATS - 2;
+    if (!read_at(first_low - 1) || !read_at(first_low + 1) || read_at(first_low + 3))
+      fail("bench: reads not at p0 - 1 and p0 + 1");
+    while (cycle < first_low - 3) idle_edge();
+    send_word(lane, addresses[0], words[0]);
+    send_word(lane, addresses[1], words[1]);
+    rst_n = 1'b0;
+    idle_edge();
+    if (!read_next) fail("bench: no read at p0 + 1");
+    $display("edge %0d: words to bank %0d at %02h and %02h taken at %0d and %0d, reads at %0d and %0d, rst_n low from %0d for %0d edges",
+             cycle, lane, addresses[0], addresses[1], first_low - 2, first_low - 1, first_low - 1, first_low + 1, first_low,
+             low_edges);
+
+    // drop the bins that the reset cuts off
+    watch_bins = 1'b0;
+    expected.delete();
+    reset_partition(low_edges - 1);
+    if (reset_end != first_low + low_edges) fail("bench: rst_n not high at p0 + the reset length");
+    for (int i = 0; i < 2; i++)
+      if (memory[lane][addresses[i]] !== words[i]) fail($sformatf("bench: word %0d not written in the bank model", i));
+
+    // read the bank back, and check the bins that hold each word
+    first_bins = bins_checked;
+    start_beats(1);
+    for (int i = 0; i < 2; i++) slot_edges[i] = beats_from + SLOTS * int'(addresses[i][5:0]) + SLOTS - 1;
+    while (cycle < beats_from || expected.size() > 0 || beat_at(cycle)) begin
+      idle_edge();
+      for (int i = 0; i < 2; i++) begin
+        if (cycle == slot_edges[i]) begin
+          int pair;
+          logic [95:0] kept;
+          pair = -1;
+          for (int slot = 0; slot < SLOTS; slot += 2)
+            if (group_beats[slot].tx[2:1] == addresses[i][7:6]) pair = slot / 2;
+          if (pair < 0) begin
+            fail("bench: pair of the word not read in its group");
+          end else begin
+            with_word[i] = group_bin(lane);
+            kept = group_words[lane][pair];
+            group_words[lane][pair] = old_words[i];
+            without_word[i] = group_bin(lane);
+            group_words[lane][pair] = kept;
+            if (with_word[i] === without_word[i]) fail($sformatf("bench: bin of group %0d does not depend on word %0d", addresses[i][5:0], i));
+          end
+        end
+        if (cycle == slot_edges[i] + T_RX + lane) begin
+          outcome = bin_data === without_word[i] ? "lost" : "wrong";
+          if (bin_valid !== 1'b1 || bin_data !== with_word[i])
+            fail($sformatf("word %02h of bank %0d taken at edge %0d %s: bin_data %h, expected %h", addresses[i], lane,
+                           first_low - 2 + i, outcome, bin_data, with_word[i]));
+          else
+            $display("edge %0d: word %02h of bank %0d taken at edge %0d read back", cycle, addresses[i], lane, first_low - 2 + i);
+        end
+      end
+    end
+    if (bins_checked - first_bins != BINS) fail($sformatf("%0d bins checked after the reset, expected %0d", bins_checked - first_bins, BINS));
+  endtask
+
+  task automatic run_reset_queue();
+    reset_partition(4);
+    fill_banks();
+
+    // resets of two edges, one edge and nine edges
+    reset_queue_case(2);
+    reset_queue_case(1);
+    reset_queue_case(9);
+  endtask
+
   // watchdog and run selection
 
   int watchdog_cycles = 8000;
@@ -512,6 +610,7 @@
     case (test_name)
       "rule_edge": run_rule_edge();
       "rule_break": run_rule_break();
+      "reset_queue": run_reset_queue();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
diff -ru a/tb/fdc_tb.sv b/tb/fdc_tb.sv
--- a/tb/fdc_tb.sv
+++ b/tb/fdc_tb.sv
@@ -1721,6 +1721,196 @@
     if (blocks_checked < 4) fail($sformatf("only %0d blocks checked", blocks_checked));
   endtask
 
+  // bank reads of a block fall at a + 8 + c for every even read cycle c
+  function automatic bit block_reads_at(fdc_block block, int edge_number);
+    int read_cycle_number;
+    if (block == null || block.last_edge == 0) return 1'b0;
+    read_cycle_number = edge_number - block.last_edge - 8;
+    return read_cycle_number >= 0 && read_cycle_number < BEATS && read_cycle_number % 2 == 0;
+  endfunction
+
+  fdc_block load_case_block = null;
+
+  // RSP_ADDR load at L = e0 + load_offset with words accepted at every edge from e0 + first_word to e0 - 1
+  // The word of L - 1 and the word of L go to one bank, the first of them into queue entry `entry`. The
+  // block cut by the reset has read cycle first_read at e0 + 1, and reads_first and reads_second say
+  // where it must read by the schedule.
+  task automatic reset_load_case(int load_offset, int first_word, int entry, int first_read, bit reads_first,
+                                 bit reads_second, int low_edges, int second_edges);
+    fdc_block cut;
+    fdc_block check;
+    int receiver;
+    int lane;
+    int old_pointer;
+    int load_address;
+    int start_pointer;
+    int words_before;
+    int present_edge;
+    int load_edge;
+    int first_low;
+    int first_high;
+    int last_edge;
+    int last_due;
+    int addresses [$];
+    int dues [$];
+    logic [95:0] words [$];
+    logic [31:0] with_word [$];
+    logic [31:0] without_word [$];
+    rsp_entry_t logged;
+    string accepts;
+    string reads;
+    bit complete;
+    logic [127:0] beat;
+    logic [31:0] seen;
+    string outcome;
+
+    // pick the old pointer and the loaded address in one bank
+    // The two differ in bank address bit 2, so that a stray bit between the queue entries shows.
+    receiver = random_below(RXS);
+    lane = random_below(4);
+    old_pointer = word_address(receiver, random_below(4), 4 * random_below(BINS / 4) + lane);
+    load_address = word_address(receiver, random_below(4), 4 * random_below(BINS / 4) + lane);
+    if (((load_address ^ old_pointer) & 16) == 0) load_address = load_address ^ 16;
+
+    // pad the bank to the word count that puts the pair's first word into `entry`
+    if (bank_words(receiver, lane) % 2 != entry)
+      send_words_at(word_address(receiver, random_below(4), 4 * random_below(BINS / 4) + lane), 1);
+    words_before = load_offset - first_word;
+    start_pointer = (old_pointer - words_before + 1 + WORDS) % WORDS;
+    load_pointer(start_pointer);
+
+    // plan the RSP_ADDR write, the reset and a block that reads at e0 + 1 with read cycle first_read
+    align_cfg();
+    present_edge = cycle + 2 * ((first_read + 540) / 2);
+    load_edge = present_edge + 2 + aw_latency + 1;
+    first_low = load_edge - load_offset;
+    first_high = first_low + low_edges;
+    last_edge = first_low + 1 - 8 - first_read;
+    cut = send_block(DATA_RANDOM, last_edge - BEATS + 1, 0);
+    rsp_deferred.delete();
+    rsp_defer = 1'b1;
+    rsp_mode = RSP_LIST;
+    for (int offset = first_word; offset < 0; offset++) begin
+      words.push_back(random96());
+      queue_word(words[$], first_low + offset);
+    end
+    fork
+      begin
+        core_reset(first_low, first_high);
+        if (second_edges > 0) core_reset(first_high + 1, first_high + 1 + second_edges);
+      end
+      begin
+        wait_edge(present_edge);
+        expect_write(ADDR_RSP, 32'(load_address), 4'hf, OKAY);
+      end
+    join
+    rsp_mode = RSP_IDLE;
+    rsp_defer = 1'b0;
+
+    // check the plan held
+    if (aw_edge + 1 != load_edge) fail($sformatf("bench: RSP_ADDR write accepted at %0d, planned %0d", aw_edge, load_edge - 1));
+    if (cut.last_edge != last_edge) fail($sformatf("bench: block %0d ended at %0d, planned %0d", cut.number, cut.last_edge, last_edge));
+    if (block_reads_at(cut, first_low + 1) != reads_first || block_reads_at(cut, first_low + 3) != reads_second ||
+        block_reads_at(load_case_block, first_low + 1) || block_reads_at(load_case_block, first_low + 3))
+      fail("bench: bank reads not at the planned edges");
+    if (rsp_deferred.size() != words.size()) fail($sformatf("bench: %0d words accepted, %0d planned", rsp_deferred.size(), words.size()));
+    accepts = "";
+    for (int i = 0; i < rsp_deferred.size() && i < words.size(); i++) begin
+      int address;
+      address = i < words_before ? (start_pointer + i) % WORDS : (load_address + i - words_before) % WORDS;
+      if (int'(rsp_deferred[i].edge_number) != first_low + first_word + i || rsp_deferred[i].data !== words[i])
+        fail($sformatf("bench: word %0d accepted at %0d, planned %0d", i, rsp_deferred[i].edge_number, first_low + first_word + i));
+      log_word(address, int'(rsp_deferred[i].edge_number), rsp_deferred[i].data);
+      addresses.push_back(address);
+      accepts = {accepts, $sformatf(" %0d (%03h)", rsp_deferred[i].edge_number, address)};
+    end
+    reads = "";
+    for (int edge_number = first_low - 3; edge_number <= first_low + 3; edge_number++)
+      if (block_reads_at(cut, edge_number)) reads = {reads, $sformatf(" %0d", edge_number)};
+    $display("edge %0d: e0 %0d, e1 %0d, L %0d, words accepted at%s, bank reads at%s (block %0d), first of the pair in queue entry %0d",
+             cycle, first_low, first_high, load_edge, accepts, reads, cut.number, entry);
+
+    // read the words back in the first block after the reset
+    commit(OKAY);
+    check = send_block(DATA_RANDOM, 0, 0);
+    wait_block_in(check);
+    wait_edge(check.last_edge + 3);
+    last_due = 0;
+    foreach (addresses[i]) begin
+      int k;
+      int r;
+      r = addresses[i] / 1024;
+      k = addresses[i] % BINS;
+      beat = expected_beat(check, k, complete);
+      with_word.push_back(beat[32*r +: 32]);
+      logged = rsp_log[addresses[i]].pop_back();
+      beat = expected_beat(check, k, complete);
+      rsp_log[addresses[i]].push_back(logged);
+      without_word.push_back(beat[32*r +: 32]);
+      if (with_word[i] === without_word[i])
+        fail($sformatf("bench: block %0d bin %0d receiver %0d does not depend on the word at %03h", check.number, k, r,
+                       addresses[i]));
+      dues.push_back(check.last_edge + out_latency + 8 * (k / 4) + k % 4);
+      if (dues[i] > last_due) last_due = dues[i];
+    end
+    while (cycle < last_due) begin
+      @(tick);
+      foreach (addresses[i]) begin
+        if (dues[i] == cycle) begin
+          seen = out_data[32 * (addresses[i] / 1024) +: 32];
+          outcome = seen === without_word[i] ? "lost" : "wrong";
+          if (out_valid !== 1'b1 || seen !== with_word[i])
+            fail($sformatf("word %03h accepted at edge %0d %s: block %0d bin %0d reads %08h, expected %08h", addresses[i],
+                           first_low + first_word + i, outcome, check.number, addresses[i] % BINS, seen, with_word[i]));
+          else
+            $display("edge %0d: word %03h accepted at edge %0d read back in block %0d", cycle, addresses[i],
+                     first_low + first_word + i, check.number);
+        end
+      end
+    end
+    wait_pending_clear();
+    wait_idle(3000);
+    check_pointer();
+    load_case_block = check;
+  endtask
+
+  task automatic run_reset_load_edge();
+    int checked;
+    int first_read;
+    if (!watch_on) begin
+      start_up();
+      write_links(random_links());
+      commit(OKAY);
+      fill_words(DATA_RANDOM);
+      load_case_block = send_block(DATA_RANDOM, 0, 0);
+      wait_pending_clear();
+      wait_idle(3000);
+    end
+    checked = blocks_checked;
+
+    // words at e0 - 2 and e0 - 1 to one bank, read at e0 + 1 and e0 + 3
+    first_read = 2 * random_below(254) + 2;
+    $display("edge %0d: load at e0 - 1, reads at e0 + 1 and e0 + 3, reset of two edges", cycle);
+    reset_load_case(-1, -2, 1, first_read, 1'b1, 1'b1, 2, 0);
+    reset_load_case(-1, -2, 0, first_read, 1'b1, 1'b1, 2, 0);
+    $display("edge %0d: reads at e0 + 1 alone", cycle);
+    reset_load_case(-1, -2, 1, BEATS - 2, 1'b1, 1'b0, 2, 0);
+    $display("edge %0d: reads at e0 + 3 alone", cycle);
+    reset_load_case(-1, -2, 1, -2, 1'b0, 1'b1, 2, 0);
+    $display("edge %0d: reset of one edge", cycle);
+    reset_load_case(-1, -2, 1, first_read, 1'b1, 1'b1, 1, 0);
+    $display("edge %0d: reset of twelve edges", cycle);
+    reset_load_case(-1, -2, 0, first_read, 1'b1, 1'b1, 12, 0);
+    $display("edge %0d: a word at e0 - 3 ahead of the pair", cycle);
+    reset_load_case(-1, -3, 1, first_read, 1'b1, 1'b1, 2, 0);
+    $display("edge %0d: load at e0 - 2, so the pair is at e0 - 3 and e0 - 2", cycle);
+    reset_load_case(-2, -3, 1, first_read, 1'b1, 1'b1, 2, 0);
+    // The reads stop at e0 + 3, so the second reset begins before the queue writes the last word at e0 + 4.
+    $display("edge %0d: reset of one edge, then a second from e1 + 1 while the queue still writes", cycle);
+    reset_load_case(-1, -2, 1, 0, 1'b1, 1'b1, 1, 6);
+    if (blocks_checked - checked < 9) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
+  endtask
+
   // watchdog and run selection
 
   int watchdog_cycles = 60000;
@@ -1738,6 +1928,7 @@
 
   initial begin
     int seed;
+    string next_name;
     logic [63:0] mixed;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
@@ -1766,9 +1957,16 @@
       "axi_map": run_axi_map();
       "rsp_load": run_rsp_load();
       "reset_pulse": run_reset_pulse();
+      "reset_load_edge": run_reset_load_edge();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
+    // The run list has no room left, so the load cases can follow another run.
+    if ($value$plusargs("then=%s", next_name)) begin
+      if (next_name == "reset_load_edge") run_reset_load_edge();
+      else fail($sformatf("unknown run %s", next_name));
+    end
+
     repeat (20) @(tick);
     $display("fdc_tb: %0d blocks and %0d out beats checked, %0d response words sent, %0d edges", blocks_checked,
              beats_checked, rsp_accepted, cycle);
