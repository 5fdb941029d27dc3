`timescale 1ns/1ps

module palette_pkt_tb;

  import pkt_tb_pkg::*;

  // ports
  logic        clk_core;
  logic        rst_core_n;
  logic        clk_ring;
  logic        rst_ring_n;
  logic        pcs_rx_valid;
  logic        pcs_rx_sof;
  logic [63:0] pcs_rx_data;
  logic        pcs_tx_valid;
  logic [31:0] pcs_tx_data;
  logic        pcs_tx_ready;
  logic [63:0] vid0_tdata;
  logic [7:0]  vid0_tkeep;
  logic        vid0_tvalid;
  logic        vid0_tlast;
  logic        vid0_tuser;
  logic        vid0_tready;
  logic [63:0] vid1_tdata;
  logic [7:0]  vid1_tkeep;
  logic        vid1_tvalid;
  logic        vid1_tlast;
  logic        vid1_tuser;
  logic        vid1_tready;
  logic [63:0] eth_dn_tdata;
  logic [7:0]  eth_dn_tkeep;
  logic        eth_dn_tvalid;
  logic        eth_dn_tlast;
  logic        eth_dn_tready;
  logic [31:0] ctl_dn_tdata;
  logic [3:0]  ctl_dn_tkeep;
  logic        ctl_dn_tvalid;
  logic        ctl_dn_tlast;
  logic        ctl_dn_tready;
  logic [31:0] eth_up_tdata;
  logic [3:0]  eth_up_tkeep;
  logic        eth_up_tvalid;
  logic        eth_up_tlast;
  logic        eth_up_tready;
  logic [31:0] ctl_up_tdata;
  logic [3:0]  ctl_up_tkeep;
  logic        ctl_up_tvalid;
  logic        ctl_up_tlast;
  logic        ctl_up_tready;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  palette_pkt dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .pcs_rx_valid   (pcs_rx_valid),
    .pcs_rx_sof     (pcs_rx_sof),
    .pcs_rx_data    (pcs_rx_data),
    .pcs_tx_valid   (pcs_tx_valid),
    .pcs_tx_data    (pcs_tx_data),
    .pcs_tx_ready   (pcs_tx_ready),
    .vid0_tdata     (vid0_tdata),
    .vid0_tkeep     (vid0_tkeep),
    .vid0_tvalid    (vid0_tvalid),
    .vid0_tlast     (vid0_tlast),
    .vid0_tuser     (vid0_tuser),
    .vid0_tready    (vid0_tready),
    .vid1_tdata     (vid1_tdata),
    .vid1_tkeep     (vid1_tkeep),
    .vid1_tvalid    (vid1_tvalid),
    .vid1_tlast     (vid1_tlast),
    .vid1_tuser     (vid1_tuser),
    .vid1_tready    (vid1_tready),
    .eth_dn_tdata   (eth_dn_tdata),
    .eth_dn_tkeep   (eth_dn_tkeep),
    .eth_dn_tvalid  (eth_dn_tvalid),
    .eth_dn_tlast   (eth_dn_tlast),
    .eth_dn_tready  (eth_dn_tready),
    .ctl_dn_tdata   (ctl_dn_tdata),
    .ctl_dn_tkeep   (ctl_dn_tkeep),
    .ctl_dn_tvalid  (ctl_dn_tvalid),
    .ctl_dn_tlast   (ctl_dn_tlast),
    .ctl_dn_tready  (ctl_dn_tready),
    .eth_up_tdata   (eth_up_tdata),
    .eth_up_tkeep   (eth_up_tkeep),
    .eth_up_tvalid  (eth_up_tvalid),
    .eth_up_tlast   (eth_up_tlast),
    .eth_up_tready  (eth_up_tready),
    .ctl_up_tdata   (ctl_up_tdata),
    .ctl_up_tkeep   (ctl_up_tkeep),
    .ctl_up_tvalid  (ctl_up_tvalid),
    .ctl_up_tlast   (ctl_up_tlast),
    .ctl_up_tready  (ctl_up_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run control
  string test_name = "workload";
  int errors = 0;
  bit trace = 0;
  int max_errors = 5;
  int watchdog_cycles = 400000;
  int cycle = 0;
  int ring_cycle = 0;
  bit run_done = 0;

  function automatic void fail(input string message);
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    errors++;
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clocks
  real period_ns = 7.3;

  initial begin
    clk_core = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // 50 ns against 7.3 ns keeps the phase drifting
  initial begin
    clk_ring = 1'b0;
    #3.1;
    forever #25.0 clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  always @(posedge clk_core) begin
    if (!run_done && cycle > watchdog_cycles) begin
      $display("ERROR watchdog: %0d core cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // edges since each reset was released; the first three are still in reset
  int core_since_release = 0;
  int ring_since_release = 0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_since_release <= 0;
    else if (core_since_release < 1000) core_since_release <= core_since_release + 1;
  end

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) ring_since_release <= 0;
    else if (ring_since_release < 1000) ring_since_release <= ring_since_release + 1;
  end

  // in scan test mode the reset ports reach the flops directly
  wire core_quiet = !rst_core_n || (!test_mode && core_since_release < 3);
  wire ring_quiet = !rst_ring_n || (!test_mode && ring_since_release < 3);

  // outputs are judged only once a reset has acted, since gate-level runs start flops at random
  bit core_armed = 0;
  bit ring_armed = 0;

  always @(posedge clk_core) if (!rst_core_n) core_armed <= 1'b1;
  always @(posedge clk_ring) if (!rst_ring_n) ring_armed <= 1'b1;

  // ring edges since the core reset ended
  int ring_since_core = 0;

  always @(posedge clk_ring or negedge rst_core_n) begin
    if (!rst_core_n) ring_since_core <= 0;
    else if (ring_since_core < 1000) ring_since_core <= ring_since_core + 1;
  end

  // called on a falling clk_core edge, so the next word driven lands on the third edge at the earliest
  function automatic bit core_accepts();
    return rst_core_n && core_since_release >= 1;
  endfunction

  // a byte driven from the next falling edge on is taken, wherever the caller stands
  function automatic bit ring_accepts();
    return rst_ring_n && ring_since_release >= 2;
  endfunction

  // random streams
  logic [31:0] rng_ready [4] = '{32'h1234_5678, 32'h2345_6789, 32'h3456_789A, 32'h4567_89AB};
  logic [31:0] rng_pcs_tx = 32'h5A5A_1234;
  logic [31:0] rng_ingress [2] = '{32'h7777_1111, 32'h8888_2222};
  logic [31:0] rng_misc = 32'h0BAD_F00D;
  logic [31:0] rng_ring = 32'h0C0F_FEE0;

  function automatic logic [31:0] misc_random();
    rng_misc = xorshift(rng_misc);
    return rng_misc;
  endfunction

  function automatic logic [63:0] junk64();
    logic [31:0] a;
    a = misc_random();
    return {a, misc_random()};
  endfunction

  // case file
  localparam int CASE_DEPTH = 8192;
  logic [159:0] case_mem [CASE_DEPTH];
  logic [159:0] cmd_q [$];
  logic [31:0] in_q [2][$];
  int in_ord [2][$];
  logic [31:0] exp_q [4][$];
  int exp_ord [4][$];
  int exp_total [4] = '{0, 0, 0, 0};
  logic [63:0] upx_q [2][$];
  int upx_after_msg [2][$];

  task automatic load_case();
    string path;
    logic [159:0] line;
    logic [7:0] op;
    int count [4];
    int messages [2];
    path = {"tests/cases/", test_name, ".memh"};
    for (int i = 0; i < CASE_DEPTH; i++) case_mem[i] = '0;
    $readmemh(path, case_mem);
    count = '{0, 0, 0, 0};
    messages = '{0, 0};
    for (int i = 0; i < CASE_DEPTH; i++) begin
      line = case_mem[i];
      op = line[159:152];
      if (op == 8'h00) break;
      if (op < 8'h40) begin
        cmd_q.push_back(line);
      end else if (op == OP_ETH_MESSAGE || op == OP_CTL_MESSAGE) begin
        in_q[op[0]].push_back({1'b0, line[94:80], line[79:64]});
        in_ord[op[0]].push_back(messages[op[0]]);
        messages[op[0]]++;
      end else if (op == OP_ETH_MARKER || op == OP_CTL_MARKER) begin
        in_q[op[0]].push_back(32'h8000_0000);
        in_ord[op[0]].push_back(messages[op[0]]);
      end else if (op >= OP_DELIVERY && op < OP_DELIVERY + 4) begin
        exp_q[op[1:0]].push_back({1'b0, line[138], line[137], line[136], line[139], 4'b0, line[134:128],
                                  line[15:0]});
        exp_ord[op[1:0]].push_back(count[op[1:0]]);
        count[op[1:0]]++;
      end else if (op >= OP_DELIVERY_MARKER && op < OP_DELIVERY_MARKER + 4) begin
        exp_q[op[1:0]].push_back(32'h8000_0000);
        exp_ord[op[1:0]].push_back(count[op[1:0]]);
      end else if (op == OP_UP_ETH || op == OP_UP_CTL) begin
        upx_q[op[0]].push_back({22'b0, line[105:64]});
        if (line[105]) upx_after_msg[op[0]].push_back(upx_q[op[0]].size());
      end else if (op == OP_UP_ETH_MARKER || op == OP_UP_CTL_MARKER) begin
        upx_q[op[0]].push_back(64'h8000_0000_0000_0000);
      end else if (op == OP_CHECK_MIX) begin
        if (mix64(line[127:96], line[95:64]) != line[63:0]) fail("mix64 differs from the model's");
      end else if (op == OP_CHECK_CRC) begin
        if (~crc_word64(32'hFFFF_FFFF, line[127:64]) != line[63:32]) fail("CRC-32 differs from the model's");
      end else begin
        fail($sformatf("unknown case line op %02h", op));
      end
    end
    exp_total = count;
    if (cmd_q.size() == 0) fail({"no commands in ", path});
    $display("case %s: %0d commands, deliveries %0d %0d %0d %0d, upstream containers %0d %0d",
             path, cmd_q.size(), count[0], count[1], count[2], count[3], upx_q[0].size(),
             upx_q[1].size());
  endtask

  // a ready percentage of 200 alternates the input every cycle
  localparam int READY_TOGGLE = 200;

  // sinks and the PCS's pace
  int ready_pct [4] = '{100, 100, 100, 100};
  int pcs_tx_pct = 100;
  int ingress_pct [2] = '{100, 100};
  logic [3:0] dn_ready = 4'hF;

  assign vid0_tready = dn_ready[0];
  assign vid1_tready = dn_ready[1];
  assign eth_dn_tready = dn_ready[2];
  assign ctl_dn_tready = dn_ready[3];

  always @(negedge clk_core) begin
    for (int s = 0; s < 4; s++) begin
      rng_ready[s] = xorshift(rng_ready[s]);
      if (ready_pct[s] == READY_TOGGLE) dn_ready[s] <= !dn_ready[s];
      else if (ready_pct[s] >= 100) dn_ready[s] <= 1'b1;
      else if (ready_pct[s] <= 0) dn_ready[s] <= 1'b0;
      else dn_ready[s] <= (rng_ready[s] % 100) < ready_pct[s];
    end
    rng_pcs_tx = xorshift(rng_pcs_tx);
    if (pcs_tx_pct == READY_TOGGLE) pcs_tx_ready <= !pcs_tx_ready;
    else if (pcs_tx_pct >= 100) pcs_tx_ready <= 1'b1;
    else pcs_tx_ready <= (rng_pcs_tx % 100) < pcs_tx_pct;
  end

  // downstream masters
  logic [63:0] dn_data [4];
  logic [7:0] dn_keep [4];
  logic [3:0] dn_valid;
  logic [3:0] dn_last;
  logic [3:0] dn_user;

  assign dn_data[0] = vid0_tdata;
  assign dn_data[1] = vid1_tdata;
  assign dn_data[2] = eth_dn_tdata;
  assign dn_data[3] = {32'h0, ctl_dn_tdata};
  assign dn_keep[0] = vid0_tkeep;
  assign dn_keep[1] = vid1_tkeep;
  assign dn_keep[2] = eth_dn_tkeep;
  assign dn_keep[3] = {4'h0, ctl_dn_tkeep};
  assign dn_valid = {ctl_dn_tvalid, eth_dn_tvalid, vid1_tvalid, vid0_tvalid};
  assign dn_last = {ctl_dn_tlast, eth_dn_tlast, vid1_tlast, vid0_tlast};
  assign dn_user = {2'b00, vid1_tuser, vid0_tuser};

  int exp_ptr [4] = '{0, 0, 0, 0};
  int exp_beat [4] = '{0, 0, 0, 0};
  logic [3:0] prev_valid = '0;
  logic [3:0] prev_ready = '0;
  logic [63:0] prev_data [4];
  logic [7:0] prev_keep [4];
  logic [3:0] prev_last = '0;
  logic [3:0] prev_user = '0;
  string stream_name [4] = '{"vid0", "vid1", "eth_dn", "ctl_dn"};

  // video latency
  int lat_edge [int];
  logic [8:0] lat_idles [int];
  int lat_words [int];
  int lat_null [int];
  int lat_prev [int];
  bit lat_qual [int];
  bit latency_strict = 0;
  int latency_max = -1;
  int latency_checked = 0;

  function automatic logic [63:0] keep_mask(input logic [7:0] keep);
    logic [63:0] m;
    for (int i = 0; i < 8; i++) m[8 * i +: 8] = {8{keep[i]}};
    return m;
  endfunction

  function automatic int done_ordinal(input int s);
    if (exp_ptr[s] < exp_q[s].size()) return exp_ord[s][exp_ptr[s]];
    return exp_total[s];
  endfunction

  function automatic void check_beat(input int s);
    logic [31:0] e;
    int width;
    int nbytes;
    int nbeats;
    int index;
    int valid_bytes;
    bit final_beat;
    logic [63:0] word;
    logic [63:0] mask;
    logic [7:0] keep;
    int cid;
    int latency;
    int arrival;
    int due;
    if (exp_ptr[s] >= exp_q[s].size() || exp_q[s][exp_ptr[s]][31]) begin
      fail($sformatf("%s: unexpected beat data %016h keep %02h last %0d", stream_name[s],
                     dn_data[s], dn_keep[s], dn_last[s]));
      return;
    end
    e = exp_q[s][exp_ptr[s]];
    if (e[30]) begin
      if (dn_keep[s] != 0 || !dn_last[s] || !dn_user[s])
        fail($sformatf("%s: expected a null beat (tkeep 0, tlast, tuser), got keep %02h last %0d user %0d",
                       stream_name[s], dn_keep[s], dn_last[s], dn_user[s]));
      exp_ptr[s]++;
      exp_beat[s] = 0;
      return;
    end
    width = (s == 3) ? 4 : 8;
    nbytes = e[22:16];
    cid = e[15:0];
    nbeats = (nbytes + width - 1) / width;
    index = exp_beat[s];
    valid_bytes = nbytes - width * index;
    if (valid_bytes > width) valid_bytes = width;
    final_beat = index == nbeats - 1;
    word = payload_word(cid, (s == 3) ? index / 2 : index);
    if (s == 3) word = (index % 2) ? {32'h0, word[63:32]} : {32'h0, word[31:0]};
    mask = byte_mask64(valid_bytes);
    keep = 8'((1 << valid_bytes) - 1);
    // words of a header misread on the line are whatever followed it, and are not checked
    if (e[27]) begin
      word = dn_data[s];
      mask = '0;
    end
    if (((dn_data[s] ^ word) & mask) != 0 || dn_keep[s] != keep || dn_last[s] != (e[28] && final_beat)
        || (s < 2 && dn_user[s] != (e[29] && final_beat)))
      fail($sformatf("%s: container %0d beat %0d: got data %016h keep %02h last %0d user %0d, expected %016h keep %02h last %0d user %0d",
                     stream_name[s], cid, index, dn_data[s], dn_keep[s], dn_last[s], dn_user[s],
                     word & mask, keep, e[28] && final_beat, e[29] && final_beat));
    // each word is due 8 cycles after it arrived, the first one a cycle later behind a closing null
    // beat, and the last one no earlier than its CRC result, which idles before the trailer delay
    if (s < 2 && lat_edge.exists(cid) && lat_qual[cid]) begin
      arrival = lat_edge[cid] + 8 + index + popcount9(lat_idles[cid] & 9'((1 << (index + 1)) - 1));
      due = arrival;
      if (index == 0) due += lat_null[cid];
      else if (lat_prev[cid] + 1 > due) due = lat_prev[cid] + 1;
      if (final_beat && arrival + int'(lat_idles[cid][lat_words[cid]]) > due)
        due = arrival + int'(lat_idles[cid][lat_words[cid]]);
      latency = 8 + cycle - due;
      if (index == 0) begin
        latency_checked++;
        if (latency > latency_max && lat_null[cid] == 0) latency_max = latency;
      end
      if (latency_strict && cycle != due)
        fail($sformatf("%s: container %0d beat %0d %0d cycles after its header, expected %0d",
                       stream_name[s], cid, index, cycle - lat_edge[cid], due - lat_edge[cid]));
      lat_prev[cid] = cycle;
    end
    if (final_beat && lat_edge.exists(cid)) lat_edge.delete(cid);
    if (final_beat) begin
      exp_ptr[s]++;
      exp_beat[s] = 0;
    end else begin
      exp_beat[s]++;
    end
  endfunction

  // control containers as the far end sent them, by container id
  logic [7:0] ctl_seq_of [int];
  bit ctl_first_of [int];
  bit ctl_last_of [int];
  int ctl_bytes_of [int];
  int ctl_recent [$];

  function automatic void ctl_record(input int cid, input logic [63:0] header);
    ctl_seq_of[cid] = header[23:16];
    ctl_first_of[cid] = header[12];
    ctl_last_of[cid] = header[13];
    ctl_bytes_of[cid] = int'(header[11:6]) + 1;
    ctl_recent.push_back(cid);
    if (ctl_recent.size() > 128) void'(ctl_recent.pop_front());
  endfunction

  // the newest control container that the block may acknowledge: taken whole on ctl_dn,
  // discarded as the rest of a message cut by a core reset, or released by the far end
  int claim_edge [$];
  bit claim_known [$];
  logic [7:0] claim_value [$];
  logic [7:0] discard_q [$];
  bit claim_reset_known = 0;
  logic [7:0] claim_reset_value = 0;
  bit ack_after_delivery = 0;
  bit claim_reported = 0;

  function automatic void claim_push(input int edge_id, input bit known, input logic [7:0] value);
    claim_edge.push_back(edge_id);
    claim_known.push_back(known);
    claim_value.push_back(value);
    if (claim_edge.size() > 300) begin
      void'(claim_edge.pop_front());
      void'(claim_known.pop_front());
      void'(claim_value.pop_front());
    end
  endfunction

  function automatic bit claim_now_known();
    return claim_known.size() > 0 && claim_known[claim_known.size() - 1];
  endfunction

  function automatic logic [7:0] claim_now();
    return claim_value[claim_value.size() - 1];
  endfunction

  function automatic bit claim_before(input int edge_id, output logic [7:0] value);
    value = 0;
    for (int i = claim_edge.size() - 1; i >= 0; i--) begin
      if (claim_edge[i] >= edge_id) continue;
      value = claim_value[i];
      return claim_known[i];
    end
    return 0;
  endfunction

  function automatic void claim_discards(input int edge_id);
    logic [7:0] d;
    while (discard_q.size() > 0 && claim_now_known()) begin
      d = discard_q[0];
      if (seq_before(claim_now() + 8'd1, d)) break;
      if (d == claim_now() + 8'd1) claim_push(edge_id, 1, d);
      void'(discard_q.pop_front());
    end
  endfunction

  function automatic void claim_taken(input logic [7:0] seq, input int edge_id);
    if (claim_now_known() && seq_before(claim_now(), seq)) claim_push(edge_id, 1, seq);
    claim_discards(edge_id);
  endfunction

  // ctl_dn as the tunnel sees it. Each container is recognized by its first beat, whatever
  // the expectation, so that framing and claims follow what was really delivered
  int mon_cid = -1;
  int mon_beat = 0;
  bit mon_open = 0;
  bit mon_lost = 0;

  function automatic bit first_beat_of(input int cid);
    int nbytes;
    logic [63:0] mask;
    logic [63:0] word;
    if (!ctl_bytes_of.exists(cid)) return 0;
    nbytes = (ctl_bytes_of[cid] < 4) ? ctl_bytes_of[cid] : 4;
    mask = byte_mask64(nbytes);
    word = payload_word(cid, 0);
    return ctl_dn_tkeep == 4'((1 << nbytes) - 1) && ((ctl_dn_tdata ^ word[31:0]) & mask[31:0]) == 0;
  endfunction

  function automatic int identify_control();
    int cid;
    if (exp_ptr[3] < exp_q[3].size() && !exp_q[3][exp_ptr[3]][31] && exp_beat[3] == 0) begin
      cid = exp_q[3][exp_ptr[3]][15:0];
      if (first_beat_of(cid)) return cid;
    end
    for (int i = ctl_recent.size() - 1; i >= 0; i--) begin
      if (first_beat_of(ctl_recent[i])) return ctl_recent[i];
    end
    return -1;
  endfunction

  function automatic void monitor_control();
    if (mon_cid < 0) begin
      mon_cid = identify_control();
      mon_beat = 0;
      if (mon_cid < 0) begin
        if (!mon_lost)
          fail($sformatf("ctl_dn: beat %08h keep %01h is the first beat of no control container sent", ctl_dn_tdata,
                         ctl_dn_tkeep));
        mon_lost = 1;
        return;
      end
      mon_lost = 0;
      if (!mon_open && !ctl_first_of[mon_cid])
        fail($sformatf("ctl_dn: control %02h continues a message whose first container was not delivered since the last message end or core reset",
                       ctl_seq_of[mon_cid]));
      if (mon_open && ctl_first_of[mon_cid])
        fail($sformatf("ctl_dn: control %02h starts a message before the one ahead of it has ended", ctl_seq_of[mon_cid]));
    end
    mon_beat++;
    if (mon_beat >= (ctl_bytes_of[mon_cid] + 3) / 4) begin
      mon_open = !ctl_last_of[mon_cid];
      claim_taken(ctl_seq_of[mon_cid], cycle);
      mon_cid = -1;
    end
  endfunction

  function automatic void drop_expectation(input int s, input int cid);
    for (int i = exp_ptr[s]; i < exp_q[s].size() && !exp_q[s][i][31]; i++) begin
      if (int'(exp_q[s][i][15:0]) == cid && !exp_q[s][i][30]) begin
        exp_q[s].delete(i);
        exp_ord[s].delete(i);
        return;
      end
    end
  endfunction

  // the far end's replay state for the control containers it sends
  bit fe_dn_known = 0;
  logic [7:0] fe_dn_base = 0;
  logic [7:0] fe_dn_next = 0;
  bit fe_deaf = 0;
  int tally_skipped = 0;

  function automatic void far_end_takes(input bit ack, input bit nak, input logic [7:0] value);
    int span;
    if (!fe_dn_known || fe_deaf) return;
    span = seq_distance(fe_dn_base, fe_dn_next);
    if (nak) begin
      if (seq_distance(fe_dn_base, value) <= span) fe_dn_base = value;
    end else if (ack) begin
      if (seq_distance(fe_dn_base - 8'd1, value) <= span) fe_dn_base = value + 8'd1;
    end
  endfunction

  always @(posedge clk_core) begin
    // scan_out is tied low in the RTL and driven by the last flip-flop of each chain in the
    // stitched netlist, so only an unknown value is an error
    if (core_armed && $isunknown(scan_out)) fail($sformatf("scan_out is %02h", scan_out));
    for (int s = 0; s < 4; s++) begin
      if (!core_armed) begin
      end else if (core_quiet) begin
        if (dn_valid[s] !== 1'b0) fail($sformatf("%s: tvalid high while the core is in reset", stream_name[s]));
      end else begin
        if ($isunknown(dn_valid[s])) fail($sformatf("%s: tvalid unknown", stream_name[s]));
        if (dn_valid[s] === 1'b1 && ($isunknown(dn_keep[s]) || $isunknown(dn_last[s]) || $isunknown(dn_user[s])
            || $isunknown(dn_data[s] & keep_mask(dn_keep[s]))))
          fail($sformatf("%s: unknown bits in a valid beat, data %016h keep %02h last %0d user %0d", stream_name[s],
                         dn_data[s], dn_keep[s], dn_last[s], dn_user[s]));
        if (prev_valid[s] && !prev_ready[s]) begin
          if (!dn_valid[s] || dn_data[s] !== prev_data[s] || dn_keep[s] !== prev_keep[s]
              || dn_last[s] !== prev_last[s] || dn_user[s] !== prev_user[s])
            fail($sformatf("%s: beat changed or withdrawn before tready", stream_name[s]));
        end
        if (dn_valid[s] && dn_ready[s]) begin
          if (s == 3) monitor_control();
          check_beat(s);
        end
      end
      prev_valid[s] = dn_valid[s] && !core_quiet && core_armed;
      prev_ready[s] = dn_ready[s];
      prev_data[s] = dn_data[s];
      prev_keep[s] = dn_keep[s];
      prev_last[s] = dn_last[s];
      prev_user[s] = dn_user[s];
    end
  end

  // upstream ingress
  int in_ptr [2] = '{0, 0};
  int in_beat [2] = '{0, 0};
  int in_released [2] = '{0, 0};
  bit in_fire [2] = '{0, 0};
  int in_taken [2] = '{0, 0};
  logic [1:0] in_valid = 2'b00;
  logic [31:0] in_data [2];
  logic [3:0] in_keep [2];
  logic [1:0] in_last = 2'b00;
  wire [1:0] in_ready = {ctl_up_tready, eth_up_tready};

  assign eth_up_tvalid = in_valid[0];
  assign eth_up_tdata = in_data[0];
  assign eth_up_tkeep = in_keep[0];
  assign eth_up_tlast = in_last[0];
  assign ctl_up_tvalid = in_valid[1];
  assign ctl_up_tdata = in_data[1];
  assign ctl_up_tkeep = in_keep[1];
  assign ctl_up_tlast = in_last[1];

  function automatic bit in_available(input int s);
    return in_ptr[s] < in_q[s].size() && !in_q[s][in_ptr[s]][31] && in_ord[s][in_ptr[s]] < in_released[s];
  endfunction

  function automatic bit ingress_idle(input int s);
    return !in_valid[s] && (in_ptr[s] >= in_q[s].size() || in_ord[s][in_ptr[s]] >= in_released[s]);
  endfunction

  always @(posedge clk_core) begin
    for (int s = 0; s < 2; s++) begin
      if (core_armed && core_quiet && in_ready[s] !== 1'b0)
        fail($sformatf("%s_up: tready high while the core is in reset", s ? "ctl" : "eth"));
      in_fire[s] = in_valid[s] && in_ready[s] && !core_quiet;
      if (in_fire[s]) in_taken[s]++;
    end
  end

  always @(negedge clk_core) begin
    int length;
    int nbeats;
    int valid_bytes;
    for (int s = 0; s < 2; s++) begin
      if (in_fire[s]) begin
        in_fire[s] = 0;
        length = in_q[s][in_ptr[s]][30:16];
        nbeats = (length + 3) / 4;
        in_beat[s]++;
        in_valid[s] = 1'b0;
        if (in_beat[s] >= nbeats) begin
          in_beat[s] = 0;
          in_ptr[s]++;
        end
      end
      if (!in_valid[s] && rst_core_n && in_available(s)) begin
        rng_ingress[s] = xorshift(rng_ingress[s]);
        if (ingress_pct[s] >= 100 || (rng_ingress[s] % 100) < ingress_pct[s]) begin
          length = in_q[s][in_ptr[s]][30:16];
          nbeats = (length + 3) / 4;
          valid_bytes = length - 4 * in_beat[s];
          if (valid_bytes > 4) valid_bytes = 4;
          in_valid[s] = 1'b1;
          in_data[s] = message_word(in_q[s][in_ptr[s]][15:0], in_beat[s]);
          in_keep[s] = 4'((1 << valid_bytes) - 1);
          in_last[s] = in_beat[s] == nbeats - 1;
        end
      end
    end
  end

  // the block's acknowledge, as the downstream control containers set it
  localparam int ACK_LAG = 64;
  int dack_edge [$];
  bit dack_known [$];
  logic [7:0] dack_value [$];
  localparam int ACK_PIPE = 24;
  int owed_edge [$];
  logic [7:0] owed_value [$];
  int owed_clear [$];
  int dup_edge = -2;
  int ack_event_edge = -1000;
  bit last_ack_valid = 0;
  logic [7:0] last_ack_value = 0;
  bit last_hdr_nak = 0;
  logic [7:0] last_nak_value = 0;
  int last_hdr_edge = -1;
  int nak_seen [256];

  function automatic void dack_push(input int edge_id, input bit known, input logic [7:0] value);
    dack_edge.push_back(edge_id);
    dack_known.push_back(known);
    dack_value.push_back(value);
    if (dack_edge.size() > 300) begin
      void'(dack_edge.pop_front());
      void'(dack_known.pop_front());
      void'(dack_value.pop_front());
    end
  endfunction

  function automatic bit dack_current_known();
    return dack_known.size() > 0 && dack_known[dack_known.size() - 1];
  endfunction

  function automatic logic [7:0] dack_current_value();
    return dack_value[dack_value.size() - 1];
  endfunction

  // the block's replay state, as the testbench sees it
  bit dut_synced = 0;
  bit dut_tx_known = 0;
  int dut_tx_known_edge = 0;
  logic [7:0] dut_base = 0;
  logic [7:0] dut_next = 0;
  int t_ref = 0;
  int replay_timeout_reg = 32'h0800;
  logic [31:0] schedule_reg = 32'hFFFF_FFFF;
  logic [15:0] seq_init_reg = 16'h0;
  bit retx_expect_valid = 0;
  logic [7:0] retx_expect_seq = 0;
  int retx_deadline = 0;
  bit timeout_watch = 0;

  // testbench tallies of counters whose value follows the block's own timing
  int tally_carrier = 0;
  int tally_ack_ignored = 0;
  int tally_retx = 0;
  int tally_timeouts = 0;
  int tally_tx = 0;
  int total_timeouts = 0;
  int total_retx = 0;

  // quiet time after each core reset: REPLAY_TIMEOUT cycles from the end of the reset, ended
  // early by CONTROL.SEQ_LOAD. A REPLAY_TIMEOUT write during the quiet time moves its end, and
  // while the cycle of the write is unknown the end lies between the two bounds
  int quiet_from = 0;
  int quiet_end_cycle = 1 << 30;
  int quiet_end_late = 1 << 30;
  int quiet_cut = 1 << 30;
  bit quiet_write_pending = 0;
  int quiet_write_end = 0;

  function automatic bit quiet_at(input int edge_id);
    return edge_id >= quiet_from && edge_id < quiet_end_cycle && edge_id < quiet_cut;
  endfunction

  // restart exchange, as the testbench sees it
  localparam int LINK_PIPE = 40;
  localparam int LINK_SLACK = 40;
  int requests_seen = 0;
  int requests_dealt = 0;
  int request_edge = -1;
  int request_owed = -1;
  int request_timeout_min = 32'h0800;
  int answers_seen = 0;
  logic [7:0] answer_seq = 0;
  int known_edge = -1000;
  int link_watch_from = 0;
  int far_requests [$];
  int far_requests_late = 0;
  logic [7:0] dut_base_prev = 0;
  int dut_base_moved = -1000;
  int tally_link_good = 0;
  int tally_link_bad = 0;
  int link_count = 0;

  // the reset value of REPLAY_TIMEOUT counts, since the registers are reset with the core
  function automatic void quiet_start();
    quiet_from = cycle;
    quiet_end_cycle = cycle + 3 + 32'h0800;
    quiet_end_late = quiet_end_cycle;
    quiet_cut = 1 << 30;
    quiet_write_pending = 0;
    requests_seen = 0;
    requests_dealt = 0;
    request_edge = -1;
    request_owed = -1;
    request_timeout_min = 32'h0800;
    link_watch_from = cycle;
    far_requests.delete();
    far_requests_late = 0;
  endfunction

  // the block's numbers are set by an answer, or by a request while it waits
  function automatic void set_known(input int edge_id, input logic [7:0] next_send, input logic [7:0] expected);
    dut_tx_known = 1;
    dut_tx_known_edge = edge_id;
    known_edge = edge_id;
    dut_base = next_send;
    dut_next = next_send;
    t_ref = edge_id;
    retx_expect_valid = 0;
    dack_push(edge_id, 1, expected - 8'd1);
    claim_push(edge_id, 1, expected - 8'd1);
    discard_q.delete();
    // no acknowledge is owed for numbers set by the exchange
    last_ack_valid = 1;
    last_ack_value = expected - 8'd1;
    fe_stale_active = 0;
  endfunction

  function automatic void process_ack(input bit is_nak, input logic [7:0] value, input int edge_id);
    int span;
    int d;
    logic [7:0] base_before;
    if (!dut_tx_known) begin
      if (trace) $display("trace %0d: %s %02h before the numbers are known", edge_id, is_nak ? "NAK" : "ACK", value);
      return;
    end
    base_before = dut_base;
    span = seq_distance(dut_base, dut_next);
    if (!is_nak) begin
      d = seq_distance(dut_base - 8'd1, value);
      if (d > span) begin
        if (trace) $display("trace %0d: ACK %02h ignored, base %02h next %02h", edge_id, value, dut_base, dut_next);
        tally_ack_ignored++;
      end else if (value + 8'd1 != dut_base) begin
        dut_base = value + 8'd1;
        t_ref = edge_id;
      end
    end else begin
      d = seq_distance(dut_base, value);
      if (d > span) begin
        if (trace) $display("trace %0d: NAK %02h ignored, base %02h next %02h", edge_id, value, dut_base, dut_next);
        tally_ack_ignored++;
      end else begin
        if (value != dut_base) t_ref = edge_id;
        dut_base = value;
        if (value != dut_next) begin
          retx_expect_valid = 1;
          retx_expect_seq = value;
          retx_deadline = edge_id + 250;
        end
      end
    end
    if (dut_base != base_before) begin
      dut_base_prev = base_before;
      dut_base_moved = edge_id;
    end
  endfunction

  // far end
  logic [7:0] fe_expected = 8'hF0;
  bit fe_stale_active = 0;
  logic [7:0] fe_stale_value = 0;
  logic [7:0] fe_stale_first = 0;
  int fe_stale_last = 0;
  localparam int FE_STALE_STEP = 60;
  bit fe_mute = 0;
  bit fe_carriers = 1;
  bit fe_freeze = 0;
  logic [7:0] fe_frozen_value = 0;
  int fe_lag = 0;
  bit fe_oneshot_valid = 0;
  bit fe_oneshot_nak = 0;
  logic [7:0] fe_oneshot_value = 0;
  bit fe_sent_valid = 0;
  bit fe_sent_ack = 0;
  logic [7:0] fe_sent_value = 0;
  bit fe_highest_valid = 0;
  logic [7:0] fe_highest = 0;
  bit fe_hdr_valid = 0;
  logic [7:0] fe_hdr_highest = 0;
  logic [31:0] copy_header [256];
  logic [31:0] copy_words [256][16];
  bit copy_valid [256];
  bit prev_ctl_valid = 0;
  logic [7:0] prev_ctl_seq = 0;
  int new_ctl_edges [$];
  int last_new_edge = 0;
  int up_ptr [2] = '{0, 0};
  bit schedule_strict = 0;
  int prev_data_slot = -1;

  function automatic bit seq_before(input logic [7:0] a, input logic [7:0] b);
    int d;
    d = seq_distance(a, b);
    return d >= 1 && d < 128;
  endfunction

  function automatic logic [7:0] fe_ack_target();
    logic [7:0] full;
    logic [7:0] limit;
    logic [7:0] target;
    full = fe_expected - 8'd1;
    if (fe_freeze) return fe_frozen_value;
    if (fe_stale_active) return fe_stale_value;
    target = full;
    if (fe_lag > 0 && fe_hdr_valid) begin
      limit = fe_hdr_highest - 8'(fe_lag);
      if (seq_before(limit, full)) target = limit;
      if (fe_sent_valid && fe_sent_ack && seq_before(target, fe_sent_value)) target = fe_sent_value;
    end
    return target;
  endfunction

  function automatic bit fe_wants_carrier();
    if (!fe_carriers) return 0;
    if (fe_oneshot_valid) return 1;
    if (fe_mute) return 0;
    return !fe_sent_valid || !fe_sent_ack || fe_sent_value != fe_ack_target();
  endfunction

  function automatic void take_ack_field(input bit bad, output bit ack, output bit nak,
                                         output logic [7:0] value);
    ack = 0;
    nak = 0;
    value = 0;
    if (!bad && fe_oneshot_valid) begin
      ack = !fe_oneshot_nak;
      nak = fe_oneshot_nak;
      value = fe_oneshot_value;
      fe_oneshot_valid = 0;
    end else if (!fe_mute) begin
      ack = 1;
      value = fe_ack_target();
    end
    if (!bad) begin
      fe_sent_valid = 1;
      fe_sent_ack = ack;
      fe_sent_value = value;
    end
  endfunction

  // upstream words
  int up_state = 0;
  logic [31:0] up_words [18];
  int up_need = 0;
  int up_n = 0;
  logic [31:0] up_crc = '1;
  int up_hdr_edge = 0;
  logic [7:0] up_hdr_base = 0;
  logic [7:0] up_hdr_base_prev = 0;
  int up_hdr_base_moved = 0;
  bit up_hdr_seen = 0;
  bit up_prev_valid = 0;
  bit up_prev_ready = 0;
  logic [31:0] up_prev_data = 0;

  // a NAK also acknowledges every container before it, so it may wait until ctl_dn has taken
  // them; before the exchange nothing is known and it is due at once
  function automatic bit nak_due(input logic [7:0] value, input int ws);
    logic [7:0] taken;
    if (!claim_before(ws + 1, taken)) return 1;
    return !seq_before(taken, value - 8'd1);
  endfunction

  function automatic void check_ack_field(input bit ack, input bit nak, input logic [7:0] value,
                                          input int h_edge, input int kind);
    int ws;
    bit ok;
    bit allow_none;
    bit found;
    bit fresh;
    bit ok_taken;
    bit none_taken;
    bit early;
    logic [7:0] taken;
    logic [7:0] claimed;
    if (kind == 2 && !ack && !nak) fail("acknowledge-only container without an acknowledge");
    if (load_ack_pending && h_edge > load_ack_edge && (ack && value == load_ack_value
        || load_resp_edge > load_ack_edge && h_edge > load_resp_edge && (ack || nak)))
      load_ack_pending = 0;
    ws = h_edge - ACK_LAG;
    ok = 0;
    allow_none = dack_edge.size() == 0;
    for (int i = dack_edge.size() - 1; i >= 0; i--) begin
      if (dack_edge[i] >= h_edge) continue;
      if (dack_known[i] && dack_value[i] == value) ok = 1;
      if (!dack_known[i]) allow_none = 1;
      if (dack_edge[i] <= ws) break;
    end
    ok_taken = 0;
    none_taken = claim_edge.size() == 0;
    for (int i = claim_edge.size() - 1; i >= 0; i--) begin
      if (claim_edge[i] >= h_edge) continue;
      if (claim_known[i] && claim_value[i] == value) ok_taken = 1;
      if (!claim_known[i]) none_taken = 1;
      if (claim_edge[i] <= ws) break;
    end
    if (ack_after_delivery) begin
      ok = ok_taken;
      allow_none = none_taken;
    end else begin
      ok = ok || ok_taken;
    end

    // no container is acknowledged before its last beat was taken on ctl_dn
    early = 0;
    if (ack_after_delivery && (ack || nak) && claim_before(h_edge, taken)) begin
      claimed = nak ? value - 8'd1 : value;
      early = seq_before(taken, claimed);
      // reported once a section, since every later header repeats it
      if (early && !claim_reported)
        fail($sformatf("upstream %s of %02h acknowledges control up to %02h, but ctl_dn has taken only up to %02h",
                       nak ? "NAK" : "ack", value, claimed, taken));
      if (early) claim_reported = 1;
    end
    if (nak) begin
      if (ack) fail("upstream header with both ack and nak");
      found = 0;
      for (int i = 0; i < owed_edge.size() && !found; i++) begin
        if (owed_edge[i] < h_edge && owed_value[i] == value && (owed_clear[i] < 0 || h_edge <= owed_clear[i] + ACK_LAG)) begin
          found = 1;
          owed_edge.delete(i);
          owed_value.delete(i);
          owed_clear.delete(i);
        end
      end
      if (!found) fail($sformatf("upstream NAK of %02h that the block does not owe", value));
      nak_seen[value]++;
    end else begin
      for (int i = 0; i < owed_edge.size(); i++) begin
        if (owed_edge[i] < ws && (owed_clear[i] < 0 || owed_clear[i] > h_edge) && nak_due(owed_value[i], ws))
          fail($sformatf("NAK of %02h owed since cycle %0d not carried", owed_value[i], owed_edge[i]));
      end
      if (ack && !ok && !early) fail($sformatf("upstream ack of %02h is not the block's acknowledge", value));
      if (!ack && !allow_none) fail("upstream header without acknowledge while the expected number is known");
    end
    if (kind == 2) begin
      fresh = nak || (ack && (!last_ack_valid || last_ack_value != value)) || ack_event_edge > last_hdr_edge - ACK_PIPE;
      if (!fresh) fail($sformatf("acknowledge-only container carries nothing new (ack %0d nak %0d value %02h)",
                                 ack, nak, value));
    end
    if (ack) begin
      last_ack_valid = 1;
      last_ack_value = value;
    end
    last_hdr_nak = nak;
    if (nak) last_nak_value = value;
    last_hdr_edge = h_edge;
    for (int i = owed_edge.size() - 1; i >= 0; i--) begin
      if (owed_clear[i] >= 0 && owed_clear[i] + ACK_LAG < h_edge) begin
        owed_edge.delete(i);
        owed_value.delete(i);
        owed_clear.delete(i);
      end
    end
  endfunction

  function automatic bit compare_expected(input int s, input logic [31:0] h, input string what);
    logic [63:0] r;
    int id;
    int offset;
    int nbytes;
    int nwords;
    int valid_bytes;
    logic [31:0] word;
    logic [31:0] mask;
    if (up_ptr[s] >= upx_q[s].size() || upx_q[s][up_ptr[s]][63]) begin
      fail($sformatf("unexpected upstream %s container, header %08h", what, h));
      return 0;
    end
    r = upx_q[s][up_ptr[s]];
    up_ptr[s]++;
    id = r[15:0];
    offset = r[31:16];
    nbytes = int'(r[37:32]) + 1;
    if (h[7:2] != r[37:32] || h[8] != r[40] || h[9] != r[41]) begin
      fail($sformatf("upstream %s container of message %0d at byte %0d: header %08h, expected count %0d first %0d last %0d",
                     what, id, offset, h, nbytes - 1, r[40], r[41]));
      return 0;
    end
    nwords = (nbytes + 3) / 4;
    for (int i = 0; i < nwords; i++) begin
      word = message_word(id, offset / 4 + i);
      valid_bytes = nbytes - 4 * i;
      if (valid_bytes > 4) valid_bytes = 4;
      mask = byte_mask64(valid_bytes)[31:0];
      // pad bytes beyond the count are zero
      if (up_words[1 + i] != (word & mask))
        fail($sformatf("upstream %s container of message %0d at byte %0d: word %0d is %08h, expected %08h",
                       what, id, offset, i, up_words[1 + i], word & mask));
    end
    return 1;
  endfunction

  function automatic void check_control(input logic [31:0] h, input int h_edge);
    logic [7:0] seq;
    bit is_new;
    bit restart;
    int d;
    int nwords;
    int elapsed;
    seq = h[19:12];
    nwords = (int'(h[7:2]) + 4) / 4;
    if (!dut_tx_known || h_edge <= dut_tx_known_edge)
      fail($sformatf("control container %02h sent before the next-send number was known", seq));
    is_new = !fe_highest_valid || seq == fe_highest + 8'd1;
    if (is_new) begin
      if (prev_ctl_valid && prev_ctl_seq != fe_highest && dut_base != dut_next)
        fail($sformatf("new control container %02h while the retransmission stopped at %02h of %02h (base %02h)",
                       seq, prev_ctl_seq, fe_highest, dut_base));
      void'(compare_expected(1, h, "control"));
      copy_valid[seq] = 1;
      copy_header[seq] = h & 32'h0000_03FF;
      for (int i = 0; i < 16; i++) copy_words[seq][i] = (i < nwords) ? up_words[1 + i] : 32'h0;
      if (seq_distance(dut_base, dut_next) == 0) t_ref = h_edge;
      fe_highest = seq;
      fe_highest_valid = 1;
      dut_next = seq + 8'd1;
      if (seq_distance(dut_base, dut_next) > 64)
        fail($sformatf("%0d control containers outstanding", seq_distance(dut_base, dut_next)));
      new_ctl_edges.push_back(h_edge);
      last_new_edge = h_edge;
    end else begin
      d = seq_distance(seq, fe_highest);
      if (d > 63 || !copy_valid[seq]) begin
        fail($sformatf("control container %02h is neither the next new one (%02h) nor a retransmission",
                       seq, fe_highest + 8'd1));
      end else begin
        tally_retx++;
        total_retx++;
        if ((h & 32'h0000_03FF) != copy_header[seq])
          fail($sformatf("retransmitted control %02h header %08h differs from the first %08h", seq, h,
                         copy_header[seq]));
        for (int i = 0; i < nwords; i++) begin
          if (up_words[1 + i] != copy_words[seq][i])
            fail($sformatf("retransmitted control %02h word %0d is %08h, first sent %08h", seq, i,
                           up_words[1 + i], copy_words[seq][i]));
        end
        restart = !(prev_ctl_valid && seq == prev_ctl_seq + 8'd1);
        if (restart && prev_ctl_valid && seq == dut_base && seq_before(prev_ctl_seq, seq)
            && seq_distance(prev_ctl_seq, fe_highest) > 0 && !(retx_expect_valid && seq == retx_expect_seq)) begin
          // containers released during a retransmission are skipped
          restart = 0;
        end
        if (retx_expect_valid && seq == retx_expect_seq) begin
          retx_expect_valid = 0;
          t_ref = h_edge;
        end else if (restart) begin
          elapsed = h_edge - t_ref;
          if (elapsed + 30 < replay_timeout_now())
            fail($sformatf("retransmission of %02h without a NAK, %0d cycles after the timer started (timeout %0d)",
                           seq, elapsed, replay_timeout_now()));
          if (seq != dut_base)
            fail($sformatf("timeout retransmission starts at %02h, base is %02h", seq, dut_base));
          tally_timeouts++;
          total_timeouts++;
          t_ref = h_edge;
        end
      end
    end
    prev_ctl_seq = seq;
    prev_ctl_valid = 1;
    if (seq == fe_expected) fe_expected = fe_expected + 8'd1;
  endfunction

  // the block's expected number, as an acknowledge of one less, within the acknowledge lag
  function automatic bit dack_recent(input logic [7:0] value, input int h_edge);
    for (int i = dack_edge.size() - 1; i >= 0; i--) begin
      if (dack_edge[i] >= h_edge) continue;
      if (dack_known[i] && dack_value[i] == value) return 1;
      if (dack_edge[i] <= h_edge - ACK_LAG) break;
    end
    return 0;
  endfunction

  function automatic void check_link(input logic [31:0] h, input int h_edge);
    bit request;
    bit answer;
    int interval;
    int old_requests;
    int near_requests;
    request = h[8];
    answer = h[9];
    if (h[7:2] != 0 || h[10] || h[11])
      fail($sformatf("link header %08h has a count or an acknowledge", h));
    if (request == answer)
      fail($sformatf("link header %08h with request and answer %s", h, request ? "both set" : "both clear"));
    if (request) begin
      if (h[27:12] != 0) fail($sformatf("request header %08h carries numbers", h));
      if (dut_tx_known && h_edge > known_edge + LINK_PIPE)
        fail($sformatf("request %0d cycles after the block's numbers were set", h_edge - known_edge));
      if (h_edge < quiet_end_cycle - 2 && h_edge < quiet_cut)
        fail($sformatf("request %0d cycles before the quiet time ends", quiet_end_cycle - h_edge));

      // requests fall due at the end of the quiet time and then every REPLAY_TIMEOUT cycles,
      // however late a container on pcs_tx let the last one leave, so the spacing is taken
      // from the earliest cycle the last one can have fallen due
      if (request_owed < 0) begin
        request_owed = (h_edge < quiet_end_cycle) ? h_edge : quiet_end_cycle;
      end else begin
        interval = h_edge - request_owed;
        if (pcs_tx_pct >= 100 && !timeout_alt_valid && interval < request_timeout_min - LINK_SLACK)
          fail($sformatf("request %0d cycles after the last one fell due, REPLAY_TIMEOUT is %0d", interval,
                         request_timeout_min));
        request_owed = request_owed + request_timeout_min;
        // a request held past the next due point stands for both
        if (request_timeout_min == replay_timeout_reg && !timeout_alt_valid)
          while (request_owed + replay_timeout_reg <= h_edge - LINK_PIPE)
            request_owed = request_owed + replay_timeout_reg;
        if (request_owed > h_edge) request_owed = h_edge;
      end
      request_timeout_min = replay_timeout_now();
      requests_seen++;
      request_edge = h_edge;
      if (trace) $display("trace %0d: request %0d from the block", h_edge, requests_seen);
      return;
    end
    // requests that reached the block well before this header are all answered by it, and
    // those just before it may owe one more
    old_requests = 0;
    near_requests = 0;
    while (far_requests.size() > 0 && far_requests[0] < h_edge) begin
      if (far_requests[0] < h_edge - LINK_PIPE) old_requests++;
      else near_requests++;
      void'(far_requests.pop_front());
    end
    if (old_requests + near_requests == 0) begin
      if (far_requests_late > 0) far_requests_late--;
      else fail($sformatf("answer %08h that no request asked for", h));
    end else begin
      far_requests_late += (old_requests > 0) ? near_requests : near_requests - 1;
    end
    if (!dut_tx_known) fail("answer before the block's numbers were set");
    // the numbers are those of the cycle in which the header was first offered
    if (h[19:12] != up_hdr_base && !(h[19:12] == up_hdr_base_prev && h_edge < up_hdr_base_moved + LINK_PIPE))
      fail($sformatf("answer carries base %02h, the block's base was %02h when it was offered", h[19:12],
                     up_hdr_base));
    if (!dack_recent(h[27:20] - 8'd1, h_edge))
      fail($sformatf("answer carries expected number %02h, the block expects %02h", h[27:20],
                     dack_current_value() + 8'd1));
    answers_seen++;
    answer_seq = h[19:12];
    if (trace) $display("trace %0d: answer from the block, base %02h expected %02h", h_edge, h[19:12], h[27:20]);
  endfunction

  function automatic bit slot_allows(input logic [31:0] schedule, input int kind, input int slot);
    int use_;
    use_ = schedule[2 * slot +: 2];
    return kind == 0 ? (use_ == 2 || use_ == 3) : (use_ == 1 || use_ == 3);
  endfunction

  int strict_count = 0;

  function automatic void check_schedule(input int kind, input int slot);
    int expected_slot;
    bit saturated;
    if (!slot_allows(schedule_reg, kind, slot) && !(schedule_alt_valid && slot_allows(schedule_alt, kind, slot)))
      fail($sformatf("%s container in schedule slot %0d of use %0d", kind ? "control" : "Ethernet", slot,
                     schedule_reg[2 * slot +: 2]));
    saturated = upx_target(0) - up_ptr[0] >= 3 && upx_target(1) - up_ptr[1] >= 3;
    if (schedule_strict && saturated) strict_count++;
    else strict_count = 0;
    if (strict_count > 8 && prev_data_slot >= 0) begin
      expected_slot = prev_data_slot;
      for (int i = 0; i < 16; i++) begin
        expected_slot = (expected_slot + 1) % 16;
        if (schedule_reg[2 * expected_slot +: 2] != 0) break;
      end
      if (slot != expected_slot)
        fail($sformatf("schedule slot %0d follows slot %0d, expected %0d", slot, prev_data_slot, expected_slot));
      if (schedule_reg[2 * slot +: 2] == 3 && kind != 1)
        fail($sformatf("schedule slot %0d (control first) sent Ethernet while control was waiting", slot));
    end
    prev_data_slot = slot;
  endfunction

  function automatic void container_done();
    logic [31:0] h;
    int kind;
    h = up_words[0];
    kind = h[1:0];
    tally_tx++;
    if (trace) $display("trace %0d: upstream kind %0d seq %02h count %0d first %0d last %0d ack %0d nak %0d ackseq %02h slot %0d (header at %0d), base %02h next %02h",
                        cycle, kind, h[19:12], h[7:2], h[8], h[9], h[10], h[11], h[27:20], h[31:28], up_hdr_edge,
                        dut_base, dut_next);
    if (kind != 3) begin
      check_ack_field(h[10], h[11], h[27:20], up_hdr_edge, kind);
      far_end_takes(h[10], h[11], h[27:20]);
    end
    // an owed request or answer goes ahead of every container not yet started
    if (kind != 3 && far_requests.size() > 0 && far_requests[0] < up_hdr_edge - LINK_PIPE)
      fail($sformatf("container of kind %0d sent ahead of the answer owed since cycle %0d", kind, far_requests[0]));
    if (kind != 3 && !dut_tx_known && up_hdr_edge > quiet_end_late + LINK_PIPE && quiet_end_late < quiet_cut
        && request_edge < quiet_end_cycle - 2 && pcs_tx_pct >= 100)
      fail($sformatf("container of kind %0d sent ahead of the request owed since cycle %0d", kind, quiet_end_late));
    if (kind == 0 || kind == 1) check_schedule(kind, h[31:28]);
    case (kind)
      0: begin
        if (h[19:12] != 0) fail($sformatf("Ethernet container with seq %02h", h[19:12]));
        void'(compare_expected(0, h, "Ethernet"));
      end
      1: check_control(h, up_hdr_edge);
      2: begin
        if (h[9:2] != 0 || h[19:12] != 0)
          fail($sformatf("acknowledge-only header %08h has count, flags or seq set", h));
      end
      default: check_link(h, up_hdr_edge);
    endcase
  endfunction

  always @(posedge clk_core) begin
    int kind;
    if (!core_armed) begin
    end else if (core_quiet) begin
      if (pcs_tx_valid !== 1'b0) fail("pcs_tx_valid high while the core is in reset");
      up_state = 0;
      up_hdr_seen = 0;
      up_prev_valid = 0;
    end else begin
      if ($isunknown(pcs_tx_valid)) fail("pcs_tx_valid unknown");
      if (pcs_tx_valid === 1'b1 && $isunknown(pcs_tx_data)) fail($sformatf("pcs_tx_data %08h has unknown bits", pcs_tx_data));
      if (up_prev_valid && !up_prev_ready && (!pcs_tx_valid || pcs_tx_data !== up_prev_data))
        fail("pcs_tx word changed or withdrawn before pcs_tx_ready");
      if (up_state == 0 && pcs_tx_valid && !up_hdr_seen) begin
        up_hdr_seen = 1;
        up_hdr_edge = cycle;
        up_hdr_base = dut_base;
        up_hdr_base_prev = dut_base_prev;
        up_hdr_base_moved = dut_base_moved;
      end
      if (pcs_tx_valid && pcs_tx_ready) begin
        case (up_state)
          0: begin
            up_words[0] = pcs_tx_data;
            kind = pcs_tx_data[1:0];
            up_need = (kind == 2 || kind == 3) ? 0 : (int'(pcs_tx_data[7:2]) + 4) / 4;
            up_crc = crc_word32(32'hFFFF_FFFF, pcs_tx_data);
            up_n = 0;
            up_state = up_need > 0 ? 1 : 2;
            if (kind == 1 && (!fe_hdr_valid || seq_before(fe_hdr_highest, pcs_tx_data[19:12]))) begin
              fe_hdr_valid = 1;
              fe_hdr_highest = pcs_tx_data[19:12];
            end
          end
          1: begin
            up_words[1 + up_n] = pcs_tx_data;
            up_crc = crc_word32(up_crc, pcs_tx_data);
            up_n++;
            if (up_n == up_need) up_state = 2;
          end
          default: begin
            if (pcs_tx_data != ~up_crc)
              fail($sformatf("upstream container %08h: CRC word %08h, expected %08h", up_words[0],
                             pcs_tx_data, ~up_crc));
            container_done();
            up_state = 0;
            up_hdr_seen = 0;
          end
        endcase
      end
      up_prev_valid = pcs_tx_valid;
      up_prev_ready = pcs_tx_ready;
      up_prev_data = pcs_tx_data;
    end
    if (retx_expect_valid && cycle > retx_deadline) begin
      fail($sformatf("no retransmission from %02h after the NAK", retx_expect_seq));
      retx_expect_valid = 0;
    end
    if (timeout_watch && rst_core_n && seq_distance(dut_base, dut_next) > 0
        && cycle > t_ref + replay_timeout_reg + 60) begin
      fail($sformatf("no timeout retransmission %0d cycles after the timer started (timeout %0d)",
                     cycle - t_ref, replay_timeout_reg));
      t_ref = cycle;
    end
  end

  // register ring
  logic [159:0] ring_q [$];
  int ring_posted = 0;
  int ring_done = 0;
  bit ring_busy = 0;
  int ring_bytes_sent = 0;
  bit ring_all_sent = 0;
  bit ring_req_active = 0;
  int ring_expect_len = 0;
  int ring_resp_n = 0;
  logic [7:0] ring_resp [5];
  int ring_reset_count = 0;
  bit ring_reset_driving = 0;

  // clk_ring edges since rst_core_n fell during a request. A byte seen on edge n left on
  // edge n - 1.
  realtime core_fall_time = 0;
  realtime core_fall_edge1 = 0;
  int edges_since_core_fall = 0;
  bit core_fall_in_request = 0;
  int status_edge = 0;

  always @(posedge clk_ring) begin
    edges_since_core_fall++;
    if (edges_since_core_fall == 1) core_fall_edge1 = $realtime;
    if (!ring_armed) begin
    end else if (ring_quiet) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid high while the ring is in reset");
    end else if (ring_out_valid === 1'b1) begin
      if (!ring_req_active || ring_resp_n >= ring_expect_len) begin
        fail($sformatf("ring response byte %02h that no request asked for", ring_out_data));
      end else begin
        if (ring_resp_n == 0) status_edge = edges_since_core_fall - 1;
        ring_resp[ring_resp_n] = ring_out_data;
        ring_resp_n++;
      end
    end else begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      if (ring_req_active && ring_resp_n > 0 && ring_resp_n < ring_expect_len)
        fail("ring response bytes not on consecutive cycles");
    end
  end

  task automatic ring_drive(input bit valid, input logic [7:0] value);
    @(negedge clk_ring);
    ring_in_valid = valid;
    ring_in_data = valid ? value : 8'(misc_random());
  endtask

  int ring_sent_cycle = 0;

  // a request that a reset of either domain may meet; its last byte is taken on the rising
  // clk_ring edge half a period after it is driven
  realtime ring_last_byte_time = 0;
  bit race_completed = 0;
  bit race_taken = 0;

  function automatic bit ring_request_taken();
    return ring_req_active && ring_all_sent && $realtime > ring_last_byte_time + 25.0;
  endfunction

  bit load_ack_pending = 0;
  logic [7:0] load_ack_value = 0;
  int load_ack_edge = 0;
  int load_resp_edge = -1;
  bit schedule_alt_valid = 0;
  logic [31:0] schedule_alt = 0;
  bit timeout_alt_valid = 0;
  int timeout_alt = 0;

  function automatic int replay_timeout_now();
    if (timeout_alt_valid && timeout_alt < replay_timeout_reg) return timeout_alt;
    return replay_timeout_reg;
  endfunction

  // both values hold while a write is in flight
  function automatic void ring_write_sent(input logic [7:0] addr, input logic [31:0] value);
    int new_end;
    if (addr == 8'h05) begin
      schedule_alt = schedule_reg;
      schedule_alt_valid = 1;
      schedule_reg = value;
    end
    if (addr == 8'h04) begin
      timeout_alt = replay_timeout_reg;
      timeout_alt_valid = 1;
      replay_timeout_reg = (value[15:0] < 16) ? 16 : int'(value[15:0]);

      // quiet time under the new value, ending at once if it has already passed
      if (cycle >= quiet_from && cycle < quiet_end_late && cycle < quiet_cut) begin
        quiet_write_end = quiet_from + 3 + replay_timeout_reg;
        quiet_write_pending = 1;
        new_end = (quiet_write_end > cycle) ? quiet_write_end : cycle + 1;
        if (new_end < quiet_end_cycle) quiet_end_cycle = new_end;
        if (new_end > quiet_end_late) quiet_end_late = new_end;
      end
    end
    if (addr == 8'h03) seq_init_reg = value[15:0];
    if (addr == 8'h01 && value[1]) begin
      dut_tx_known = 1;
      dut_tx_known_edge = cycle;
      known_edge = cycle;
      dut_base = seq_init_reg[7:0];
      dut_next = seq_init_reg[7:0];
      retx_expect_valid = 0;
      t_ref = cycle;
      dack_push(cycle, 1, seq_init_reg[15:8] - 8'd1);
      claim_push(cycle, 1, seq_init_reg[15:8] - 8'd1);
      fe_dn_known = 1;
      fe_dn_base = seq_init_reg[15:8];
      fe_dn_next = seq_init_reg[15:8];
      if (quiet_cut > cycle) quiet_cut = cycle;
      load_ack_pending = 1;
      load_ack_value = seq_init_reg[15:8] - 8'd1;
      load_ack_edge = cycle;
      load_resp_edge = -1;
    end
  endfunction

  function automatic int bench_counter(input logic [7:0] addr);
    case (addr)
      8'h2B: return tally_ack_ignored;
      8'h2C: return tally_retx;
      8'h2D: return tally_timeouts;
      8'h2E: return tally_tx;
      default: return 0;
    endcase
  endfunction

  function automatic void clear_tally(input logic [7:0] addr);
    case (addr)
      8'h20: begin
        tally_carrier = 0;
        tally_link_good = 0;
        tally_skipped = 0;
      end
      8'h21: tally_link_bad = 0;
      8'h2B: tally_ack_ignored = 0;
      8'h2C: tally_retx = 0;
      8'h2D: tally_timeouts = 0;
      8'h2E: tally_tx = 0;
      default: ;
    endcase
  endfunction

  int carrier_unmapped = 0;

  function automatic void check_ring_response(input logic [159:0] line);
    logic [23:0] attr;
    logic [7:0] addr;
    bit write;
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] alternative;
    logic [31:0] mask;
    logic [7:0] expected_status;
    bit ok;
    int new_end;
    attr = line[151:128];
    addr = line[71:64];
    write = line[72];
    status = ring_resp[0];
    data = {ring_resp[4], ring_resp[3], ring_resp[2], ring_resp[1]};
    if (trace) $display("trace %0d: ring %s %02h status %02h data %08h", cycle, write ? "write" : "read", addr, status,
                        write ? line[127:96] : data);
    // a status that left before rst_core_n fell counts as edge 0
    if (attr[RING_CORE_PHASE]) begin
      if (!core_fall_in_request) status_edge = 0;
      if (status_edge >= 5 || status_edge == 4 && core_fall_edge1 - core_fall_time >= 8.0) expected_status = 8'h02;
      else if (status_edge == 4) expected_status = status;
      else expected_status = attr[7:0];
      if (trace) $display("trace %0d: status %02h on clk_ring edge %0d after rst_core_n fell %0.1f ns before edge 1", cycle,
                          status, status_edge, core_fall_edge1 - core_fall_time);
      if (status != expected_status)
        fail($sformatf("ring %s %02h: status %02h on clk_ring edge %0d after rst_core_n fell (%0.1f ns before edge 1), expected %02h",
                       write ? "write" : "read", addr, status, status_edge, core_fall_edge1 - core_fall_time,
                       expected_status));
    end else if (attr[RING_STATUS_RACE]) begin
      if (status != attr[7:0] && status != 8'h02)
        fail($sformatf("ring %s %02h: status %02h, expected %02h or 02", write ? "write" : "read", addr,
                       status, attr[7:0]));
    end else if (status != attr[7:0]) begin
      fail($sformatf("ring %s %02h: status %02h, expected %02h", write ? "write" : "read", addr, status,
                     attr[7:0]));
    end
    if (write) begin
      if (addr == 8'h05) schedule_alt_valid = 0;
      if (addr == 8'h04) timeout_alt_valid = 0;
      // a performed write ended the quiet time by now, or the old value did
      if (addr == 8'h04 && status == 8'h00 && quiet_write_pending) begin
        new_end = (quiet_write_end > cycle) ? quiet_write_end : cycle + 1;
        if (new_end < quiet_end_late) quiet_end_late = new_end;
        quiet_write_pending = 0;
      end
      if (addr == 8'h01 && line[97] && status == 8'h00) load_resp_edge = cycle;
      return;
    end
    if (status != 8'h00) begin
      if (data != 0) fail($sformatf("failed ring read %02h returned data %08h", addr, data));
      return;
    end
    if (attr[RING_CHECK_DATA]) begin
      expected = line[63:32];
      mask = attr[RING_ALTERNATIVE] ? 32'hFFFF_FFFF : line[31:0];
      alternative = line[31:0];
      if (addr == 8'h20) begin
        expected = expected + tally_carrier + tally_link_good - tally_skipped;
        alternative = alternative + tally_carrier + tally_link_good - tally_skipped;
      end
      if (addr == 8'h21) begin
        expected = expected + tally_link_bad;
        alternative = alternative + tally_link_bad;
      end
      if (addr == 8'h22) begin
        expected = expected + carrier_unmapped;
        alternative = alternative + carrier_unmapped;
      end
      if (attr[RING_BENCH_VALUE]) expected = bench_counter(addr);
      ok = ((data ^ expected) & mask) == 0;
      if (attr[RING_ALTERNATIVE] && data == alternative) ok = 1;
      if (attr[RING_AFTER_RACE] && race_completed && data != expected) begin
        ok = 0;
        $display("note: the write before the ring reset completed, so only %08h is allowed", expected);
      end
      if (attr[RING_AFTER_RACE] && !race_completed && !race_taken && data != alternative) begin
        ok = 0;
        $display("note: the ring reset came before the last byte of the write, so only %08h is allowed", alternative);
      end
      if (!ok)
        fail($sformatf("ring read %02h: data %08h, expected %08h under mask %08h%s", addr, data, expected,
                       mask, attr[RING_ALTERNATIVE] ? $sformatf(" or %08h", alternative) : ""));
    end
    if (addr >= 8'h20 && addr <= 8'h2E) clear_tally(addr);
    if (addr == 8'h22) carrier_unmapped = 0;
  endfunction

  task automatic ring_wait_response(input string what);
    for (int t = 0; t < 400 && ring_resp_n < ring_expect_len; t++) @(negedge clk_ring);
    ring_req_active = 0;
    if (ring_resp_n < ring_expect_len) fail({"no response to ", what});
  endtask

  // a read of ID whose command byte lands on the second or third ring edge after a ring reset
  task automatic ring_probe(input int variant);
    wait (rst_ring_n === 1'b0);
    wait (rst_ring_n === 1'b1);
    @(posedge clk_ring);
    ring_resp_n = 0;
    ring_expect_len = 5;
    if (variant == 1) begin
      ring_drive(1, 8'h57);
    end else begin
      ring_drive(0, 8'h00);
    end
    ring_req_active = 1;
    ring_drive(1, 8'h52);
    ring_drive(1, 8'h00);
    ring_drive(0, 8'h00);
    ring_wait_response("a read issued on the third ring edge after reset");
    if (ring_resp_n == 5 && (ring_resp[0] != 0 || {ring_resp[4], ring_resp[3], ring_resp[2], ring_resp[1]} != ID_VALUE))
      fail($sformatf("read of ID on the third ring edge after reset: status %02h data %02h%02h%02h%02h",
                     ring_resp[0], ring_resp[4], ring_resp[3], ring_resp[2], ring_resp[1]));
  endtask

  // a write of SEQ_INIT whose command byte lands on the second or third ring edge after the
  // core reset is released: 0x02 before the third, performed from it
  task automatic ring_core_probe(input bit third, input logic [31:0] value);
    logic [7:0] request [6];
    logic [7:0] expected;
    wait (rst_core_n === 1'b0);
    wait (rst_core_n === 1'b1);
    request = '{8'h57, 8'h03, value[7:0], value[15:8], value[23:16], value[31:24]};
    expected = third ? 8'h00 : 8'h02;
    ring_resp_n = 0;
    ring_expect_len = 1;
    ring_req_active = 1;
    repeat (third ? 2 : 1) @(posedge clk_ring);
    for (int i = 0; i < 6; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = request[i];
    end
    if (third) seq_init_reg = value[15:0];
    ring_drive(0, 8'h00);
    ring_wait_response("a write issued near the release of the core reset");
    if (ring_resp_n == 1 && ring_resp[0] != expected)
      fail($sformatf("write with its command byte on ring edge %0d after the core reset: status %02h, expected %02h",
                     third ? 3 : 2, ring_resp[0], expected));
  endtask

  bit ring_free_now = 0;
  realtime ring_free_time = 0;

  task automatic ring_execute(input logic [159:0] line);
    logic [23:0] attr;
    logic [7:0] request [6];
    int nbytes;
    int mark;
    int t;
    bit abandoned;
    bit write;
    bit at_once;
    attr = line[151:128];
    write = line[72];
    if (attr[RING_PROBE]) begin
      if (line[65]) ring_core_probe(line[66], line[127:96]);
      else ring_probe(line[64]);
      ring_free_now = 0;
      return;
    end
    // a back-to-back command byte goes in the cycle after the last response byte
    at_once = attr[RING_BACK_TO_BACK] && ring_free_now && ring_free_time == $realtime;
    if (attr[RING_BACK_TO_BACK] && !at_once) fail("back-to-back ring request not issued at once");
    ring_free_now = 0;
    if (!attr[RING_ANY_TIME]) begin
      while (!ring_accepts() || ring_reset_driving || !rst_core_n || ring_since_core < 2) begin
        @(negedge clk_ring);
        at_once = 0;
      end
    end
    if (attr[RING_RAW]) begin
      ring_drive(1, line[71:64]);
      ring_drive(0, 8'h00);
      repeat (3) @(negedge clk_ring);
      return;
    end
    request[0] = write ? 8'h57 : 8'h52;
    request[1] = line[71:64];
    request[2] = line[103:96];
    request[3] = line[111:104];
    request[4] = line[119:112];
    request[5] = line[127:120];
    nbytes = write ? 6 : 2;
    mark = ring_reset_count;
    abandoned = 0;
    ring_resp_n = 0;
    ring_expect_len = write ? 1 : 5;
    ring_bytes_sent = 0;
    core_fall_in_request = 0;
    ring_all_sent = 0;
    ring_req_active = 1;
    for (int i = 0; i < nbytes && !abandoned; i++) begin
      rng_ring = xorshift(rng_ring);
      if (!(i == 0 && at_once)) begin
        if (attr[RING_GAPS] && rng_ring[1:0] == 0) ring_drive(0, 8'h00);
        @(negedge clk_ring);
      end
      if (ring_reset_count != mark) begin
        abandoned = 1;
      end else begin
        ring_in_valid = 1'b1;
        ring_in_data = request[i];
        ring_bytes_sent++;
        if (i == nbytes - 1) ring_last_byte_time = $realtime;
      end
    end
    if (!abandoned) begin
      ring_sent_cycle = cycle;
      if (write) ring_write_sent(line[71:64], line[127:96]);
      ring_all_sent = 1;
    end
    // stray bytes, commands among them, are ignored up to the cycle of the last response byte
    t = 0;
    while (!abandoned && ring_resp_n < ring_expect_len && t < 400) begin
      @(negedge clk_ring);
      t++;
      if (ring_reset_count != mark) begin
        abandoned = 1;
      end else if (ring_resp_n < ring_expect_len) begin
        rng_ring = xorshift(rng_ring);
        ring_in_valid = attr[RING_EXTRA_BYTES] && rng_ring[0];
        ring_in_data = rng_ring[9] ? 8'h52 : (rng_ring[10] ? 8'h57 : rng_ring[23:16]);
      end
    end
    if (!ring_reset_driving) ring_in_valid = 1'b0;
    ring_req_active = 0;
    ring_all_sent = 0;
    if (attr[RING_MAY_ABANDON]) race_completed = !abandoned;
    if (abandoned) begin
      if (!attr[RING_ABANDON] && !attr[RING_MAY_ABANDON])
        fail($sformatf("ring request to %02h cut by a ring reset", line[71:64]));
      return;
    end
    if (attr[RING_ABANDON]) begin
      fail($sformatf("ring request to %02h completed although a ring reset should have cut it", line[71:64]));
      return;
    end
    if (ring_resp_n < ring_expect_len) begin
      fail($sformatf("no ring response to the %s of %02h", write ? "write" : "read", line[71:64]));
      return;
    end
    ring_free_now = 1;
    ring_free_time = $realtime;
    check_ring_response(line);
  endtask

  initial begin : ring_thread
    logic [159:0] line;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    forever begin
      wait (ring_q.size() > 0);
      line = ring_q.pop_front();
      ring_busy = 1;
      ring_execute(line);
      ring_busy = 0;
      ring_done++;
    end
  end

  // PCS downstream
  bit figure_active = 0;
  int figure_words = 0;
  int figure_cycles = 0;
  int carrier_count = 0;

  task automatic drive_word(input bit valid, input bit sof, input logic [63:0] data, output int edge_id);
    @(negedge clk_core);
    pcs_rx_valid = valid;
    pcs_rx_sof = sof;
    pcs_rx_data = data;
    edge_id = cycle;
    if (figure_active) begin
      figure_cycles++;
      if (valid) figure_words++;
    end
  endtask

  task automatic drive_idle();
    int edge_id;
    drive_word(0, 0, junk64(), edge_id);
  endtask

  int next_truncate = -1;
  int next_null = 0;
  bit next_quiet = 0;
  bit next_resend = 0;
  bit next_discard = 0;
  logic [63:0] next_flip = '0;
  int next_skip = 0;
  int last_trailer_edge = 0;

  task automatic send_words(input logic [63:0] header, input int cid, input logic [8:0] idles,
                            input bit bad, input logic [31:0] info, input int prior, input bit carrier,
                            input int truncate = -1, input int null_ahead = 0,
                            input logic [63:0] flip = '0, input int skip = 0);
    int nbytes;
    int nwords;
    int edge_id;
    int header_edge;
    int stream;
    bit accepted;
    logic [31:0] crc;
    logic [63:0] word;
    nbytes = int'(header[11:6]) + 1;
    nwords = (nbytes + 7) / 8;
    accepted = dut_synced && rst_core_n;
    crc = crc_word64(32'hFFFF_FFFF, header);
    for (int i = 0; i < nwords; i++) crc = crc_word64(crc, payload_word(cid, i));
    crc = ~crc;
    if (bad) crc = crc ^ BAD_CRC_MASK;
    stream = info[31:30];
    if (truncate >= 0 || flip != 0) bad = 1;
    // the CRC covers the header as sent, and the line corrupts it afterwards
    for (int w = 0; w < nwords + 2; w++) begin
      if (truncate >= 0 && w > truncate) break;
      if (w < skip) continue;
      if (w > skip && idles[w - 1]) drive_idle();
      if (w == 0) word = header ^ flip;
      else if (w <= nwords) word = payload_word(cid, w - 1);
      else word = {junk64() >> 32, crc};
      drive_word(1, 0, word, edge_id);
      if (w == 0 && info[29] && stream < 2 && truncate < 0 && flip == 0) begin
        lat_edge[cid] = edge_id;
        lat_idles[cid] = idles;
        lat_words[cid] = nwords;
        lat_null[cid] = null_ahead;
        lat_qual[cid] = accepted && ready_pct[stream] >= 100 && ready_pct[stream] != READY_TOGGLE
                        && done_ordinal(stream) == prior
                        && exp_beat[stream] == 0;
      end
      if (w == 0) header_edge = edge_id;
    end
    last_trailer_edge = edge_id;
    if (!(accepted && dut_synced && rst_core_n)) return;
    if (info[16]) begin
      if (info[19]) begin
        dack_push(edge_id, 1, info[27:20] - 8'd1);
        for (int i = 0; i < owed_edge.size(); i++) begin
          if (owed_clear[i] < 0) owed_clear[i] = edge_id;
        end
      end
      if (info[17]) begin
        owed_edge.push_back(edge_id);
        owed_value.push_back(info[27:20]);
        owed_clear.push_back(-1);
      end
      if (info[18]) dup_edge = edge_id;
      if (info[19] || info[17] || info[18]) ack_event_edge = edge_id;
    end
    if (!bad && (header[24] || header[25]) && !header[14] && !header[15]) begin
      if (trace && (header[25] || carrier)) $display("trace %0d: far end %s %02h%s", edge_id, header[25] ? "NAK" : "ACK",
                                                    header[39:32], carrier ? " (carrier)" : "");
      process_ack(header[25], header[39:32], edge_id);
    end
    if (carrier) begin
      tally_carrier++;
      carrier_unmapped++;
    end
  endtask

  task automatic send_container(input logic [159:0] line);
    logic [63:0] header;
    logic [23:0] attr;
    logic [31:0] info;
    logic [31:0] crc;
    int nbytes;
    int cid;
    bit ack;
    bit nak;
    logic [7:0] value;
    header = line[127:64];
    attr = line[151:128];
    info = line[31:0];
    cid = info[15:0];
    nbytes = int'(header[11:6]) + 1;
    crc = crc_word64(32'hFFFF_FFFF, header);
    for (int i = 0; i < (nbytes + 7) / 8; i++) crc = crc_word64(crc, payload_word(cid, i));
    if (~crc != line[63:32]) fail($sformatf("container %0d: CRC of the model %08h, testbench %08h", cid,
                                            line[63:32], ~crc));
    if (info[16]) begin
      // a correct far end never sends again what it holds an acknowledge for
      if (next_resend && fe_dn_known && seq_before(header[23:16], fe_dn_base)) begin
        $display("note: cycle %0d: the far end holds the acknowledge of control %02h and does not send it again",
                 cycle, header[23:16]);
        drop_expectation(3, cid);
        tally_skipped++;
        next_resend = 0;
        next_discard = 0;
        return;
      end
      ctl_record(cid, header);
      if (!attr[0] && fe_dn_known && seq_distance(fe_dn_next, header[23:16]) < 128)
        fe_dn_next = header[23:16] + 8'd1;
    end
    if (!attr[10]) begin
      take_ack_field(attr[0] || next_truncate >= 0 || next_flip != 0, ack, nak, value);
      header[24] = ack;
      header[25] = nak;
      header[39:32] = value;
    end
    send_words(header, cid, attr[9:1], attr[0], info, int'(attr[23:11]), 0, next_truncate, next_null, next_flip,
               next_skip);
    if (next_discard && info[16] && dut_synced && rst_core_n && dut_tx_known) begin
      discard_q.push_back(header[23:16]);
      claim_discards(last_trailer_edge);
    end
    // the case file says which control containers arrive before the block's numbers are set
    if (info[16] && dut_synced && rst_core_n) begin
      if (next_quiet && dut_tx_known)
        fail($sformatf("testbench: control container %0d was meant for the time before the exchange", cid));
      if (!next_quiet && !dut_tx_known)
        fail($sformatf("testbench: control container %0d arrived before the block's numbers were set", cid));
    end
    next_truncate = -1;
    next_null = 0;
    next_quiet = 0;
    next_flip = '0;
    next_skip = 0;
    next_resend = 0;
    next_discard = 0;
  endtask

  task automatic send_carrier();
    logic [63:0] header;
    bit ack;
    bit nak;
    logic [7:0] value;
    header = junk64() & 64'hFFFF_FF00_FC00_0000;
    header[5:0] = CARRIER_SLOT;
    header[11:6] = 6'd7;
    take_ack_field(0, ack, nak, value);
    header[24] = ack;
    header[25] = nak;
    header[39:32] = value;
    carrier_count++;
    send_words(header, 32'h00CA_0000 + carrier_count, 9'h0, 0, 32'h0, 0, 1);
  endtask

  // the block ignores the slot, flags and acknowledge field of a link container, so they are
  // random; a failed one goes on the unmapped carrier slot. a request carries an ACK of the
  // block's base, which would move it if it were used
  task automatic send_link(input bit request, input bit answer, input logic [7:0] seq, input logic [7:0] ackseq,
                           input bit bad, output int edge_id);
    logic [63:0] header;
    header = junk64() & 64'hFFFF_FF00_FF00_3FFF;
    if (bad) header[5:0] = CARRIER_SLOT;
    if (request) header[25:24] = 2'b01;
    header[14] = request;
    header[15] = answer;
    header[23:16] = seq;
    header[39:32] = ackseq;
    link_count++;
    if (trace) $display("trace %0d: far end%s%s %02h %02h%s", cycle, request ? " request" : "",
                        answer ? " answer" : "", seq, ackseq, bad ? " with a bad CRC" : "");
    send_words(header, 32'h00AB_0000 + link_count, 9'h0, bad, 32'h0, 0, 0);
    edge_id = last_trailer_edge;
    if (dut_synced && rst_core_n) begin
      if (bad) tally_link_bad++;
      else tally_link_good++;
    end
  endtask

  // one cycle of waiting, used to carry the far end's acknowledge
  task automatic wait_cycle();
    // stale acknowledges from before the reset keep arriving until the exchange
    if (fe_stale_active && cycle >= fe_stale_last + FE_STALE_STEP && fe_sent_valid
        && fe_sent_value == fe_stale_value) begin
      fe_stale_last = cycle;
      fe_stale_value = fe_stale_value + 8'd1;
      if (fe_stale_value == fe_expected - 8'd1) fe_stale_value = fe_stale_first;
    end
    if (dut_synced && rst_core_n && fe_wants_carrier()) send_carrier();
    else drive_idle();
  endtask

  task automatic ring_command(input logic [159:0] line, input bit blocking);
    int id;
    ring_q.push_back(line);
    ring_posted++;
    id = ring_posted;
    if (blocking) begin
      while (ring_done < id) drive_idle();
    end
  endtask

  task automatic ring_read_status(output logic [31:0] value);
    int id;
    logic [159:0] line;
    line = '0;
    line[159:152] = OP_RING;
    line[71:64] = 8'h02;
    ring_q.push_back(line);
    ring_posted++;
    id = ring_posted;
    while (ring_done < id) drive_idle();
    value = {ring_resp[4], ring_resp[3], ring_resp[2], ring_resp[1]};
  endtask

  task automatic read_counters();
    logic [159:0] value_line;
    logic [159:0] line;
    for (int i = 0; i < 15; i++) begin
      value_line = cmd_q.pop_front();
      if (value_line[159:152] != OP_COUNTER_VALUE) fail("counter list in the case file is short");
      line = '0;
      line[159:152] = OP_RING;
      line[151:128] = 24'(1 << RING_CHECK_DATA) | (value_line[128] ? 24'(1 << RING_BENCH_VALUE) : 24'h0)
                      | (value_line[129] ? 24'(1 << RING_ALTERNATIVE) : 24'h0);
      line[71:64] = 8'h20 + 8'(i);
      line[63:32] = value_line[95:64];
      line[31:0] = value_line[129] ? value_line[63:32] : 32'hFFFF_FFFF;
      ring_command(line, 1);
    end
  endtask

  // resets
  function automatic void bench_core_reset();
    for (int s = 0; s < 4; s++) begin
      while (exp_ptr[s] < exp_q[s].size() && !exp_q[s][exp_ptr[s]][31]) exp_ptr[s]++;
      if (exp_ptr[s] < exp_q[s].size()) exp_ptr[s]++;
      else fail($sformatf("%s: no expectation marker for a core reset", stream_name[s]));
      exp_beat[s] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      while (up_ptr[s] < upx_q[s].size() && !upx_q[s][up_ptr[s]][63]) up_ptr[s]++;
      if (up_ptr[s] < upx_q[s].size()) up_ptr[s]++;
      while (in_ptr[s] < in_q[s].size() && !in_q[s][in_ptr[s]][31]) in_ptr[s]++;
      if (in_ptr[s] < in_q[s].size()) in_ptr[s]++;
      in_beat[s] = 0;
      in_valid[s] = 1'b0;
      in_fire[s] = 0;
    end
    lat_edge.delete();
    dut_synced = 0;
    dut_tx_known = 0;
    dut_base = 0;
    dut_next = 0;
    replay_timeout_reg = 32'h0800;
    schedule_reg = 32'hFFFF_FFFF;
    seq_init_reg = 0;
    retx_expect_valid = 0;
    dack_push(cycle, 0, 8'h00);
    if (claim_now_known()) begin
      claim_reset_known = 1;
      claim_reset_value = claim_now();
    end
    claim_push(cycle, 0, 8'h00);
    discard_q.delete();
    mon_cid = -1;
    mon_open = 0;
    tally_skipped = 0;
    owed_edge.delete();
    owed_value.delete();
    owed_clear.delete();
    dup_edge = -2;
    load_ack_pending = 0;
    last_ack_valid = 0;
    tally_carrier = 0;
    carrier_unmapped = 0;
    tally_link_good = 0;
    tally_link_bad = 0;
    known_edge = -1000;
    tally_ack_ignored = 0;
    tally_retx = 0;
    tally_timeouts = 0;
    tally_tx = 0;
    fe_sent_valid = 0;
    fe_oneshot_valid = 0;
    fe_highest = fe_expected - 8'd1;
    fe_highest_valid = 1;
    fe_hdr_valid = 0;
    prev_ctl_valid = 0;
    prev_data_slot = -1;
    for (int i = 0; i < 256; i++) copy_valid[i] = 0;
  endfunction

  task automatic core_reset(input logic [63:0] data);
    int hold;
    int variant;
    int id;
    int edge_id;
    logic [63:0] header;
    logic [159:0] line;
    hold = data[15:0];
    variant = data[23:16];
    if (data[31:24] == 1) begin
      while (!(ring_busy && ring_all_sent)) drive_idle();
      @(posedge clk_ring);
    end
    // a phase after the request's first bytes, in core cycles
    if (data[31:24] == 2) begin
      while (!(ring_req_active && ring_bytes_sent >= int'(data[35:32]))) drive_idle();
      repeat (int'(data[47:40])) drive_idle();
    end
    @(negedge clk_core);
    #1.7;
    core_fall_in_request = ring_req_active && ring_resp_n == 0;
    core_fall_time = $realtime;
    edges_since_core_fall = 0;
    if (variant[2]) begin
      fe_stale_value = fe_ack_target();
      fe_stale_first = fe_stale_value;
      fe_stale_active = fe_stale_value != fe_expected - 8'd1;
      fe_stale_last = cycle;
      if (!fe_stale_active) fail("testbench: no stale acknowledge for the reset");
    end
    rst_core_n = 1'b0;
    bench_core_reset();
    id = 0;
    if (variant[1]) begin
      line = '0;
      line[159:152] = OP_RING;
      line[151:128] = 24'h02 | 24'(1 << RING_CHECK_DATA) | 24'(1 << RING_ANY_TIME);
      line[71:64] = 8'h00;
      ring_q.push_back(line);
      ring_posted++;
      id = ring_posted;
    end
    if (variant[4:3] != 0) begin
      while (ring_busy || ring_q.size() > 0) drive_word(1, 0, junk64(), edge_id);
      line = '0;
      line[159:152] = OP_RING;
      line[151:128] = 24'(1 << RING_PROBE);
      line[65] = 1'b1;
      line[66] = variant[4];
      line[127:96] = data[63:32];
      ring_q.push_back(line);
      ring_posted++;
    end
    for (int i = 0; i < hold || ring_done < id; i++) drive_word(1, misc_random() % 4 == 0, junk64(), edge_id);
    // the release keeps clear of clk_ring edges, so that the ring's count of edges is exact
    @(posedge clk_ring);
    #5.0;
    @(negedge clk_core);
    #1.1;
    rst_core_n = 1'b1;
    quiet_start();
    pcs_rx_valid = 1'b1;
    pcs_rx_sof = !variant[5];
    pcs_rx_data = junk64();
    // with variant 5 the release falls inside a container, whose rest the case file sends
    if (variant[0] && !variant[5]) begin
      drive_word(1, 1, junk64(), edge_id);
      header = junk64() & 64'hFFFF_FF00_FC00_0000;
      header[5:0] = CARRIER_SLOT;
      header[11:6] = 6'd7;
      header[13:12] = 2'b11;
      header[24] = 1'b1;
      header[39:32] = 8'h55;
      send_words(header, 32'h00DE_0000, 9'h0, 0, 32'h0, 0, 0);
    end else if (!variant[5]) begin
      drive_word(1, 0, junk64(), edge_id);
    end
  endtask

  task automatic ring_reset(input logic [63:0] data);
    int hold;
    int variant;
    int sync;
    int sync_bytes;
    int id;
    logic [159:0] probe;
    hold = data[15:0];
    variant = data[23:16];
    sync = data[31:24];
    sync_bytes = data[39:32];
    case (sync)
      1: while (!(ring_req_active && ring_bytes_sent >= sync_bytes)) drive_idle();
      2: begin
        while (!(ring_req_active && ring_all_sent)) drive_idle();
        repeat (7) drive_idle();
      end
      3: while (!(ring_req_active && ring_resp_n >= 1)) drive_idle();
      4: begin
        while (!(ring_req_active && ring_all_sent)) drive_idle();
        repeat (int'(data[47:40])) drive_idle();
      end
      default: ;
    endcase
    if (variant != 0) begin
      while (ring_busy || ring_q.size() > 0) drive_idle();
      probe = '0;
      probe[159:152] = OP_RING;
      probe[151:128] = 24'(1 << RING_PROBE);
      probe[64] = variant == 1;
      ring_q.push_back(probe);
      ring_posted++;
      id = ring_posted;
    end
    ring_reset_driving = 1;
    fork
      begin
        #0.9;
        race_taken = ring_request_taken();
        rst_ring_n = 1'b0;
        ring_reset_count++;
        @(negedge clk_ring);
        for (int i = 0; i < hold; i++) begin
          @(negedge clk_ring);
          ring_in_valid = 1'b1;
          ring_in_data = (i % 2) ? 8'h52 : 8'h57;
        end
        @(negedge clk_ring);
        ring_in_valid = 1'b0;
        #3.3;
        rst_ring_n = 1'b1;
        ring_reset_driving = 0;
      end
    join_none
    if (variant != 0) begin
      while (ring_done < id) drive_idle();
    end
  endtask

  task automatic scan_ring_access(input logic [7:0] frame [$], input int length, input string what);
    ring_resp_n = 0;
    ring_expect_len = length;
    ring_req_active = 1;
    foreach (frame[i]) ring_drive(1, frame[i]);
    ring_drive(0, 8'h00);
    ring_wait_response(what);
  endtask

  // test_mode with scan_en low: each reset acts and releases at once, with no synchronizer stages
  task automatic scan_resets();
    logic [7:0] request [2];
    int taken;
    while (ring_busy || ring_q.size() > 0) drive_idle();
    repeat (8) drive_idle();
    test_mode = 1'b1;
    repeat (8) drive_idle();

    // core reset: outputs idle while it is low
    @(negedge clk_core);
    #1.7;
    rst_core_n = 1'b0;
    bench_core_reset();
    #0.2;
    if (dn_valid !== 4'b0000 || pcs_tx_valid !== 1'b0 || in_ready !== 2'b00)
      fail("test_mode: outputs not idle as rst_core_n falls");
    repeat (6) drive_idle();
    @(negedge clk_core);
    #1.1;
    rst_core_n = 1'b1;
    quiet_start();
    // without the synchronizer the logic is out of reset by the first edge, so a transfer is
    // taken on the second; in functional operation it would still be in reset there
    repeat (2) @(posedge clk_core);
    taken = in_ready === 2'b11;
    repeat (4) drive_idle();
    if (!taken) fail("test_mode: ingress tready not high on the second edge after rst_core_n rises");

    // a write completed before the short pulse below must not be performed again after it
    scan_ring_access('{8'h57, 8'h03, 8'h5A, 8'hA5, 8'h00, 8'h00}, 1, "a write of SEQ_INIT in test_mode");
    seq_init_reg = 16'hA55A;
    if (ring_resp_n == 1 && ring_resp[0] != 0)
      fail($sformatf("test_mode: write of SEQ_INIT: status %02h", ring_resp[0]));

    // a read of ID whose command byte lands on the first ring edge after rst_core_n rises
    ring_resp_n = 0;
    ring_expect_len = 5;
    ring_req_active = 1;
    request = '{8'h52, 8'h00};
    @(negedge clk_ring);
    #1.0;
    rst_core_n = 1'b0;
    bench_core_reset();
    #2.0;
    rst_core_n = 1'b1;
    quiet_start();
    for (int i = 0; i < 2; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = request[i];
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_wait_response("a read on the first ring edge after rst_core_n rises in test_mode");
    if (ring_resp_n == 5 && (ring_resp[0] != 0 || {ring_resp[4], ring_resp[3], ring_resp[2], ring_resp[1]} != ID_VALUE))
      fail($sformatf("test_mode: read of ID after rst_core_n: status %02h data %02h%02h%02h%02h",
                     ring_resp[0], ring_resp[4], ring_resp[3], ring_resp[2], ring_resp[1]));
    scan_ring_access('{8'h52, 8'h03}, 5, "a read of SEQ_INIT after rst_core_n in test_mode");
    if (ring_resp_n == 5 && (ring_resp[0] != 0 || {ring_resp[4], ring_resp[3], ring_resp[2], ring_resp[1]} != 0))
      fail($sformatf("test_mode: SEQ_INIT after rst_core_n: status %02h data %02h%02h%02h%02h, expected reset value 0",
                     ring_resp[0], ring_resp[4], ring_resp[3], ring_resp[2], ring_resp[1]));

    // ring reset: a request during it is ignored, one on the first edge after it is answered
    @(negedge clk_ring);
    #1.0;
    rst_ring_n = 1'b0;
    ring_reset_count++;
    for (int i = 0; i < 4; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = request[i % 2];
      @(negedge clk_ring);
    end
    #1.0;
    rst_ring_n = 1'b1;
    ring_resp_n = 0;
    ring_expect_len = 5;
    ring_req_active = 1;
    for (int i = 0; i < 2; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = request[i];
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_wait_response("a read on the first ring edge after rst_ring_n rises in test_mode");
    if (ring_resp_n == 5 && (ring_resp[0] != 0 || {ring_resp[4], ring_resp[3], ring_resp[2], ring_resp[1]} != ID_VALUE))
      fail($sformatf("test_mode: read of ID after rst_ring_n: status %02h data %02h%02h%02h%02h",
                     ring_resp[0], ring_resp[4], ring_resp[3], ring_resp[2], ring_resp[1]));

    // back to functional mode once both synchronizers have filled
    repeat (4) @(negedge clk_ring);
    test_mode = 1'b0;
    repeat (4) drive_idle();
  endtask

  // waits
  function automatic int upx_target(input int s);
    if (in_released[s] == 0) return 0;
    if (in_released[s] > upx_after_msg[s].size()) return upx_q[s].size();
    return upx_after_msg[s][in_released[s] - 1];
  endfunction

  // a NAK of n + 1 also acknowledges n
  function automatic bit ack_carried(input logic [7:0] value);
    if (last_hdr_nak) return last_nak_value == value + 8'd1;
    return last_ack_valid && last_ack_value == value;
  endfunction

  function automatic string up_quiet_reason();
    for (int s = 0; s < 2; s++) begin
      if (!ingress_idle(s)) return $sformatf("%s_up ingress still sending", s ? "ctl" : "eth");
      if (up_ptr[s] < upx_target(s))
        return $sformatf("%0d %s containers not received", upx_target(s) - up_ptr[s], s ? "control" : "Ethernet");
    end
    if (up_state != 0 || pcs_tx_valid) return "pcs_tx busy";
    if (dut_tx_known && fe_highest_valid && fe_expected != fe_highest + 8'd1)
      return $sformatf("far end expects %02h, newest sent %02h", fe_expected, fe_highest);
    if (dut_tx_known && dut_base != dut_next)
      return $sformatf("outstanding %02h to %02h", dut_base, dut_next - 8'd1);
    if (fe_wants_carrier()) return "far end acknowledge pending";
    for (int i = 0; i < owed_edge.size(); i++) begin
      if (owed_clear[i] < 0) return $sformatf("NAK of %02h owed", owed_value[i]);
    end
    if (dup_edge >= last_hdr_edge) return "acknowledge owed for a duplicate not carried upstream";
    if (ack_after_delivery) begin
      if (claim_now_known() && !ack_carried(claim_now()))
        return $sformatf("acknowledge %02h not carried upstream", claim_now());
    end else if (dack_current_known() && !ack_carried(dack_current_value())) begin
      return $sformatf("acknowledge %02h not carried upstream", dack_current_value());
    end
    if (retx_expect_valid) return "retransmission expected";
    if (load_ack_pending) return $sformatf("acknowledge %02h owed after CONTROL.SEQ_LOAD not carried", load_ack_value);
    if (far_requests.size() > 0) return "answer owed for a request of the far end";
    return "";
  endfunction

  task automatic wait_up_quiet(input int timeout);
    int quiet;
    quiet = 0;
    for (int t = 0; t < timeout; t++) begin
      if (up_quiet_reason() == "") quiet++;
      else quiet = 0;
      if (quiet >= 80) return;
      wait_cycle();
    end
    fail({"upstream not quiet: ", up_quiet_reason()});
  endtask

  task automatic wait_drain(input logic [63:0] data);
    int s;
    int target;
    int timeout;
    s = data[1:0];
    target = data[31:16];
    timeout = data[63:32];
    for (int t = 0; t < timeout; t++) begin
      if (done_ordinal(s) >= target && exp_beat[s] == 0) return;
      wait_cycle();
    end
    fail($sformatf("%s: %0d of %0d deliveries after %0d cycles", stream_name[s], done_ordinal(s), target,
                   timeout));
  endtask

  task automatic wait_nak(input logic [63:0] data);
    int start;
    logic [7:0] seq;
    seq = data[7:0];
    start = nak_seen[seq];
    for (int t = 0; t < data[63:32]; t++) begin
      if (nak_seen[seq] > start) return;
      wait_cycle();
    end
    fail($sformatf("no upstream NAK of %02h", seq));
  endtask

  task automatic wait_release(input logic [63:0] data);
    logic [7:0] seq;
    seq = data[7:0];
    for (int t = 0; t < data[63:32]; t++) begin
      if (fe_dn_known && seq_before(seq, fe_dn_base)) return;
      wait_cycle();
    end
    fail($sformatf("the far end has no acknowledge of control %02h, its base is %02h", seq, fe_dn_base));
  endtask

  // replay scenarios
  int window_size = 0;
  int rate_span = 0;

  task automatic wait_cycles(input int n);
    for (int i = 0; i < n; i++) wait_cycle();
  endtask

  task automatic oneshot(input bit is_nak, input logic [7:0] value);
    fe_oneshot_valid = 1;
    fe_oneshot_nak = is_nak;
    fe_oneshot_value = value;
    for (int t = 0; t < 100 && fe_oneshot_valid; t++) wait_cycle();
    if (fe_oneshot_valid) fail("acknowledge injection not sent");
    wait_cycles(40);
  endtask

  task automatic measure_span(input int count, output int span);
    int first;
    int start;
    start = new_ctl_edges.size();
    for (int t = 0; t < 30000 && new_ctl_edges.size() < start + 10 + count; t++) wait_cycle();
    if (new_ctl_edges.size() < start + 10 + count) begin
      fail("control containers stopped during the rate measurement");
      span = 0;
      return;
    end
    first = new_ctl_edges[start + 10];
    span = new_ctl_edges[start + 10 + count - 1] - first;
  endtask

  int expected_window = 0;

  task automatic replay_scenario(input int scenario, input int argument, input logic [63:0] data);
    logic [31:0] status;
    int outstanding;
    int span;
    int start;
    logic [7:0] s;
    logic [7:0] n;
    int count;
    int offsets [6];
    case (scenario)
      REPLAY_LEARN_CHECK: begin
        if (dut_tx_known) fail("the next-send number is known before the restart exchange");
        if (ingress_idle(1) && in_ptr[1] == 0) fail("no control message waited while the number was unknown");
      end
      REPLAY_NAK_SERIES: begin
        offsets = '{1, 2, 3, 5, 7, 4};
        fe_lag = 8;
        for (int k = 0; k < 6; k++) begin
          start = new_ctl_edges.size();
          for (int t = 0; t < 3000 && new_ctl_edges.size() < start + 6; t++) wait_cycle();
          start = new_ctl_edges.size();
          for (int t = 0; t < 3000 && new_ctl_edges.size() == start; t++) @(negedge clk_core) drive_idle();
          repeat (k * 2) drive_idle();
          s = fe_hdr_highest;
          n = s - 8'(offsets[k]);
          if (seq_before(n, dut_base)) n = dut_base;
          fe_expected = n;
          fe_oneshot_valid = 1;
          fe_oneshot_nak = 1;
          fe_oneshot_value = n;
          $display("far end: NAK of %02h while %02h is sent", n, s);
          for (int t = 0; t < 2000 && (fe_oneshot_valid || retx_expect_valid); t++) wait_cycle();
          wait_cycles(50);
        end
        fe_lag = 0;
      end
      REPLAY_BOUNDARY: begin
        n = dut_next;
        oneshot(0, n - 8'd2);
        oneshot(0, n);
        oneshot(1, n - 8'd1);
        oneshot(1, n + 8'd1);
        oneshot(1, n);
        oneshot(0, n - 8'd1);
      end
      REPLAY_WINDOW_FULL: begin
        start = new_ctl_edges.size();
        for (int t = 0; t < 20000; t++) begin
          if (new_ctl_edges.size() > start && cycle > last_new_edge + 600) break;
          wait_cycle();
        end
        start = new_ctl_edges.size();
        outstanding = seq_distance(dut_base, dut_next);
        window_size = outstanding;
        $display("FIGURE replay_window %0d", outstanding);
        if (outstanding < 16 || outstanding > 64 || (expected_window > 0 && outstanding != expected_window))
          fail($sformatf("replay window of %0d containers%s", outstanding,
                         expected_window > 0 ? $sformatf(", REPLAY_WINDOW is %0d", expected_window) : ""));
        if (upx_target(1) <= up_ptr[1]) fail("window test ran out of control messages");
        ring_read_status(status);
        if (status[14:8] != outstanding || status[23:16] != dut_next || !status[2])
          fail($sformatf("STATUS %08h with %0d outstanding, next %02h", status, outstanding, dut_next));
        oneshot(0, dut_base - 8'd2);
        oneshot(0, dut_next);
        oneshot(1, dut_base - 8'd1);
        oneshot(1, dut_next + 8'd1);
        wait_cycles(200);
        if (new_ctl_edges.size() != start) fail("new control container after an ignored acknowledge");
        ring_read_status(status);
        if (status[14:8] != outstanding)
          fail($sformatf("STATUS %08h after ignored acknowledges, %0d were outstanding", status, outstanding));
      end
      REPLAY_TIMEOUT: begin
        start = total_timeouts;
        timeout_watch = 1;
        for (int t = 0; t < 20000 && total_timeouts < start + argument; t++) wait_cycle();
        timeout_watch = 0;
        if (total_timeouts < start + argument) fail("replay timeouts did not happen");
      end
      // 64-byte containers leave at the pace of pcs_tx, 18 words each, with two container
      // times of slack over the whole measurement
      REPLAY_RATE: begin
        count = (window_size > 0 ? window_size : 32) + 32;
        measure_span(count, span);
        rate_span = span;
        $display("control rate: %0d new containers in %0d cycles, acknowledged at once", count, span);
        if (span > 18 * (count - 1) + 36)
          fail($sformatf("control below the pace of pcs_tx: %0d containers in %0d cycles, expected %0d",
                         count, span, 18 * (count - 1)));
      end
      // the far end acknowledges container k when the header of k + window - 1 has left, so the
      // round trip equals the window
      REPLAY_ROUND_TRIP: begin
        count = (window_size > 0 ? window_size : 32) + 32;
        fe_lag = (window_size > 0 ? window_size : 32) - 1;
        measure_span(count, span);
        $display("control rate: %0d new containers in %0d cycles, round trip of %0d containers", count, span,
                 fe_lag + 1);
        if (span > 18 * (count - 1) + 36 || rate_span > 0 && span * 100 > rate_span * 102 + 800)
          fail($sformatf("control held back by the window: %0d containers in %0d cycles, %0d with acknowledges at once",
                         count, span, rate_span));
        fe_lag = 0;
      end
      REPLAY_INGRESS_FULL: begin
        start = in_taken[argument];
        span = 0;
        for (int t = 0; t < 6000 && span < 300; t++) begin
          if (in_valid[argument] && !in_ready[argument]) span++;
          else span = 0;
          drive_idle();
        end
        outstanding = in_taken[argument] - start;
        if (span < 300 || outstanding < int'(data[31:16]) || outstanding > int'(data[47:32]))
          fail($sformatf("%s_up took %0d beats before tready fell, expected %0d to %0d", argument ? "ctl" : "eth",
                         outstanding, data[31:16], data[47:32]));
        $display("%s_up took %0d beats before tready fell", argument ? "ctl" : "eth", outstanding);
      end
      REPLAY_WAIT_NEW: begin
        start = new_ctl_edges.size();
        for (int t = 0; t < 20000 && new_ctl_edges.size() < start + argument; t++) wait_cycle();
        if (new_ctl_edges.size() < start + argument) fail("control containers stopped");
      end
      REPLAY_STATUS: begin
        ring_read_status(status);
        outstanding = seq_distance(dut_base, dut_next);
        if (status[2] != dut_tx_known || (dut_tx_known && (status[23:16] != dut_next || status[14:8] != outstanding)))
          fail($sformatf("STATUS %08h, expected next-send known %0d, next %02h, %0d outstanding", status,
                         dut_tx_known, dut_next, outstanding));
      end
      REPLAY_WAIT_KNOWN: begin
        for (int t = 0; t < 20000 && !dut_tx_known; t++) wait_cycle();
        if (!dut_tx_known) fail("the next-send number was never set");
        wait_cycles(100);
      end
      REPLAY_QUIET_END: begin
        while (cycle < quiet_end_late + LINK_PIPE && cycle < quiet_cut) wait_cycle();
      end
      default: fail($sformatf("unknown replay scenario %0d", scenario));
    endcase
  endtask

  // far end of the restart exchange
  task automatic link_command(input logic [63:0] data);
    int action;
    bit bad;
    int edge_id;
    int start;
    int count;
    int saved_pct;
    logic [7:0] base;
    action = data[3:0];
    bad = data[4];
    base = data[15:8];
    case (action)
      // the block's next request is answered with the far end's numbers, lost (bit 5), or
      // answered in a container that is also a request (bit 6)
      LINK_ANSWER: begin
        for (int t = 0; t < 20000 && requests_seen <= requests_dealt; t++) wait_cycle();
        if (requests_seen <= requests_dealt) begin
          fail("no request from the block");
          return;
        end
        requests_dealt = requests_seen;
        if (data[5]) return;
        wait_cycles(20);

        // bit 7: the base is the far end's own, as the block's acknowledges left it
        if (data[7] && fe_dn_known) begin
          if (fe_dn_base != base)
            $display("note: cycle %0d: the far end answers with base %02h, the case expects %02h", cycle,
                     fe_dn_base, base);
          if (claim_reset_known && seq_before(claim_reset_value + 8'd1, fe_dn_base))
            fail($sformatf("control %02h to %02h were acknowledged to the far end but not taken on ctl_dn before the core reset, so they are lost",
                           claim_reset_value + 8'd1, fe_dn_base - 8'd1));
          base = fe_dn_base;
        end
        send_link(data[6], 1, base, fe_expected, bad, edge_id);
        if (!bad) begin
          set_known(edge_id, fe_expected, base);
          if (!data[7]) begin
            fe_dn_known = 1;
            fe_dn_base = base;
            fe_dn_next = base;
          end
          if (data[6]) far_requests.push_back(edge_id);
        end
      end
      // a request of the far end; the block answers it unless it is quiet, and becomes known
      // with its reset numbers if it was waiting. bit 5 waits for the answer, and bit 6 then
      // takes the block's base as the far end's expected number
      LINK_REQUEST: begin
        if (cycle + 60 > quiet_end_cycle && cycle < quiet_end_late + LINK_PIPE && cycle < quiet_cut)
          fail("testbench: far-end request at the end of the quiet time");
        start = answers_seen;
        send_link(1, 0, 8'(misc_random()), dut_base, bad, edge_id);
        if (bad || quiet_at(edge_id)) return;
        if (!dut_tx_known) set_known(edge_id, 8'h00, 8'h00);
        far_requests.push_back(edge_id);
        if (!data[5]) return;
        for (int t = 0; t < 3000 && answers_seen == start; t++) wait_cycle();
        if (answers_seen == start) begin
          fail("no answer to the far end's request");
          return;
        end
        if (data[6]) fe_expected = answer_seq;
      end
      // an answer that no request asked for, ignored by a quiet or known block
      LINK_UNASKED: begin
        if (!dut_tx_known && !quiet_at(cycle + 40))
          fail("testbench: unasked answer while the block waits for one");
        send_link(0, 1, base, data[23:16], bad, edge_id);
      end
      // requests that arrive while pcs_tx holds a container owe one answer
      LINK_HELD_REQUESTS: begin
        count = data[23:16];
        start = answers_seen;
        saved_pct = pcs_tx_pct;
        for (int t = 0; t < 5000 && !(up_state == 1 && up_n + 6 < up_need); t++) wait_cycle();
        if (!(up_state == 1 && up_n + 6 < up_need)) begin
          fail("testbench: no upstream container to hold");
          return;
        end
        pcs_tx_pct = 0;
        for (int i = 0; i < count; i++) begin
          send_link(1, 0, 8'(misc_random()), dut_base, 0, edge_id);
          far_requests.push_back(edge_id);
          drive_idle();
        end
        repeat (LINK_PIPE) drive_idle();
        if (answers_seen != start) fail("answer sent while pcs_tx held a container");
        pcs_tx_pct = saved_pct;
        wait_cycles(300);
        if (answers_seen != start + 1)
          fail($sformatf("%0d answers to %0d requests that arrived while a container was held", answers_seen - start,
                         count));
      end
      // an answer held on pcs_tx keeps the base of its first offer while an ACK moves it
      LINK_HOLD_ANSWER: begin
        start = answers_seen;
        saved_pct = pcs_tx_pct;
        pcs_tx_pct = 0;
        send_link(1, 0, 8'(misc_random()), dut_base, 0, edge_id);
        far_requests.push_back(edge_id);
        base = dut_base;
        repeat (LINK_PIPE) drive_idle();
        if (!(pcs_tx_valid && up_state == 0 && up_hdr_seen))
          fail("no header offered while pcs_tx is held after the far end's request");
        if (dut_next == dut_base) fail("testbench: nothing outstanding to acknowledge under a held answer");
        oneshot(0, dut_next - 8'd1);
        pcs_tx_pct = saved_pct;
        for (int t = 0; t < 2000 && answers_seen == start; t++) wait_cycle();
        if (answers_seen == start) fail("no answer after pcs_tx was released");
        else if (answer_seq != base)
          fail($sformatf("held answer carries base %02h, %02h when it was first offered", answer_seq, base));
      end
      default: fail($sformatf("unknown link action %0d", action));
    endcase
  endtask

  // the block requests at the end of the quiet time and again each REPLAY_TIMEOUT cycles until
  // it knows its numbers; a stalled pcs_tx or a new timeout value restarts the watch
  always @(posedge clk_core) begin
    int due;
    if (pcs_tx_pct < 100 || timeout_alt_valid || !rst_core_n) link_watch_from = cycle;
    if (replay_timeout_now() < request_timeout_min) request_timeout_min = replay_timeout_now();
    due = (request_edge >= quiet_end_cycle - 2) ? request_edge + replay_timeout_reg : quiet_end_late;
    if (due < link_watch_from + replay_timeout_reg) due = link_watch_from + replay_timeout_reg;
    if (core_armed && rst_core_n && !dut_tx_known && cycle < quiet_cut && cycle > due + LINK_SLACK) begin
      fail($sformatf("no request from the block %0d cycles after the last (REPLAY_TIMEOUT %0d)",
                     cycle - (request_edge >= 0 ? request_edge : quiet_from), replay_timeout_reg));
      request_edge = cycle;
    end
  end

  // main sequence
  initial begin : main
    logic [159:0] line;
    logic [7:0] op;
    logic [23:0] attr;
    logic [63:0] data;
    int edge_id;
    bit finished;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    pcs_rx_valid = 1'b0;
    pcs_rx_sof = 1'b0;
    pcs_rx_data = '0;
    pcs_tx_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    for (int s = 0; s < 2; s++) begin
      in_data[s] = '0;
      in_keep[s] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      nak_seen[i] = 0;
      copy_valid[i] = 0;
      copy_header[i] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("window=%d", expected_window));
    trace = $test$plusargs("trace");
    load_case();
    dack_push(0, 0, 8'h00);
    claim_push(0, 0, 8'h00);

    // both resets fall after time 0, so that an asynchronous reset sees an edge
    #1.0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    #1.3;
    rst_ring_n = 1'b1;
    repeat (3) @(negedge clk_core);
    #1.1;
    rst_core_n = 1'b1;
    quiet_start();
    repeat (4) drive_idle();

    finished = 0;
    while (!finished && cmd_q.size() > 0) begin
      line = cmd_q.pop_front();
      op = line[159:152];
      attr = line[151:128];
      data = line[127:64];
      case (op)
        OP_IDLE: repeat (int'(data)) drive_idle();
        OP_CONTAINER: send_container(line);
        OP_SOF: begin
          // right after a reset this lands on the third edge
          while (rst_core_n && !core_accepts()) drive_idle();
          if (core_accepts()) dut_synced = 1;
          drive_word(1, 1, data, edge_id);
        end
        OP_READY: begin
          for (int s = 0; s < 4; s++) ready_pct[s] = data[8 * s +: 8];
          pcs_tx_pct = data[39:32];
          ingress_pct[0] = data[47:40];
          ingress_pct[1] = data[55:48];
        end
        OP_WAIT_DRAIN: wait_drain(data);
        OP_WAIT_NAK: wait_nak(data);
        OP_RING: ring_command(line, !data[9]);
        OP_RING_WAIT: while (ring_busy || ring_q.size() > 0) drive_idle();
        OP_COUNTERS: read_counters();
        OP_CORE_RESET: core_reset(data);
        OP_RING_RESET: ring_reset(data);
        OP_FAREND: begin
          if (data[2] && !fe_freeze) fe_frozen_value = fe_ack_target();
          fe_mute = data[0];
          fe_carriers = data[1];
          fe_freeze = data[2];
          fe_deaf = data[3];
          if (data[25]) fe_lag = int'(data[15:8]);
          if (data[24]) begin
            fe_expected = data[23:16];
            fe_highest = data[23:16] - 8'd1;
            fe_highest_valid = 1;
            fe_hdr_valid = 0;
            fe_sent_valid = 0;
            for (int i = 0; i < 256; i++) copy_valid[i] = 0;
          end
        end
        OP_INGRESS: begin
          in_released[0] = data[15:0];
          in_released[1] = data[31:16];
        end
        OP_WAIT_UP_QUIET: wait_up_quiet(data[63:32]);
        OP_LATENCY: latency_strict = data[0];
        OP_MARK: begin
          $display("section %0d at cycle %0d", data, cycle);
          claim_reported = 0;
        end
        OP_FIGURE_START: begin
          figure_active = 1;
          figure_words = 0;
          figure_cycles = 0;
        end
        OP_FIGURE_STOP: figure_active = 0;
        OP_SCHEDULE_STRICT: begin
          schedule_strict = data[0];
          prev_data_slot = -1;
        end
        OP_REPLAY: replay_scenario(data[7:0], data[15:8], data);
        OP_WATCHDOG: watchdog_cycles = data[31:0];
        OP_NEXT: begin
          next_truncate = data[0] ? int'(data[7:4]) : -1;
          next_null = int'(data[8]);
          next_quiet = data[12];
          next_skip = int'(data[19:16]);
          next_resend = data[13];
          next_discard = data[14];
          next_flip = {24'h0, data[63:24]};
        end
        OP_SCAN_RESETS: scan_resets();
        OP_LINK: link_command(data);
        OP_ACK_DELIVERED: ack_after_delivery = data[0];
        OP_WAIT_RELEASE: wait_release(data);
        OP_END: finished = 1;
        default: fail($sformatf("unknown command %02h", op));
      endcase
    end

    // nothing left over
    repeat (50) drive_idle();
    for (int s = 0; s < 4; s++) begin
      if (done_ordinal(s) != exp_total[s] || exp_beat[s] != 0)
        fail($sformatf("%s: %0d of %0d deliveries seen", stream_name[s], done_ordinal(s), exp_total[s]));
    end
    for (int i = 0; i < owed_edge.size(); i++) begin
      if (owed_clear[i] < 0) fail($sformatf("NAK of %02h never carried upstream", owed_value[i]));
    end
    if (ring_busy || ring_q.size() > 0) fail("ring requests left over");
    if (load_ack_pending) fail($sformatf("acknowledge %02h owed after CONTROL.SEQ_LOAD never carried", load_ack_value));
    if (far_requests.size() > 0) fail("request of the far end never answered");

    run_done = 1;
    $display("FIGURE cycles %0d", cycle);
    if (latency_checked > 0) $display("video latency: %0d containers measured, largest %0d cycles",
                                      latency_checked, latency_max);
    if (figure_cycles > 0) begin
      $display("FIGURE downstream_gbps %0.3f", 64.0 * figure_words / (figure_cycles * period_ns));
      $display("FIGURE video_latency_cycles %0d", latency_max);
      if (figure_words != figure_cycles) fail("pcs_rx_valid was low inside the workload window");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
