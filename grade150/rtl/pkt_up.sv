module pkt_up (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] eth_up_tdata,
  input  logic [3:0]  eth_up_tkeep,
  input  logic        eth_up_tvalid,
  input  logic        eth_up_tlast,
  output logic        eth_up_tready,

  input  logic [31:0] ctl_up_tdata,
  input  logic [3:0]  ctl_up_tkeep,
  input  logic        ctl_up_tvalid,
  input  logic        ctl_up_tlast,
  output logic        ctl_up_tready,

  output logic        pcs_tx_valid,
  output logic [31:0] pcs_tx_data,
  input  logic        pcs_tx_ready,

  input  logic [31:0] up_schedule,
  output logic        count_event,

  output logic        copy_avail,
  output logic [5:0]  copy_count,
  output logic        copy_first,
  output logic        copy_last,
  input  logic        copy_rd_en,
  input  logic [3:0]  copy_rd_word,
  output logic [31:0] copy_rd_data,
  input  logic        copy_done,

  input  logic        offer_valid,
  input  logic [7:0]  offer_seq,
  input  logic [5:0]  offer_count,
  input  logic        offer_first,
  input  logic        offer_last,
  output logic        tx_start,
  output logic        tx_rd_en,
  output logic [3:0]  tx_rd_word,
  output logic        tx_rd_last,
  input  logic [31:0] tx_rd_data,

  input  logic        hdr_ack,
  input  logic        hdr_nak,
  input  logic [7:0]  hdr_ack_seq,
  input  logic        ack_owed,
  output logic        ack_taken,

  input  logic        link_request,
  input  logic        link_answer,
  input  logic [7:0]  link_base,
  input  logic [7:0]  link_expect,
  output logic        link_taken
);

  localparam logic [1:0] TOKEN_HEADER = 2'd0;
  localparam logic [1:0] TOKEN_ETH = 2'd1;
  localparam logic [1:0] TOKEN_CTL = 2'd2;
  localparam logic [1:0] TOKEN_CRC = 2'd3;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_PAYLOAD = 2'd1;
  localparam logic [1:0] STATE_CRC = 2'd2;

  // words issued and not yet taken by the PCS, at most the eight queue places
  // and the output register
  localparam int QUEUE_DEPTH = 8;
  localparam logic [3:0] CREDITS = 4'd9;

  // crc-32 row masks: next state bit r is the parity of (state ^ word) under row r
  function automatic logic [31:0] crc_row(input logic [4:0] result);
    logic [31:0] row;
    logic [31:0] state;
    for (int source = 0; source < 32; source++) begin
      state = 32'd1 << source;
      for (int step = 0; step < 32; step++) begin
        state = state[0] ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
      end
      row[source] = state[result];
    end
    return row;
  endfunction

  // Ethernet ingress, a ring of 512 words over two macros, word address bit 0
  // selecting the macro
  logic        eth_wr_valid;
  logic [8:0]  eth_wr_addr;
  logic [31:0] eth_wr_data;
  logic        eth_wr_accept;
  logic        eth_head_valid;
  logic [8:0]  eth_head_addr;
  logic [5:0]  eth_head_count;
  logic        eth_head_first;
  logic        eth_head_last;
  logic        eth_head_pop;
  logic        eth_release;
  logic [3:0]  eth_release_last_word;

  pkt_up_ingress #(
    .ADDR_BITS (9),
    .DESC_BITS (6)
  ) u_eth_ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .s_tdata           (eth_up_tdata),
    .s_tkeep           (eth_up_tkeep),
    .s_tvalid          (eth_up_tvalid),
    .s_tlast           (eth_up_tlast),
    .s_tready          (eth_up_tready),
    .wr_valid          (eth_wr_valid),
    .wr_addr           (eth_wr_addr),
    .wr_data           (eth_wr_data),
    .wr_accept         (eth_wr_accept),
    .wr_words          (),
    .head_valid        (eth_head_valid),
    .head_addr         (eth_head_addr),
    .head_count        (eth_head_count),
    .head_first        (eth_head_first),
    .head_last         (eth_head_last),
    .head_pop          (eth_head_pop),
    .release_en        (eth_release),
    .release_last_word (eth_release_last_word)
  );

  // control ingress, one macro of 16 containers
  logic        ctl_wr_valid;
  logic [7:0]  ctl_wr_addr;
  logic [31:0] ctl_wr_data;
  logic        ctl_wr_accept;
  logic [3:0]  ctl_wr_words;
  logic        ctl_head_valid;
  logic [7:0]  ctl_head_addr;
  logic [5:0]  ctl_head_count;
  logic        ctl_head_first;
  logic        ctl_head_last;

  pkt_up_ingress #(
    .ADDR_BITS (8),
    .DESC_BITS (4)
  ) u_ctl_ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .s_tdata           (ctl_up_tdata),
    .s_tkeep           (ctl_up_tkeep),
    .s_tvalid          (ctl_up_tvalid),
    .s_tlast           (ctl_up_tlast),
    .s_tready          (ctl_up_tready),
    .wr_valid          (ctl_wr_valid),
    .wr_addr           (ctl_wr_addr),
    .wr_data           (ctl_wr_data),
    .wr_accept         (ctl_wr_accept),
    .wr_words          (ctl_wr_words),
    .head_valid        (ctl_head_valid),
    .head_addr         (ctl_head_addr),
    .head_count        (ctl_head_count),
    .head_first        (ctl_head_first),
    .head_last         (ctl_head_last),
    .head_pop          (copy_done),
    .release_en        (copy_done),
    .release_last_word (ctl_head_count[5:2])
  );

  // copy source: the head container, also while it is still being written.
  // copy_word_q follows the word that pkt_replay requests next
  logic [3:0] copy_word_q;
  logic [7:0] copy_addr;

  assign copy_avail = ctl_head_valid ? (copy_word_q <= ctl_head_count[5:2]) : (copy_word_q < ctl_wr_words);
  assign copy_count = ctl_head_valid ? ctl_head_count : 6'd63;
  assign copy_first = ctl_head_first;
  assign copy_last = ctl_head_last;
  assign copy_addr = ctl_head_addr + {4'd0, copy_rd_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_word_q <= 4'd0;
    end else if (copy_done) begin
      copy_word_q <= 4'd0;
    end else if (copy_rd_en) begin
      copy_word_q <= copy_rd_word + 4'd1;
    end
  end

  // word pipeline: stage 1 requests replay reads, stage 3 Ethernet reads,
  // stage 6 has the read data
  logic        token_valid_q   [1:6];
  logic [1:0]  token_kind_q    [1:6];
  logic [31:0] token_header_q  [1:6];
  logic [8:0]  token_addr_q    [1:6];
  logic        token_end_q     [1:6];
  logic        token_release_q [1:6];
  logic [3:0]  token_words_q   [1:6];

  // sequencer
  logic [1:0]  state_q;
  logic [3:0]  slot_q;
  logic        payload_ctl_q;
  logic        payload_eth_q;
  logic [8:0]  payload_base_q;
  logic [3:0]  payload_word_q;
  logic [3:0]  payload_last_word_q;
  logic [3:0]  credits_used_q;
  logic [3:0]  headers_pending_q;

  logic        credit;
  logic [1:0]  slot_use;
  logic        header_open;
  logic        ctl_ready;
  logic        eth_ready;
  logic        ack_ready;
  logic        send_link;
  logic        send_ctl;
  logic        send_eth;
  logic        send_ack;
  logic        send_any;
  logic        issue;
  logic        header_issue;
  logic [1:0]  issue_kind;
  logic [31:0] issue_header;
  logic [8:0]  issue_addr;
  logic        issue_end;
  logic        issue_release;
  logic [1:0]  header_kind;
  logic [5:0]  header_count;
  logic        header_first;
  logic        header_last;
  logic [7:0]  header_seq;
  logic        out_take;

  // a link container goes first in any slot. an acknowledge-only container
  // goes out when nothing is ready for the current slot; a header already on
  // its way carries the acknowledge instead
  assign credit = credits_used_q < CREDITS;
  assign slot_use = up_schedule[2 * slot_q +: 2];
  assign header_open = (state_q == STATE_IDLE) & credit;
  assign ctl_ready = slot_use[0] & offer_valid;
  assign eth_ready = slot_use[1] & eth_head_valid;
  assign ack_ready = ack_owed & (headers_pending_q == 4'd0);
  assign send_link = link_request | link_answer;
  assign send_ctl = ctl_ready & ~send_link;
  assign send_eth = eth_ready & ~ctl_ready & ~send_link;
  assign send_ack = ack_ready & ~ctl_ready & ~eth_ready & ~send_link;
  assign send_any = send_link | ctl_ready | eth_ready | send_ack;
  assign header_issue = header_open & send_any;
  assign issue = credit & (header_issue | (state_q == STATE_PAYLOAD) | (state_q == STATE_CRC));

  // a link header has request in bit 8 and answer in bit 9
  always_comb begin
    if (send_link) begin
      header_kind = 2'd3;
      header_count = 6'd0;
      header_first = link_request;
      header_last = link_answer;
      header_seq = 8'd0;
    end else if (send_ctl) begin
      header_kind = 2'd1;
      header_count = offer_count;
      header_first = offer_first;
      header_last = offer_last;
      header_seq = offer_seq;
    end else if (send_eth) begin
      header_kind = 2'd0;
      header_count = eth_head_count;
      header_first = eth_head_first;
      header_last = eth_head_last;
      header_seq = 8'd0;
    end else begin
      header_kind = 2'd2;
      header_count = 6'd0;
      header_first = 1'b0;
      header_last = 1'b0;
      header_seq = 8'd0;
    end
  end

  // the acknowledge fields, and the numbers of an answer, are filled in when
  // the header is offered
  assign issue_header = {slot_q, 8'd0, header_seq, 2'b00, header_last, header_first, header_count, header_kind};

  always_comb begin
    if (state_q == STATE_IDLE) begin
      issue_kind = TOKEN_HEADER;
    end else if (state_q == STATE_CRC) begin
      issue_kind = TOKEN_CRC;
    end else if (payload_ctl_q) begin
      issue_kind = TOKEN_CTL;
    end else begin
      issue_kind = TOKEN_ETH;
    end
  end

  assign issue_addr = payload_base_q + {5'd0, payload_word_q};
  assign issue_end = payload_word_q == payload_last_word_q;
  assign issue_release = (state_q == STATE_CRC) & payload_eth_q;

  // tx_start closes the loop through send_q in pkt_replay, so it sees neither
  // the Ethernet nor the acknowledge-only choice
  assign tx_start = header_open & send_ctl;
  assign eth_head_pop = header_open & send_eth;
  assign link_taken = header_open & send_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      slot_q <= 4'd0;
      payload_ctl_q <= 1'b0;
      payload_eth_q <= 1'b0;
      payload_base_q <= 9'd0;
      payload_word_q <= 4'd0;
      payload_last_word_q <= 4'd0;
    end else if (state_q == STATE_IDLE) begin
      if (header_issue | ~send_any) begin
        slot_q <= slot_q + 4'd1;
      end
      if (header_issue) begin
        payload_ctl_q <= send_ctl;
        payload_eth_q <= send_eth;
        payload_base_q <= send_eth ? eth_head_addr : 9'd0;
        payload_word_q <= 4'd0;
        payload_last_word_q <= header_count[5:2];
        state_q <= (send_ack | send_link) ? STATE_CRC : STATE_PAYLOAD;
      end
    end else if (credit) begin
      if (state_q == STATE_CRC) begin
        state_q <= STATE_IDLE;
      end else begin
        payload_word_q <= payload_word_q + 4'd1;
        if (issue_end) begin
          state_q <= STATE_CRC;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used_q <= 4'd0;
      headers_pending_q <= 4'd0;
    end else begin
      credits_used_q <= credits_used_q + {3'd0, issue} - {3'd0, out_take};
      headers_pending_q <= headers_pending_q + {3'd0, header_issue & ~send_link} - {3'd0, ack_taken};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 6; s++) begin
        token_valid_q[s] <= 1'b0;
        token_kind_q[s] <= TOKEN_HEADER;
        token_header_q[s] <= 32'd0;
        token_addr_q[s] <= 9'd0;
        token_end_q[s] <= 1'b0;
        token_release_q[s] <= 1'b0;
        token_words_q[s] <= 4'd0;
      end
    end else begin
      token_valid_q[1] <= issue;
      token_kind_q[1] <= issue_kind;
      token_header_q[1] <= issue_header;
      token_addr_q[1] <= issue_addr;
      token_end_q[1] <= issue_end;
      token_release_q[1] <= issue_release;
      token_words_q[1] <= payload_last_word_q;
      for (int s = 2; s <= 6; s++) begin
        token_valid_q[s] <= token_valid_q[s-1];
        token_kind_q[s] <= token_kind_q[s-1];
        token_header_q[s] <= token_header_q[s-1];
        token_addr_q[s] <= token_addr_q[s-1];
        token_end_q[s] <= token_end_q[s-1];
        token_release_q[s] <= token_release_q[s-1];
        token_words_q[s] <= token_words_q[s-1];
      end
    end
  end

  assign tx_rd_en = token_valid_q[1] & (token_kind_q[1] == TOKEN_CTL);
  assign tx_rd_word = token_addr_q[1][3:0];
  assign tx_rd_last = token_end_q[1];

  // an Ethernet container's words are freed once its CRC token has passed the
  // macro stage, after its last read
  assign eth_release = token_valid_q[4] & (token_kind_q[4] == TOKEN_CRC) & token_release_q[4];
  assign eth_release_last_word = token_words_q[4];

  // Ethernet macros: a read of stage 3 wins over the ingress write
  logic        eth_en_q   [2];
  logic        eth_we_q   [2];
  logic [7:0]  eth_addr_q [2];
  logic [31:0] eth_din_q;
  logic [31:0] eth_dout   [2];
  logic [31:0] eth_data_q [2];
  logic        eth_read_stage3;

  assign eth_read_stage3 = token_valid_q[3] & (token_kind_q[3] == TOKEN_ETH);
  assign eth_wr_accept = eth_wr_valid & ~(eth_read_stage3 & (token_addr_q[3][0] == eth_wr_addr[0]));

  for (genvar b = 0; b < 2; b++) begin : g_eth
    logic read_here;
    logic write_here;

    assign read_here = eth_read_stage3 & (token_addr_q[3][0] == 1'(b));
    assign write_here = eth_wr_accept & (eth_wr_addr[0] == 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        eth_en_q[b] <= 1'b0;
        eth_we_q[b] <= 1'b0;
        eth_addr_q[b] <= 8'd0;
      end else begin
        eth_en_q[b] <= read_here | write_here;
        eth_we_q[b] <= write_here;
        if (read_here) begin
          eth_addr_q[b] <= token_addr_q[3][8:1];
        end else begin
          eth_addr_q[b] <= eth_wr_addr[8:1];
        end
      end
    end

    pkt_sram_1p u_macro (
      .clk     (clk),
      .en      (eth_en_q[b]),
      .we      (eth_we_q[b]),
      .addr    (eth_addr_q[b]),
      .wr_data (eth_din_q),
      .rd_data (eth_dout[b])
    );

    always_ff @(posedge clk) begin
      eth_data_q[b] <= eth_dout[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eth_din_q <= 32'd0;
    end else begin
      eth_din_q <= eth_wr_data;
    end
  end

  // control macro: a copy read wins over the ingress write. a request for the
  // word written in the cycle before takes it from the write register instead,
  // so that a copy can trail the ingress without stopping it
  logic        ctl_en_q;
  logic        ctl_we_q;
  logic [7:0]  ctl_addr_q;
  logic [31:0] ctl_din_q;
  logic [31:0] ctl_dout;
  logic [31:0] ctl_data_q;
  logic        ctl_written_q;
  logic [7:0]  ctl_written_addr_q;
  logic        copy_bypass;
  logic        copy_read;
  logic        bypass_valid_q [1:3];
  logic [31:0] bypass_data_q  [1:3];

  assign copy_bypass = copy_rd_en & ctl_written_q & (ctl_written_addr_q == copy_addr);
  assign copy_read = copy_rd_en & ~copy_bypass;
  assign ctl_wr_accept = ctl_wr_valid & ~copy_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_en_q <= 1'b0;
      ctl_we_q <= 1'b0;
      ctl_addr_q <= 8'd0;
      ctl_din_q <= 32'd0;
      ctl_written_q <= 1'b0;
      ctl_written_addr_q <= 8'd0;
    end else begin
      ctl_en_q <= copy_read | ctl_wr_accept;
      ctl_we_q <= ctl_wr_accept;
      if (copy_read) begin
        ctl_addr_q <= copy_addr;
      end else begin
        ctl_addr_q <= ctl_wr_addr;
      end
      ctl_din_q <= ctl_wr_data;
      ctl_written_q <= ctl_wr_accept;
      ctl_written_addr_q <= ctl_wr_addr;
    end
  end

  pkt_sram_1p u_ctl_macro (
    .clk     (clk),
    .en      (ctl_en_q),
    .we      (ctl_we_q),
    .addr    (ctl_addr_q),
    .wr_data (ctl_din_q),
    .rd_data (ctl_dout)
  );

  always_ff @(posedge clk) begin
    ctl_data_q <= ctl_dout;
  end

  // bypass words follow the three cycles of a macro read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        bypass_valid_q[s] <= 1'b0;
      end
    end else begin
      bypass_valid_q[1] <= copy_bypass;
      bypass_valid_q[2] <= bypass_valid_q[1];
      bypass_valid_q[3] <= bypass_valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    bypass_data_q[1] <= ctl_din_q;
    bypass_data_q[2] <= bypass_data_q[1];
    bypass_data_q[3] <= bypass_data_q[2];
  end

  assign copy_rd_data = bypass_valid_q[3] ? bypass_data_q[3] : ctl_data_q;

  // stage 6: word select into the output queue
  logic [31:0] stage_word;

  always_comb begin
    case (token_kind_q[6])
      TOKEN_HEADER: stage_word = token_header_q[6];
      TOKEN_ETH: stage_word = eth_data_q[token_addr_q[6][0]];
      TOKEN_CTL: stage_word = tx_rd_data;
      default: stage_word = 32'd0;
    endcase
  end

  // output queue, then the PCS register; the header takes the acknowledge of
  // the cycle in which it is offered, and the CRC is folded in there
  logic [31:0] queue_word_q [QUEUE_DEPTH];
  logic [1:0]  queue_kind_q [QUEUE_DEPTH];
  logic [2:0]  queue_write_q;
  logic [2:0]  queue_read_q;
  logic [3:0]  queue_count_q;
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic [31:0] crc_q;
  logic        count_event_q;
  logic        out_free;
  logic        queue_pop;
  logic [31:0] head_word;
  logic [1:0]  head_kind;
  logic        head_link;
  logic        head_answer;
  logic        header_offer;
  logic [31:0] offer_word;
  logic [31:0] crc_state;
  logic [31:0] crc_next;

  // pcs_tx_ready enables the output register directly, since a valid and
  // ready handshake cannot wait a cycle for it
  assign out_take = out_valid_q & pcs_tx_ready;
  assign out_free = ~out_valid_q | pcs_tx_ready;
  assign queue_pop = out_free & (queue_count_q != 4'd0);

  always_ff @(posedge clk) begin
    if (token_valid_q[6]) begin
      queue_word_q[queue_write_q] <= stage_word;
      queue_kind_q[queue_write_q] <= token_kind_q[6];
    end
  end

  assign head_word = queue_word_q[queue_read_q];
  assign head_kind = queue_kind_q[queue_read_q];
  assign head_link = head_word[1:0] == 2'd3;
  assign head_answer = head_link & head_word[9];

  always_comb begin
    case (head_kind)
      TOKEN_HEADER: begin
        if (head_answer) begin
          offer_word = {head_word[31:28], link_expect, link_base, head_word[11:0]};
        end else if (head_link) begin
          offer_word = head_word;
        end else begin
          offer_word = {head_word[31:28], hdr_ack_seq, head_word[19:12], hdr_nak, hdr_ack, head_word[9:0]};
        end
      end
      TOKEN_CRC: offer_word = ~crc_q;
      default: offer_word = head_word;
    endcase
  end

  assign crc_state = (head_kind == TOKEN_HEADER) ? 32'hFFFFFFFF : crc_q;

  for (genvar r = 0; r < 32; r++) begin : g_crc
    localparam logic [31:0] ROW = crc_row(5'(r));
    assign crc_next[r] = ^((crc_state ^ offer_word) & ROW);
  end

  assign header_offer = queue_pop & (head_kind == TOKEN_HEADER);
  assign ack_taken = header_offer & ~head_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= 3'd0;
      queue_read_q <= 3'd0;
      queue_count_q <= 4'd0;
      out_valid_q <= 1'b0;
      out_data_q <= 32'd0;
      crc_q <= 32'hFFFFFFFF;
      count_event_q <= 1'b0;
    end else begin
      if (token_valid_q[6]) begin
        queue_write_q <= queue_write_q + 3'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 3'd1;
      end
      queue_count_q <= queue_count_q + {3'd0, token_valid_q[6]} - {3'd0, queue_pop};
      if (queue_pop) begin
        out_valid_q <= 1'b1;
        out_data_q <= offer_word;
      end else if (out_free) begin
        out_valid_q <= 1'b0;
      end
      if (queue_pop & (head_kind != TOKEN_CRC)) begin
        crc_q <= crc_next;
      end
      count_event_q <= header_offer;
    end
  end

  assign pcs_tx_valid = out_valid_q;
  assign pcs_tx_data = out_data_q;
  assign count_event = count_event_q;

endmodule
