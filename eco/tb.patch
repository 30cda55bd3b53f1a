--- a/tb/fdc_ref_pkg.sv
+++ b/tb/fdc_ref_pkg.sv
@@ -12,12 +12,15 @@
   // out beats of a block cut by a core reset are driven only up to e0 + OUT_TAIL
   localparam int OUT_TAIL = 4;
 
+  // the first AXI handshake after a cfg reset is at cfg_clk edge f1 + T_AXI_ON
+  localparam int T_AXI_ON = 3;
+
   // register map
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_COMMIT = 12'h004;
   localparam logic [11:0] ADDR_RSP = 12'h008;
   localparam logic [11:0] ADDR_LINK = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h4644_4303;
+  localparam logic [31:0] ID_VALUE = 32'h4644_4304;
   localparam logic [31:0] LINK_MASK = 32'h0001_3fff;
 
   localparam logic [1:0] OKAY = 2'b00;
--- a/tb/fdc_tb.sv
+++ b/tb/fdc_tb.sv
@@ -114,6 +114,7 @@
   int beats_checked = 0;
   int blocks_checked = 0;
   string test_name = "workload";
+  logic [31:0] id_value = ID_VALUE;
 
   function automatic void fail(string message);
     errors = errors + 1;
@@ -783,6 +784,8 @@
 
   link_set_t staging = '0;
   bit commit_hook = 1'b0;
+  bit withdraw_hook = 1'b0;
+  logic [1:0] withdraw_outcome = 2'bxx;
   int aw_first_edge = 0;
   int aw_edge = 0;
   int ar_edge = 0;
@@ -816,6 +819,7 @@
           commit_edges.push_back(cycle);
           commit_sets.push_back(staging);
         end
+        if (withdraw_hook) withdraw_outcome = withdraw_model(cycle);
       end
       if (w_taken) begin
         axi_wvalid = 1'b0;
@@ -923,6 +927,58 @@
     commit_hook = 1'b0;
   endtask
 
+  // write COMMIT with the given low bits and noise above them
+  task automatic write_commit_bits(logic [1:0] low, logic [1:0] expected);
+    logic [31:0] data;
+    data = random32();
+    data[1:0] = low;
+    commit_hook = (expected == OKAY) && low[0];
+    expect_write(ADDR_COMMIT, data, 4'hf, expected);
+    commit_hook = 1'b0;
+  endtask
+
+  function automatic string response_name(logic [1:0] response);
+    case (response)
+      OKAY: return "OKAY";
+      SLVERR: return "SLVERR";
+      DECERR: return "DECERR";
+      default: return "unknown";
+    endcase
+  endfunction
+
+  // A withdraw at edge h drops the pending COMMIT, unless a block start has taken the set at or before h.
+  // Only a block that starts at h itself can still wait here, since start_blocks may not have run yet.
+  function automatic logic [1:0] withdraw_model(int edge_number);
+    if (commit_edges.size() == 0) return SLVERR;
+    if (start_queue.size() > 0 && start_queue[0].last_edge + 2 <= edge_number &&
+        commit_edges[0] <= start_queue[0].last_edge + 1)
+      return SLVERR;
+    void'(commit_edges.pop_front());
+    void'(commit_sets.pop_front());
+    return OKAY;
+  endfunction
+
+  // write a withdraw with noise in the ignored bits
+  // planned is the outcome that the run aims at, and the model must agree with it.
+  task automatic withdraw(logic [1:0] planned);
+    logic [31:0] data;
+    logic [1:0] response;
+    data = random32();
+    data[1:0] = 2'b10;
+    withdraw_outcome = 2'bxx;
+    withdraw_hook = 1'b1;
+    axi_write(ADDR_COMMIT, data, 4'hf, response);
+    withdraw_hook = 1'b0;
+    if (withdraw_outcome !== planned)
+      fail($sformatf("bench: withdraw at %0d planned %s, the model gives %s", aw_edge, response_name(planned),
+                     response_name(withdraw_outcome)));
+    if (response !== withdraw_outcome)
+      fail($sformatf("withdraw at edge %0d answered %s, expected %s", aw_edge, response_name(response),
+                     response_name(withdraw_outcome)));
+    else
+      $display("edge %0d: withdraw at %0d answered %s", cycle, aw_edge, response_name(response));
+  endtask
+
   // poll COMMIT until PENDING reads 0
   task automatic wait_pending_clear();
     logic [31:0] data;
@@ -1011,7 +1067,7 @@
     repeat (4) wait_cfg_edge();
     if (out_valid !== 1'b0) fail("out_valid not 0 after reset");
     $display("edge %0d: out of reset", cycle);
-    expect_read(ADDR_ID, ID_VALUE, OKAY);
+    expect_read(ADDR_ID, id_value, OKAY);
   endtask
 
   // hold rst_n low from edge first_low to the edge before first_high
@@ -1339,13 +1395,15 @@
 
     // identity and field masks
     expect_write(ADDR_ID, 32'h0, 4'hf, SLVERR);
-    expect_read(ADDR_ID, ID_VALUE, OKAY);
+    expect_read(ADDR_ID, id_value, OKAY);
     expect_write(ADDR_LINK + 12'd4, 32'hffff_ffff, 4'hf, OKAY);
     staging[1] = LINK_MASK[16:0];
     expect_read(ADDR_LINK + 12'd4, LINK_MASK, OKAY);
     for (int i = 0; i < LINKS; i++) write_link(i, link_value(random_below(256), random_below(64), random_below(2)));
     check_links();
-    expect_write(ADDR_COMMIT, 32'hffff_fffe, 4'hf, OKAY);
+    expect_write(ADDR_COMMIT, 32'hffff_fffc, 4'hf, OKAY);
+    expect_read(ADDR_COMMIT, 32'h0, OKAY);
+    expect_write(ADDR_COMMIT, 32'hffff_fffe, 4'hf, SLVERR);
     expect_read(ADDR_COMMIT, 32'h0, OKAY);
     expect_write(ADDR_RSP, 32'hffff_f123, 4'hf, OKAY);
     rsp_pointer = 'h123;
@@ -1373,7 +1431,7 @@
     expect_write(ADDR_LINK + 12'd11, 32'h0001_0203, 4'hf, OKAY);
     staging[2] = 17'h1_0203;
     expect_read(ADDR_LINK + 12'd9, 32'h0001_0203, OKAY);
-    expect_read(ADDR_ID + 12'd3, ID_VALUE, OKAY);
+    expect_read(ADDR_ID + 12'd3, id_value, OKAY);
     $display("edge %0d: responses checked", cycle);
 
     // read and write of one address at one edge
@@ -1991,6 +2049,311 @@
     if (blocks_checked - checked < 9) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
   endtask
 
+  // write count random LINK registers, the first of them to a value that differs from other
+  task automatic change_links(int count, link_set_t other);
+    int first_index;
+    int index;
+    logic [16:0] value;
+    first_index = random_below(LINKS);
+    for (int j = 0; j < count; j++) begin
+      index = j == 0 ? first_index : random_below(LINKS);
+      if (j > 0 && index == first_index) index = (index + 1) % LINKS;
+      value = link_value(random_below(256), random_below(64), random_below(2));
+      if (j == 0 && value == other[index]) value[7:0] = value[7:0] + 8'd1;
+      write_link(index, value);
+    end
+  endtask
+
+  // start from reset unless another run came first
+  task automatic withdraw_start();
+    if (!watch_on) begin
+      start_up();
+      write_links(random_links());
+      commit(OKAY);
+      fill_words(DATA_RANDOM);
+      void'(send_block(DATA_RANDOM, 0, 0));
+    end
+    wait_idle(3000);
+    wait_pending_clear();
+  endtask
+
+  // Commit a new set and withdraw it at h = S_m + offset, with a read of PENDING at the same edge. The read
+  // returns PENDING as it stood before h, which is 1 up to S_m + T_PEND. LINK writes then correct the set
+  // and a COMMIT applies it to block m + 1.
+  task automatic withdraw_at_start(int offset);
+    fdc_block first;
+    fdc_block second;
+    link_set_t old_active;
+    link_set_t withdrawn;
+    int present_edge;
+    int planned;
+    int last_edge;
+    bit dropped;
+    old_active = active_model;
+    change_links(8, old_active);
+    commit(OKAY);
+    withdrawn = staging;
+
+    // plan block m and the withdraw
+    align_cfg();
+    present_edge = cycle + 2 * 270;
+    planned = present_edge + 2 + aw_latency;
+    last_edge = planned - 2 - offset;
+    first = send_block(DATA_RANDOM, last_edge - BEATS + 1, 0);
+    second = send_block(DATA_RANDOM, 0, 0);
+    dropped = offset < 0;
+    wait_edge(present_edge);
+    fork
+      withdraw(dropped ? OKAY : SLVERR);
+      expect_read(ADDR_COMMIT, offset <= 2 ? 32'h1 : 32'h0, OKAY);
+    join
+    if (aw_edge != planned || ar_edge != planned)
+      fail($sformatf("bench: withdraw at %0d and read at %0d, planned %0d", aw_edge, ar_edge, planned));
+    $display("edge %0d: withdraw at S_m %s %0d, block %0d starts at %0d", cycle, offset < 0 ? "-" : "+",
+             offset < 0 ? -offset : offset, first.number, last_edge + 2);
+    if (dropped) expect_read(ADDR_COMMIT, 32'h0, OKAY);
+
+    // correct the set and commit it for block m + 1
+    change_links(4, withdrawn);
+    commit(OKAY);
+    wait_idle(3000);
+    wait_pending_clear();
+    if (first.last_edge != last_edge)
+      fail($sformatf("bench: block %0d ended at %0d, planned %0d", first.number, first.last_edge, last_edge));
+    if (first.committed == dropped || first.links != (dropped ? old_active : withdrawn))
+      fail($sformatf("bench: block %0d not on the %s set", first.number, dropped ? "old" : "committed"));
+    if (!second.committed || second.links != staging || second.links == withdrawn)
+      fail($sformatf("bench: block %0d not on the corrected set", second.number));
+  endtask
+
+  task automatic run_withdraw_edge();
+    fdc_block block;
+    link_set_t withdrawn;
+    int checked;
+    logic [31:0] data;
+    logic [3:0] strobe;
+    withdraw_start();
+    checked = blocks_checked;
+
+    // nothing pending
+    withdraw(SLVERR);
+    expect_read(ADDR_COMMIT, 32'h0, OKAY);
+
+    // COMMIT with bit 1 set, then the other encodings and malformed withdraws while PENDING is 1
+    change_links(8, active_model);
+    write_commit_bits(2'b11, OKAY);
+    expect_read(ADDR_COMMIT, 32'h1, OKAY);
+    write_commit_bits(2'b11, SLVERR);
+    write_commit_bits(2'b00, SLVERR);
+    for (int i = 0; i < 4; i++) begin
+      data = random32();
+      data[1:0] = 2'b10;
+      strobe = 4'(random_below(15));
+      expect_write(ADDR_COMMIT, data, strobe, SLVERR);
+    end
+    data[1:0] = 2'b10;
+    expect_write(ADDR_LINK + 12'd8, data, 4'hf, SLVERR);
+    expect_write(ADDR_ID, data, 4'hf, SLVERR);
+    expect_read(ADDR_COMMIT, 32'h1, OKAY);
+    check_links();
+    $display("edge %0d: COMMIT encodings checked", cycle);
+
+    // withdraw with no block coming, then once more with nothing pending
+    withdraw(OKAY);
+    expect_read(ADDR_COMMIT, 32'h0, OKAY);
+    withdraw(SLVERR);
+    write_commit_bits(2'b00, OKAY);
+    expect_read(ADDR_COMMIT, 32'h0, OKAY);
+
+    // correct the set, commit it and run a block on it
+    withdrawn = staging;
+    change_links(4, withdrawn);
+    commit(OKAY);
+    block = send_block(DATA_RANDOM, 0, 0);
+    wait_idle(3000);
+    wait_pending_clear();
+    if (!block.committed || block.links != staging) fail("bench: block after the withdraw not on the corrected set");
+
+    // withdraw at every cfg_clk edge from S_m - 5 to S_m + 4
+    for (int offset = -5; offset <= 4; offset++) withdraw_at_start(offset);
+    if (blocks_checked - checked < 21) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
+  endtask
+
+  // Withdraw a COMMIT that is pending across a core reset at the last cfg_clk edge before e1 (after = 0)
+  // or at the first one at or after e1 (after = 1), with e1 on a cfg_clk edge or between two. A read of
+  // PENDING comes at the same edge.
+  task automatic withdraw_at_release(bit after, bit on_edge);
+    fdc_block block;
+    int present_edge;
+    int planned;
+    int first_high;
+    change_links(8, active_model);
+    commit(OKAY);
+
+    // plan the release and the withdraw
+    align_cfg();
+    present_edge = cycle + 2 * 30;
+    if (!after) begin
+      planned = present_edge + 2 + aw_latency;
+      first_high = planned + (on_edge ? 2 : 1);
+    end else begin
+      // The cfg_clk cycle that holds e1 lasts three clk cycles when e1 falls between two cfg_clk edges.
+      first_high = present_edge + (on_edge ? 4 : 3);
+      planned = on_edge ? first_high : first_high + 2;
+    end
+    fork
+      core_reset(first_high - 40, first_high);
+      begin
+        wait_edge(present_edge);
+        fork
+          withdraw(OKAY);
+          expect_read(ADDR_COMMIT, 32'h1, OKAY);
+        join
+      end
+    join
+    if (aw_edge != planned || ar_edge != planned)
+      fail($sformatf("bench: withdraw at %0d and read at %0d, planned %0d", aw_edge, ar_edge, planned));
+    if (on_edge)
+      $display("edge %0d: withdraw at e1 %s %0d, e1 %0d on a cfg_clk edge", cycle, aw_edge < first_high ? "-" : "+",
+               aw_edge < first_high ? first_high - aw_edge : aw_edge - first_high, first_high);
+    else
+      $display("edge %0d: withdraw at e1 %s %0d, e1 %0d between two cfg_clk edges", cycle,
+               aw_edge < first_high ? "-" : "+", aw_edge < first_high ? first_high - aw_edge : aw_edge - first_high,
+               first_high);
+    expect_read(ADDR_COMMIT, 32'h0, OKAY);
+
+    // the first block after the reset runs on the cleared set
+    block = send_block(DATA_RANDOM, 0, 0);
+    wait_idle(3000);
+    if (block.committed || block.links != '0) fail("bench: block after the reset not on the cleared set");
+  endtask
+
+  // Commit, let block m end at a_m = e0 - 1 so that it starts at S_m = e0 + 1 in the reset, and withdraw
+  // at h = S_m + offset with a read of PENDING at the same edge.
+  task automatic withdraw_in_reset(int offset);
+    fdc_block first;
+    fdc_block block;
+    int present_edge;
+    int planned;
+    int last_edge;
+    change_links(8, active_model);
+    commit(OKAY);
+
+    // plan block m, the reset and the withdraw
+    align_cfg();
+    present_edge = cycle + 2 * 270;
+    planned = present_edge + 2 + aw_latency;
+    last_edge = planned - 2 - offset;
+    first = send_block(DATA_RANDOM, last_edge - BEATS + 1, 0);
+    fork
+      core_reset(last_edge + 1, last_edge + 13);
+      begin
+        wait_edge(present_edge);
+        fork
+          withdraw(offset < 0 ? OKAY : SLVERR);
+          expect_read(ADDR_COMMIT, 32'h1, OKAY);
+        join
+      end
+    join
+    if (aw_edge != planned || ar_edge != planned || first.last_edge != last_edge)
+      fail($sformatf("bench: withdraw at %0d, read at %0d, block end at %0d, planned %0d and %0d", aw_edge, ar_edge,
+                     first.last_edge, planned, last_edge));
+    if (first.committed != (offset >= 0)) fail($sformatf("bench: block %0d took the set wrongly", first.number));
+    $display("edge %0d: withdraw at S_m %s %0d, block %0d starts at %0d in the reset from %0d", cycle,
+             offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, first.number, last_edge + 2, last_edge + 1);
+    expect_read(ADDR_COMMIT, 32'h0, OKAY);
+
+    // the reset clears what block m took
+    block = send_block(DATA_RANDOM, 0, 0);
+    wait_idle(3000);
+    if (block.committed || block.links != '0) fail("bench: block after the reset not on the cleared set");
+  endtask
+
+  task automatic run_withdraw_core_reset();
+    fdc_block block;
+    link_set_t withdrawn;
+    int checked;
+    int first_low;
+    withdraw_start();
+    checked = blocks_checked;
+
+    // COMMIT pending across the reset, withdrawn, corrected and committed again while rst_n is low
+    change_links(8, active_model);
+    commit(OKAY);
+    align_cfg();
+    first_low = cycle + 20;
+    fork
+      core_reset(first_low, first_low + 100);
+      begin
+        wait_edge(first_low + 4);
+        withdraw(OKAY);
+        expect_read(ADDR_COMMIT, 32'h0, OKAY);
+        withdrawn = staging;
+        change_links(4, withdrawn);
+        commit(OKAY);
+        if (aw_edge >= reset_end) fail("bench: COMMIT after the end of the reset");
+      end
+    join
+    block = send_block(DATA_RANDOM, 0, 0);
+    wait_idle(3000);
+    wait_pending_clear();
+    if (!block.committed || block.links != staging) fail("bench: block after the reset not on the corrected set");
+
+    // withdraw just before the end of the reset and in the first cfg_clk cycle after it
+    for (int after = 0; after < 2; after++) begin
+      withdraw_at_release(after != 0, 1'b0);
+      withdraw_at_release(after != 0, 1'b1);
+    end
+
+    // withdraw around a block start that falls in the reset
+    for (int offset = -1; offset <= 2; offset++) withdraw_in_reset(offset);
+    if (blocks_checked - checked < 9) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
+  endtask
+
+  task automatic run_withdraw_cfg_reset();
+    int checked;
+    int offer_edge;
+    withdraw_start();
+    checked = blocks_checked;
+
+    // withdraw just before a cfg reset
+    change_links(8, active_model);
+    commit(OKAY);
+    withdraw(OKAY);
+    cfg_reset(2);
+    expect_read(ADDR_COMMIT, 32'h0, OKAY);
+    check_links();
+
+    // the reset drops a COMMIT, and a withdraw offered in its last cfg_clk cycle finds nothing pending
+    change_links(8, active_model);
+    commit(OKAY);
+    fork
+      cfg_reset(4);
+      begin
+        repeat (4) wait_cfg_edge();
+        offer_edge = cycle;
+        withdraw(SLVERR);
+      end
+      begin
+        wait_edge(cfg_reset_end);
+        expect_read(ADDR_COMMIT, 32'h0, OKAY);
+      end
+    join
+    $display("edge %0d: withdraw offered at %0d accepted at %0d, read accepted at %0d, release at %0d", cycle,
+             offer_edge, aw_edge, ar_edge, cfg_reset_end);
+    if (offer_edge >= cfg_reset_end) fail("bench: withdraw not offered during the cfg reset");
+    if (aw_edge != cfg_reset_end + 2 * T_AXI_ON || ar_edge != aw_edge)
+      fail($sformatf("withdraw and read accepted at %0d and %0d, expected f1 + T_AXI_ON = %0d", aw_edge, ar_edge,
+                     cfg_reset_end + 2 * T_AXI_ON));
+    check_links();
+
+    // the rule holds after the reset
+    withdraw_at_start(-1);
+    withdraw_at_start(0);
+    withdraw_at_start(2);
+    if (blocks_checked - checked < 6) fail($sformatf("only %0d blocks checked", blocks_checked - checked));
+  endtask
+
   // watchdog and run selection
 
   int watchdog_cycles = 60000;
@@ -2012,6 +2375,8 @@
     logic [63:0] mixed;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    // +id gives the ID of another release, so that the runs can be made on its RTL
+    if (!$value$plusargs("id=%h", id_value)) id_value = ID_VALUE;
 
     // seed the generator from the run name and seed
     mixed = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
@@ -2038,13 +2403,21 @@
       "rsp_load": run_rsp_load();
       "reset_pulse": run_reset_pulse();
       "reset_load_edge": run_reset_load_edge();
+      "withdraw_edge": run_withdraw_edge();
+      "withdraw_core_reset": run_withdraw_core_reset();
+      "withdraw_cfg_reset": run_withdraw_cfg_reset();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
-    // The run list has no room left, so the load cases can follow another run.
+    // The run list has no room left, so some runs follow another one.
     if ($value$plusargs("then=%s", next_name)) begin
-      if (next_name == "reset_load_edge") run_reset_load_edge();
-      else fail($sformatf("unknown run %s", next_name));
+      case (next_name)
+        "reset_load_edge": run_reset_load_edge();
+        "withdraw_edge": run_withdraw_edge();
+        "withdraw_core_reset": run_withdraw_core_reset();
+        "withdraw_cfg_reset": run_withdraw_cfg_reset();
+        default: fail($sformatf("unknown run %s", next_name));
+      endcase
     end
 
     repeat (20) @(tick);
