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
  output logic        ack_taken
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

  // Ethernet ingress, two macros banked by container
  logic       eth_wr_valid;
  logic [4:0] eth_wr_container;
  logic [3:0] eth_wr_word;
  logic [31:0] eth_wr_data;
  logic       eth_wr_accept;
  logic       eth_head_valid;
  logic [4:0] eth_head_container;
  logic [5:0] eth_head_count;
  logic       eth_head_first;
  logic       eth_head_last;
  logic       eth_head_pop;
  logic       eth_release;

  pkt_up_ingress #(
    .CONTAINER_BITS (5)
  ) u_eth_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s_tdata        (eth_up_tdata),
    .s_tkeep        (eth_up_tkeep),
    .s_tvalid       (eth_up_tvalid),
    .s_tlast        (eth_up_tlast),
    .s_tready       (eth_up_tready),
    .wr_valid       (eth_wr_valid),
    .wr_container   (eth_wr_container),
    .wr_word        (eth_wr_word),
    .wr_data        (eth_wr_data),
    .wr_accept      (eth_wr_accept),
    .head_valid     (eth_head_valid),
    .head_container (eth_head_container),
    .head_count     (eth_head_count),
    .head_first     (eth_head_first),
    .head_last      (eth_head_last),
    .head_pop       (eth_head_pop),
    .head_release   (eth_release)
  );

  // control ingress, one macro of 16 containers
  logic       ctl_wr_valid;
  logic [3:0] ctl_wr_container;
  logic [3:0] ctl_wr_word;
  logic [31:0] ctl_wr_data;
  logic       ctl_wr_accept;
  logic [3:0] ctl_head_container;

  pkt_up_ingress #(
    .CONTAINER_BITS (4)
  ) u_ctl_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s_tdata        (ctl_up_tdata),
    .s_tkeep        (ctl_up_tkeep),
    .s_tvalid       (ctl_up_tvalid),
    .s_tlast        (ctl_up_tlast),
    .s_tready       (ctl_up_tready),
    .wr_valid       (ctl_wr_valid),
    .wr_container   (ctl_wr_container),
    .wr_word        (ctl_wr_word),
    .wr_data        (ctl_wr_data),
    .wr_accept      (ctl_wr_accept),
    .head_valid     (copy_avail),
    .head_container (ctl_head_container),
    .head_count     (copy_count),
    .head_first     (copy_first),
    .head_last      (copy_last),
    .head_pop       (copy_done),
    .head_release   (copy_done)
  );

  // word pipeline: stage 1 requests replay reads, stage 4 is the macro
  // operation, stage 6 has the read data and builds the word
  logic        token_valid_q  [1:6];
  logic [1:0]  token_kind_q   [1:6];
  logic [31:0] token_header_q [1:6];
  logic        token_bank_q   [1:6];
  logic [7:0]  token_addr_q   [1:6];
  logic        token_end_q    [1:6];
  logic        token_release_q [1:6];

  // sequencer
  logic [1:0]  state_q;
  logic [3:0]  slot_q;
  logic        payload_ctl_q;
  logic        payload_eth_q;
  logic [4:0]  payload_container_q;
  logic [3:0]  payload_word_q;
  logic [3:0]  payload_last_word_q;
  logic [3:0]  credits_used_q;
  logic        count_event_q;

  logic        credit;
  logic [1:0]  slot_use;
  logic        send_ctl;
  logic        send_eth;
  logic        send_ack;
  logic        send_any;
  logic        issue;
  logic        header_issue;
  logic [1:0]  issue_kind;
  logic [31:0] issue_header;
  logic [7:0]  issue_addr;
  logic        issue_end;
  logic        issue_release;
  logic [1:0]  header_kind;
  logic [5:0]  header_count;
  logic        header_first;
  logic        header_last;
  logic [7:0]  header_seq;
  logic        out_take;

  assign credit = credits_used_q < CREDITS;
  assign slot_use = up_schedule[2 * slot_q +: 2];
  assign send_ctl = slot_use[0] & offer_valid;
  assign send_eth = slot_use[1] & eth_head_valid & ~send_ctl;
  assign send_ack = (slot_use != 2'd0) & ack_owed & ~send_ctl & ~send_eth;
  assign send_any = send_ctl | send_eth | send_ack;
  assign header_issue = (state_q == STATE_IDLE) & credit & send_any;
  assign issue = credit & (header_issue | (state_q == STATE_PAYLOAD) | (state_q == STATE_CRC));

  always_comb begin
    if (send_ctl) begin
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

  assign issue_header = {slot_q, hdr_ack_seq, header_seq, hdr_nak, hdr_ack, header_last, header_first, header_count, header_kind};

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

  assign issue_addr = {payload_container_q[4:1], payload_word_q};
  assign issue_end = payload_word_q == payload_last_word_q;
  assign issue_release = (state_q == STATE_CRC) & payload_eth_q;

  assign tx_start = header_issue & send_ctl;
  assign eth_head_pop = header_issue & send_eth;
  assign ack_taken = header_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      slot_q <= 4'd0;
      payload_ctl_q <= 1'b0;
      payload_eth_q <= 1'b0;
      payload_container_q <= 5'd0;
      payload_word_q <= 4'd0;
      payload_last_word_q <= 4'd0;
    end else if (state_q == STATE_IDLE) begin
      if (header_issue | ~send_any) begin
        slot_q <= slot_q + 4'd1;
      end
      if (header_issue) begin
        payload_ctl_q <= send_ctl;
        payload_eth_q <= send_eth;
        payload_container_q <= eth_head_container;
        payload_word_q <= 4'd0;
        payload_last_word_q <= header_count[5:2];
        state_q <= send_ack ? STATE_CRC : STATE_PAYLOAD;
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
      count_event_q <= 1'b0;
    end else begin
      credits_used_q <= credits_used_q + {3'd0, issue} - {3'd0, out_take};
      count_event_q <= header_issue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 6; s++) begin
        token_valid_q[s] <= 1'b0;
        token_kind_q[s] <= TOKEN_HEADER;
        token_header_q[s] <= 32'd0;
        token_bank_q[s] <= 1'b0;
        token_addr_q[s] <= 8'd0;
        token_end_q[s] <= 1'b0;
        token_release_q[s] <= 1'b0;
      end
    end else begin
      token_valid_q[1] <= issue;
      token_kind_q[1] <= issue_kind;
      token_header_q[1] <= issue_header;
      token_bank_q[1] <= payload_container_q[0];
      token_addr_q[1] <= issue_addr;
      token_end_q[1] <= issue_end;
      token_release_q[1] <= issue_release;
      for (int s = 2; s <= 6; s++) begin
        token_valid_q[s] <= token_valid_q[s-1];
        token_kind_q[s] <= token_kind_q[s-1];
        token_header_q[s] <= token_header_q[s-1];
        token_bank_q[s] <= token_bank_q[s-1];
        token_addr_q[s] <= token_addr_q[s-1];
        token_end_q[s] <= token_end_q[s-1];
        token_release_q[s] <= token_release_q[s-1];
      end
    end
  end

  assign tx_rd_en = token_valid_q[1] & (token_kind_q[1] == TOKEN_CTL);
  assign tx_rd_word = token_addr_q[1][3:0];
  assign tx_rd_last = token_end_q[1];

  // an Ethernet container's storage is freed once its CRC word has passed the
  // macro stage, after its last read
  assign eth_release = token_valid_q[4] & (token_kind_q[4] == TOKEN_CRC) & token_release_q[4];

  // Ethernet macros: a read of stage 3 wins over the ingress write
  logic        eth_en_q   [2];
  logic        eth_we_q   [2];
  logic [7:0]  eth_addr_q [2];
  logic [31:0] eth_din_q;
  logic [31:0] eth_dout   [2];
  logic [31:0] eth_data_q [2];
  logic        eth_read_stage3;

  assign eth_read_stage3 = token_valid_q[3] & (token_kind_q[3] == TOKEN_ETH);
  assign eth_wr_accept = eth_wr_valid & ~(eth_read_stage3 & (token_bank_q[3] == eth_wr_container[0]));

  for (genvar b = 0; b < 2; b++) begin : g_eth
    logic read_here;
    logic write_here;

    assign read_here = eth_read_stage3 & (token_bank_q[3] == 1'(b));
    assign write_here = eth_wr_accept & (eth_wr_container[0] == 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        eth_en_q[b] <= 1'b0;
        eth_we_q[b] <= 1'b0;
        eth_addr_q[b] <= 8'd0;
      end else begin
        eth_en_q[b] <= read_here | write_here;
        eth_we_q[b] <= write_here;
        if (read_here) begin
          eth_addr_q[b] <= token_addr_q[3];
        end else begin
          eth_addr_q[b] <= {eth_wr_container[4:1], eth_wr_word};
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

  // control macro: a copy read wins over the ingress write
  logic        ctl_en_q;
  logic        ctl_we_q;
  logic [7:0]  ctl_addr_q;
  logic [31:0] ctl_din_q;
  logic [31:0] ctl_dout;
  logic [31:0] ctl_data_q;

  assign ctl_wr_accept = ctl_wr_valid & ~copy_rd_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_en_q <= 1'b0;
      ctl_we_q <= 1'b0;
      ctl_addr_q <= 8'd0;
      ctl_din_q <= 32'd0;
    end else begin
      ctl_en_q <= copy_rd_en | ctl_wr_accept;
      ctl_we_q <= ctl_wr_accept;
      if (copy_rd_en) begin
        ctl_addr_q <= {ctl_head_container, copy_rd_word};
      end else begin
        ctl_addr_q <= {ctl_wr_container, ctl_wr_word};
      end
      ctl_din_q <= ctl_wr_data;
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

  assign copy_rd_data = ctl_data_q;

  // stage 6: word select and CRC
  logic [31:0] crc_q;
  logic [31:0] word;
  logic [31:0] crc_state;
  logic [31:0] crc_next;

  always_comb begin
    case (token_kind_q[6])
      TOKEN_HEADER: word = token_header_q[6];
      TOKEN_ETH: word = eth_data_q[token_bank_q[6]];
      TOKEN_CTL: word = tx_rd_data;
      default: word = ~crc_q;
    endcase
  end

  assign crc_state = (token_kind_q[6] == TOKEN_HEADER) ? 32'hFFFFFFFF : crc_q;

  for (genvar r = 0; r < 32; r++) begin : g_crc
    localparam logic [31:0] ROW = crc_row(5'(r));
    assign crc_next[r] = ^((crc_state ^ word) & ROW);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= 32'hFFFFFFFF;
    end else if (token_valid_q[6] & (token_kind_q[6] != TOKEN_CRC)) begin
      crc_q <= crc_next;
    end
  end

  // output queue and the PCS register
  logic [31:0] queue_q [QUEUE_DEPTH];
  logic [2:0]  queue_write_q;
  logic [2:0]  queue_read_q;
  logic [3:0]  queue_count_q;
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic        out_free;
  logic        queue_pop;

  // pcs_tx_ready enables the output register directly, since a valid and
  // ready handshake cannot wait a cycle for it
  assign out_take = out_valid_q & pcs_tx_ready;
  assign out_free = ~out_valid_q | pcs_tx_ready;
  assign queue_pop = out_free & (queue_count_q != 4'd0);

  always_ff @(posedge clk) begin
    if (token_valid_q[6]) begin
      queue_q[queue_write_q] <= word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= 3'd0;
      queue_read_q <= 3'd0;
      queue_count_q <= 4'd0;
      out_valid_q <= 1'b0;
      out_data_q <= 32'd0;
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
        out_data_q <= queue_q[queue_read_q];
      end else if (out_free) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  assign pcs_tx_valid = out_valid_q;
  assign pcs_tx_data = out_data_q;
  assign count_event = count_event_q;

endmodule
