diff --git a/tb/palette_pkt_tb.sv b/tb/palette_pkt_tb.sv
index 3983e4a..87d4096 100644
--- a/tb/palette_pkt_tb.sv
+++ b/tb/palette_pkt_tb.sv
@@ -111,6 +111,8 @@ module palette_pkt_tb;
 
   // run control
   string test_name = "workload";
+  string then_name = "";
+  int case_origin = 0;
   int errors = 0;
   bit trace = 0;
   int max_errors = 5;
@@ -228,13 +230,13 @@ module palette_pkt_tb;
   logic [63:0] upx_q [2][$];
   int upx_after_msg [2][$];
 
-  task automatic load_case();
+  task automatic load_case(input string name);
     string path;
     logic [159:0] line;
     logic [7:0] op;
     int count [4];
     int messages [2];
-    path = {"tests/cases/", test_name, ".memh"};
+    path = {"tests/cases/", name, ".memh"};
     for (int i = 0; i < CASE_DEPTH; i++) case_mem[i] = '0;
     $readmemh(path, case_mem);
     count = '{0, 0, 0, 0};
@@ -509,6 +511,91 @@ module palette_pkt_tb;
     claim_discards(edge_id);
   endfunction
 
+  // owed acknowledges, each with the cycle from which a header must carry it within ack_bound
+  // cycles, not counting cycles in which pcs_tx holds a word that the PCS does not take
+  int ack_bound = 0;
+  int bound_edge [$];
+  logic [7:0] bound_value [$];
+  bit bound_nak [$];
+  int bound_stalls [$];
+  logic [7:0] bound_held [$];
+  int tx_stalls = 0;
+  int bound_carried_count = 0;
+  int bound_longest = 0;
+
+  function automatic void bound_owe(input int edge_id, input logic [7:0] value, input bit is_nak);
+    if (ack_bound == 0) return;
+    if (trace) $display("trace %0d: %s %02h owed", edge_id, is_nak ? "NAK" : "ACK", value);
+    bound_edge.push_back(edge_id);
+    bound_value.push_back(value);
+    bound_nak.push_back(is_nak);
+    bound_stalls.push_back(tx_stalls);
+  endfunction
+
+  // an owed NAK can be carried only once every container before it has been taken on ctl_dn
+  function automatic void bound_owe_nak(input int edge_id, input logic [7:0] value);
+    if (ack_bound == 0) return;
+    if (claim_now_known() && claim_now() == value - 8'd1) bound_owe(edge_id, value, 1);
+    else bound_held.push_back(value);
+  endfunction
+
+  function automatic void bound_taken(input int edge_id);
+    if (!claim_now_known()) return;
+    bound_owe(edge_id, claim_now(), 0);
+    for (int i = bound_held.size() - 1; i >= 0; i--) begin
+      if (claim_now() == bound_held[i] - 8'd1) begin
+        bound_owe(edge_id, bound_held[i], 1);
+        bound_held.delete(i);
+      end else if (!seq_before(claim_now(), bound_held[i])) begin
+        bound_held.delete(i);
+      end
+    end
+  endfunction
+
+  // an ACK is carried by an ACK at or after it, or by a NAK of a later number. A NAK is
+  // carried by a NAK at or after it, or by an ACK that shows the expected number moved on
+  function automatic void bound_carried(input bit ack, input bit nak, input logic [7:0] value, input int h_edge);
+    bit carried;
+    int delay;
+    for (int i = bound_edge.size() - 1; i >= 0; i--) begin
+      if (bound_nak[i]) carried = (ack || nak) && !seq_before(value, bound_value[i]);
+      else carried = ack && !seq_before(value, bound_value[i]) || nak && !seq_before(value - 8'd1, bound_value[i]);
+      if (!carried) continue;
+      delay = h_edge - bound_edge[i] - (tx_stalls - bound_stalls[i]);
+      bound_carried_count++;
+      if (delay > bound_longest) bound_longest = delay;
+      if (trace) $display("trace %0d: %s %02h owed since %0d carried after %0d cycles", h_edge,
+                          bound_nak[i] ? "NAK" : "ACK", bound_value[i], bound_edge[i], delay);
+      bound_edge.delete(i);
+      bound_value.delete(i);
+      bound_nak.delete(i);
+      bound_stalls.delete(i);
+    end
+  endfunction
+
+  function automatic void bound_clear();
+    bound_edge.delete();
+    bound_value.delete();
+    bound_nak.delete();
+    bound_stalls.delete();
+    bound_held.delete();
+  endfunction
+
+  always @(posedge clk_core) begin
+    if (pcs_tx_valid === 1'b1 && pcs_tx_ready !== 1'b1) tx_stalls++;
+    for (int i = bound_edge.size() - 1; i >= 0 && errors < max_errors; i--) begin
+      if (cycle - bound_edge[i] - (tx_stalls - bound_stalls[i]) > ack_bound) begin
+        fail($sformatf("%s of %02h owed since cycle %0d is not in any header on pcs_tx %0d cycles later (bound %0d, %0d of them stalled)",
+                       bound_nak[i] ? "NAK" : "ACK", bound_value[i], bound_edge[i], cycle - bound_edge[i],
+                       ack_bound, tx_stalls - bound_stalls[i]));
+        bound_edge.delete(i);
+        bound_value.delete(i);
+        bound_nak.delete(i);
+        bound_stalls.delete(i);
+      end
+    end
+  end
+
   // ctl_dn as the tunnel sees it. Each container is recognized by its first beat, whatever
   // the expectation, so that framing and claims follow what was really delivered
   int mon_cid = -1;
@@ -561,6 +648,7 @@ module palette_pkt_tb;
     if (mon_beat >= (ctl_bytes_of[mon_cid] + 3) / 4) begin
       mon_open = !ctl_last_of[mon_cid];
       claim_taken(ctl_seq_of[mon_cid], cycle);
+      bound_taken(cycle);
       mon_cid = -1;
     end
   endfunction
@@ -1337,6 +1425,7 @@ module palette_pkt_tb;
         up_hdr_base = dut_base;
         up_hdr_base_prev = dut_base_prev;
         up_hdr_base_moved = dut_base_moved;
+        if (pcs_tx_data[1:0] != 2'd3) bound_carried(pcs_tx_data[10], pcs_tx_data[11], pcs_tx_data[27:20], cycle);
       end
       if (pcs_tx_valid && pcs_tx_ready) begin
         case (up_state)
@@ -1881,8 +1970,10 @@ module palette_pkt_tb;
         owed_edge.push_back(edge_id);
         owed_value.push_back(info[27:20]);
         owed_clear.push_back(-1);
+        bound_owe_nak(edge_id, info[27:20]);
       end
       if (info[18]) dup_edge = edge_id;
+      if (info[18] && claim_now_known()) bound_owe(edge_id, claim_now(), 0);
       if (info[19] || info[17] || info[18]) ack_event_edge = edge_id;
     end
     if (!bad && (header[24] || header[25]) && !header[14] && !header[15]) begin
@@ -2090,6 +2181,7 @@ module palette_pkt_tb;
     owed_edge.delete();
     owed_value.delete();
     owed_clear.delete();
+    bound_clear();
     dup_edge = -2;
     load_ack_pending = 0;
     last_ack_valid = 0;
@@ -2750,53 +2842,211 @@ module palette_pkt_tb;
     end
   end
 
-  // main sequence
-  initial begin : main
-    logic [159:0] line;
-    logic [7:0] op;
-    logic [23:0] attr;
-    logic [63:0] data;
-    int edge_id;
-    bit finished;
-    rst_core_n = 1'b1;
-    rst_ring_n = 1'b1;
-    pcs_rx_valid = 1'b0;
-    pcs_rx_sof = 1'b0;
-    pcs_rx_data = '0;
-    pcs_tx_ready = 1'b1;
-    scan_en = 1'b0;
-    test_mode = 1'b0;
-    scan_in = 8'h00;
+  // the state of time zero for a second case, which follows a core reset
+  function automatic void bench_case_init();
+    rng_ready = '{32'h1234_5678, 32'h2345_6789, 32'h3456_789A, 32'h4567_89AB};
+    rng_pcs_tx = 32'h5A5A_1234;
+    rng_ingress = '{32'h7777_1111, 32'h8888_2222};
+    rng_misc = 32'h0BAD_F00D;
+    rng_ring = 32'h0C0F_FEE0;
+
+    // case file and scoreboards
+    cmd_q.delete();
+    for (int s = 0; s < 4; s++) begin
+      exp_q[s].delete();
+      exp_ord[s].delete();
+      exp_ptr[s] = 0;
+      exp_beat[s] = 0;
+      ready_pct[s] = 100;
+    end
     for (int s = 0; s < 2; s++) begin
-      in_data[s] = '0;
-      in_keep[s] = '0;
+      in_q[s].delete();
+      in_ord[s].delete();
+      upx_q[s].delete();
+      upx_after_msg[s].delete();
+      in_ptr[s] = 0;
+      in_beat[s] = 0;
+      in_released[s] = 0;
+      in_fire[s] = 0;
+      in_taken[s] = 0;
+      in_valid[s] = 1'b0;
+      in_last[s] = 1'b0;
+      ingress_pct[s] = 100;
+      up_ptr[s] = 0;
     end
+    pcs_tx_pct = 100;
+    lat_edge.delete();
+    lat_idles.delete();
+    lat_words.delete();
+    lat_null.delete();
+    lat_prev.delete();
+    lat_qual.delete();
+    latency_strict = 0;
+
+    // control containers, claims and the acknowledge
+    ctl_seq_of.delete();
+    ctl_first_of.delete();
+    ctl_last_of.delete();
+    ctl_bytes_of.delete();
+    ctl_recent.delete();
+    claim_edge.delete();
+    claim_known.delete();
+    claim_value.delete();
+    discard_q.delete();
+    claim_reset_known = 0;
+    claim_reset_value = 0;
+    ack_after_delivery = 0;
+    claim_reported = 0;
+    mon_cid = -1;
+    mon_beat = 0;
+    mon_open = 0;
+    mon_lost = 0;
+    dack_edge.delete();
+    dack_known.delete();
+    dack_value.delete();
+    owed_edge.delete();
+    owed_value.delete();
+    owed_clear.delete();
+    dup_edge = -2;
+    ack_event_edge = -1000;
+    last_ack_valid = 0;
+    last_ack_value = 0;
+    last_hdr_nak = 0;
+    last_nak_value = 0;
+    last_hdr_edge = -1;
     for (int i = 0; i < 256; i++) begin
       nak_seen[i] = 0;
       copy_valid[i] = 0;
       copy_header[i] = 0;
     end
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("max_errors=%d", max_errors));
-    void'($value$plusargs("window=%d", expected_window));
-    trace = $test$plusargs("trace");
-    load_case();
-    dack_push(0, 0, 8'h00);
-    claim_push(0, 0, 8'h00);
+    ack_bound = 0;
+    bound_clear();
+    bound_carried_count = 0;
+    bound_longest = 0;
+    dack_push(cycle, 0, 8'h00);
+    claim_push(cycle, 0, 8'h00);
 
-    // both resets fall after time 0, so that an asynchronous reset sees an edge
-    #1.0;
+    // the block as the testbench sees it
+    dut_synced = 0;
+    dut_tx_known = 0;
+    dut_tx_known_edge = 0;
+    dut_base = 0;
+    dut_next = 0;
+    t_ref = 0;
+    replay_timeout_reg = 32'h0800;
+    schedule_reg = 32'hFFFF_FFFF;
+    seq_init_reg = 16'h0;
+    retx_expect_valid = 0;
+    retx_expect_seq = 0;
+    retx_deadline = 0;
+    timeout_watch = 0;
+    tally_carrier = 0;
+    tally_ack_ignored = 0;
+    tally_retx = 0;
+    tally_timeouts = 0;
+    tally_tx = 0;
+    tally_skipped = 0;
+    tally_link_good = 0;
+    tally_link_bad = 0;
+    total_timeouts = 0;
+    total_retx = 0;
+    carrier_unmapped = 0;
+    answers_seen = 0;
+    answer_seq = 0;
+    known_edge = -1000;
+    dut_base_prev = 0;
+    dut_base_moved = -1000;
+    link_count = 0;
+    load_ack_pending = 0;
+    load_ack_value = 0;
+    load_ack_edge = 0;
+    load_resp_edge = -1;
+    schedule_alt_valid = 0;
+    schedule_alt = 0;
+    timeout_alt_valid = 0;
+    timeout_alt = 0;
+    race_completed = 0;
+    race_taken = 0;
+    ring_free_now = 0;
+
+    // far end
+    fe_dn_known = 0;
+    fe_dn_base = 0;
+    fe_dn_next = 0;
+    fe_deaf = 0;
+    fe_expected = 8'hF0;
+    fe_stale_active = 0;
+    fe_stale_value = 0;
+    fe_stale_first = 0;
+    fe_stale_last = 0;
+    fe_mute = 0;
+    fe_carriers = 1;
+    fe_freeze = 0;
+    fe_frozen_value = 0;
+    fe_lag = 0;
+    fe_oneshot_valid = 0;
+    fe_oneshot_nak = 0;
+    fe_oneshot_value = 0;
+    fe_sent_valid = 0;
+    fe_sent_ack = 0;
+    fe_sent_value = 0;
+    fe_highest_valid = 0;
+    fe_highest = 0;
+    fe_hdr_valid = 0;
+    fe_hdr_highest = 0;
+    prev_ctl_valid = 0;
+    prev_ctl_seq = 0;
+    new_ctl_edges.delete();
+    last_new_edge = 0;
+    schedule_strict = 0;
+    prev_data_slot = -1;
+    strict_count = 0;
+
+    // downstream words and figures
+    figure_active = 0;
+    figure_words = 0;
+    figure_cycles = 0;
+    carrier_count = 0;
+    next_truncate = -1;
+    next_null = 0;
+    next_quiet = 0;
+    next_resend = 0;
+    next_discard = 0;
+    next_flip = '0;
+    next_skip = 0;
+    last_trailer_edge = 0;
+    window_size = 0;
+    rate_span = 0;
+  endfunction
+
+  // the ring is left idle, and the core reset is held for 40 cycles, longer than its 200 ns
+  task automatic next_case();
+    while (ring_busy || ring_q.size() > 0 || ring_reset_driving) drive_idle();
+    $display("case %s done at cycle %0d, core reset ahead of case %s", test_name, cycle, then_name);
+    @(negedge clk_core);
+    #1.7;
     rst_core_n = 1'b0;
-    rst_ring_n = 1'b0;
-    repeat (4) @(negedge clk_ring);
-    #1.3;
-    rst_ring_n = 1'b1;
-    repeat (3) @(negedge clk_core);
+    repeat (40) drive_idle();
+    @(posedge clk_ring);
+    #5.0;
+    @(negedge clk_core);
     #1.1;
     rst_core_n = 1'b1;
     quiet_start();
+    bench_case_init();
+    case_origin = cycle;
+    load_case(then_name);
     repeat (4) drive_idle();
+  endtask
 
+  // a case file, command by command, and what must be left over at its end
+  task automatic run_case();
+    logic [159:0] line;
+    logic [7:0] op;
+    logic [23:0] attr;
+    logic [63:0] data;
+    int edge_id;
+    bit finished;
     finished = 0;
     while (!finished && cmd_q.size() > 0) begin
       line = cmd_q.pop_front();
@@ -2862,7 +3112,7 @@ module palette_pkt_tb;
           prev_data_slot = -1;
         end
         OP_REPLAY: replay_scenario(data[7:0], data[15:8], data);
-        OP_WATCHDOG: watchdog_cycles = data[31:0];
+        OP_WATCHDOG: watchdog_cycles = case_origin + int'(data[31:0]);
         OP_NEXT: begin
           next_truncate = data[0] ? int'(data[7:4]) : -1;
           next_null = int'(data[8]);
@@ -2876,6 +3126,10 @@ module palette_pkt_tb;
         OP_LINK: link_command(data);
         OP_ACK_DELIVERED: ack_after_delivery = data[0];
         OP_WAIT_RELEASE: wait_release(data);
+        OP_ACK_BOUND: begin
+          ack_bound = int'(data[15:0]);
+          bound_clear();
+        end
         OP_END: finished = 1;
         default: fail($sformatf("unknown command %02h", op));
       endcase
@@ -2894,6 +3148,61 @@ module palette_pkt_tb;
     if (load_ack_pending) fail($sformatf("acknowledge %02h owed after CONTROL.SEQ_LOAD never carried", load_ack_value));
     if (far_requests.size() > 0) fail("request of the far end never answered");
 
+    if (ack_bound > 0) begin
+      $display("acknowledge bound: %0d owed acknowledges carried, the longest after %0d cycles (bound %0d)",
+               bound_carried_count, bound_longest, ack_bound);
+      if (bound_carried_count == 0) fail("no owed acknowledge was timed against the bound");
+    end
+  endtask
+
+  // main sequence
+  initial begin : main
+    rst_core_n = 1'b1;
+    rst_ring_n = 1'b1;
+    pcs_rx_valid = 1'b0;
+    pcs_rx_sof = 1'b0;
+    pcs_rx_data = '0;
+    pcs_tx_ready = 1'b1;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    scan_in = 8'h00;
+    for (int s = 0; s < 2; s++) begin
+      in_data[s] = '0;
+      in_keep[s] = '0;
+    end
+    for (int i = 0; i < 256; i++) begin
+      nak_seen[i] = 0;
+      copy_valid[i] = 0;
+      copy_header[i] = 0;
+    end
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("max_errors=%d", max_errors));
+    void'($value$plusargs("window=%d", expected_window));
+    void'($value$plusargs("then=%s", then_name));
+    trace = $test$plusargs("trace");
+    load_case(test_name);
+    dack_push(0, 0, 8'h00);
+    claim_push(0, 0, 8'h00);
+
+    // both resets fall after time 0, so that an asynchronous reset sees an edge
+    #1.0;
+    rst_core_n = 1'b0;
+    rst_ring_n = 1'b0;
+    repeat (4) @(negedge clk_ring);
+    #1.3;
+    rst_ring_n = 1'b1;
+    repeat (3) @(negedge clk_core);
+    #1.1;
+    rst_core_n = 1'b1;
+    quiet_start();
+    repeat (4) drive_idle();
+
+    run_case();
+    if (then_name != "") begin
+      next_case();
+      run_case();
+    end
+
     run_done = 1;
     $display("FIGURE cycles %0d", cycle);
     if (latency_checked > 0) $display("video latency: %0d containers measured, largest %0d cycles",
diff --git a/tb/pkt_tb_pkg.sv b/tb/pkt_tb_pkg.sv
index f323aab..3dd3258 100644
--- a/tb/pkt_tb_pkg.sv
+++ b/tb/pkt_tb_pkg.sv
@@ -30,6 +30,7 @@ package pkt_tb_pkg;
   localparam logic [7:0] OP_LINK = 8'h19;
   localparam logic [7:0] OP_ACK_DELIVERED = 8'h1A;
   localparam logic [7:0] OP_WAIT_RELEASE = 8'h1B;
+  localparam logic [7:0] OP_ACK_BOUND = 8'h1C;
   localparam logic [7:0] OP_END = 8'h1F;
   localparam logic [7:0] OP_ETH_MESSAGE = 8'h40;
   localparam logic [7:0] OP_CTL_MESSAGE = 8'h41;
