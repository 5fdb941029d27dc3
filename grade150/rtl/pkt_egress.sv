module pkt_egress
  import pkt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  output logic [63:0]      vid0_tdata,
  output logic [7:0]       vid0_tkeep,
  output logic             vid0_tvalid,
  output logic             vid0_tlast,
  output logic             vid0_tuser,
  input  logic             vid0_tready,

  output logic [63:0]      vid1_tdata,
  output logic [7:0]       vid1_tkeep,
  output logic             vid1_tvalid,
  output logic             vid1_tlast,
  output logic             vid1_tuser,
  input  logic             vid1_tready,

  output logic [63:0]      eth_dn_tdata,
  output logic [7:0]       eth_dn_tkeep,
  output logic             eth_dn_tvalid,
  output logic             eth_dn_tlast,
  input  logic             eth_dn_tready,

  output logic [31:0]      ctl_dn_tdata,
  output logic [3:0]       ctl_dn_tkeep,
  output logic             ctl_dn_tvalid,
  output logic             ctl_dn_tlast,
  input  logic             ctl_dn_tready,
  output logic             ctl_delivered,

  output logic [3:0]       buf_rd_en,
  output logic [3:0][7:0]  buf_rd_addr,
  input  logic [3:0][63:0] buf_rd_data,
  output logic [3:0][5:0]  buf_release,

  input  logic [1:0][5:0]  vid_wr_slot,
  input  logic [1:0][2:0]  vid_wr_word,
  input  logic [5:0]       eth_commit,
  input  logic [5:0]       ctl_commit,
  input  logic [1:0][5:0]  vid_wr_slot_ended,
  input  logic [1:0]       vid_wr_slot_extra,
  input  logic [1:0][2:0]  vid_wr_word_next,
  input  logic [5:0]       eth_commit_next,
  input  logic [5:0]       ctl_commit_next,

  output logic [3:0][4:0]  desc_rd_slot,
  input  desc_t [3:0]      desc_next_same,
  input  desc_t [3:0]      desc_next_ahead
);

  // places at each master for queued words and reads in flight
  localparam logic [2:0] QUEUE_PLACES = 3'd4;

  logic [2:0]       tready;
  logic [3:0][2:0]  occupancy;
  logic [3:0][2:0]  occupancy_free;
  logic [3:0]       push_valid;
  logic [3:0][63:0] push_data;
  logic [3:0][7:0]  push_keep;
  logic [3:0]       push_last;
  logic [3:0]       push_user;
  logic [3:0]       push_end;

  logic [2:0][63:0] out_data;
  logic [2:0][7:0]  out_keep;
  logic [2:0]       out_valid;
  logic [2:0]       out_last;
  logic [2:0]       out_user;

  assign tready = {eth_dn_tready, vid1_tready, vid0_tready};

  // read decision of a video engine in a given state, queue room aside. the next write
  // slot is one further when a null entry, truncation or cut publishes one, known late
  function automatic logic video_read_ready(input logic [5:0] slot, input logic [2:0] word, input logic opened,
                                            input logic closing, input desc_t entry, input logic [5:0] ended_slot,
                                            input logic extra_slot, input logic [2:0] written_word);
    logic count_end;
    logic data_beat;
    logic other_slot;
    count_end = (word == entry.count[5:3]);
    data_beat = ~(entry.close_before & ~opened) & ~entry.null_beat & ~closing & ~(entry.cut & count_end);
    other_slot = extra_slot ? (slot != ended_slot + 6'd1) : (slot != ended_slot);
    return data_beat & ~(count_end & ~entry.crc_known) & (other_slot | (word < written_word));
  endfunction

  // read engines, one per buffer pair
  // a video slot can give a null beat ahead of its words (close_before) and one after
  // them (close_after, or at the cut of a container that a superframe start ended)
  for (genvar stream = 0; stream < 4; stream++) begin : g_read
    desc_t       desc;
    desc_t       desc_q;
    logic [5:0]  rd_slot_q;
    logic [4:0]  desc_slot_q;
    logic [2:0]  rd_word_q;
    logic        frame_bad_q;
    logic        opened_q;
    logic        closing_q;
    logic        word_ready;
    logic        count_end;
    logic        open_beat;
    logic        cut_end;
    logic        null_beat;
    logic        data_beat;
    logic        slot_done;
    logic        crc_hold;
    logic [2:0]  places_used;
    logic        step;
    logic        beat;
    logic        frame_bad;
    logic        stage_a_valid_q;
    logic [7:0]  stage_a_keep_q;
    logic        stage_a_last_q;
    logic        stage_a_user_q;
    logic        stage_a_end_q;
    logic        stage_b_valid_q;
    logic [7:0]  stage_b_keep_q;
    logic        stage_b_last_q;
    logic        stage_b_user_q;
    logic        stage_b_end_q;
    logic [63:0] read_capture_q;
    logic        room_hold;
    logic        room_beat;
    logic        ready_hold;
    logic        ready_beat;
    logic        ready_advance;
    logic        read_enable_q;
    logic        read_taken_q;
    logic        capture_clock;

    assign desc = desc_q;

    if (stream < 2) begin : g_cut_through
      assign word_ready = (rd_slot_q != vid_wr_slot[stream]) | (rd_word_q < vid_wr_word[stream]);
    end else if (stream == 2) begin : g_eth_commit
      assign word_ready = (rd_slot_q != eth_commit);
    end else begin : g_ctl_commit
      assign word_ready = (rd_slot_q != ctl_commit);
    end

    // beat kind
    assign count_end = (rd_word_q == desc.count[5:3]);
    assign open_beat = desc.close_before & ~opened_q;
    assign cut_end = desc.cut & count_end;
    assign null_beat = open_beat | desc.null_beat | closing_q | (cut_end & desc.close_after);
    assign data_beat = ~open_beat & ~desc.null_beat & ~closing_q & ~cut_end;
    assign slot_done = ~open_beat & (desc.null_beat | closing_q | cut_end | (count_end & ~desc.close_after));

    // a last word waits for its crc result. only an idle cycle before the trailer makes it late
    assign crc_hold = (stream < 2) & data_beat & count_end & ~desc.crc_known;
    assign places_used = occupancy[stream] + {2'd0, stage_a_valid_q} + {2'd0, stage_b_valid_q};
    assign step = word_ready & ~crc_hold & (places_used < QUEUE_PLACES);
    assign beat = step & (null_beat | data_beat);
    assign frame_bad = (~desc.first & frame_bad_q) | desc.damaged | desc.crc_bad;

    assign buf_rd_addr[stream] = {rd_slot_q[4:0], rd_word_q};
    assign buf_release[stream] = rd_slot_q;
    assign desc_rd_slot[stream] = desc_slot_q;

    // descriptor of the read slot, loaded with the entry that the next cycle reads
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_q <= '0;
      end else begin
        desc_q <= (step & slot_done) ? desc_next_ahead[stream] : desc_next_same[stream];
      end
    end

    // read pointer, with a copy of the slot for the descriptor reads
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_slot_q <= 6'd0;
        desc_slot_q <= 5'd0;
        rd_word_q <= 3'd0;
        frame_bad_q <= 1'b0;
      end else if (step) begin
        if (slot_done) begin
          rd_slot_q <= rd_slot_q + 6'd1;
          desc_slot_q <= desc_slot_q + 5'd1;
          rd_word_q <= 3'd0;
          frame_bad_q <= ~desc.last & frame_bad;
        end else if (data_beat && !count_end) begin
          rd_word_q <= rd_word_q + 3'd1;
        end
      end
    end

    // null beats around the words of a video slot
    if (stream < 2) begin : g_close
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          opened_q <= 1'b0;
          closing_q <= 1'b0;
        end else if (step) begin
          opened_q <= ~slot_done & (opened_q | open_beat);
          closing_q <= ~slot_done & (closing_q | (data_beat & count_end));
        end
      end
    end else begin : g_no_close
      assign opened_q = 1'b0;
      assign closing_q = 1'b0;
    end

    // read enable at the pair's pins
    // loaded with the next cycle's enable, worked out for each outcome of this cycle. the
    // room is taken as if the output register loads, which keeps tready out: while a sink
    // stalls the macro may read a published word that is not taken, and the capture
    // register keeps the last word that was
    assign room_hold = (occupancy_free[stream] + {2'd0, stage_a_valid_q} < QUEUE_PLACES);
    assign room_beat = (occupancy_free[stream] + {2'd0, null_beat | data_beat} + {2'd0, stage_a_valid_q} < QUEUE_PLACES);

    if (stream < 2) begin : g_video_next
      assign ready_hold = video_read_ready(rd_slot_q, rd_word_q, opened_q, closing_q, desc_next_same[stream],
                                           vid_wr_slot_ended[stream], vid_wr_slot_extra[stream],
                                           vid_wr_word_next[stream]);
      assign ready_beat = video_read_ready(rd_slot_q, (data_beat & ~count_end) ? rd_word_q + 3'd1 : rd_word_q,
                                           opened_q | open_beat, closing_q | (data_beat & count_end),
                                           desc_next_same[stream], vid_wr_slot_ended[stream], vid_wr_slot_extra[stream],
                                           vid_wr_word_next[stream]);
      assign ready_advance = video_read_ready(rd_slot_q + 6'd1, 3'd0, 1'b0, 1'b0, desc_next_ahead[stream],
                                              vid_wr_slot_ended[stream], vid_wr_slot_extra[stream],
                                              vid_wr_word_next[stream]);
    end else begin : g_buffered_next
      logic [5:0] commit_next;

      assign commit_next = (stream == 2) ? eth_commit_next : ctl_commit_next;
      assign ready_hold = (rd_slot_q != commit_next);
      assign ready_beat = ready_hold;
      assign ready_advance = (rd_slot_q + 6'd1 != commit_next);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable_q <= 1'b0;
      end else if (step) begin
        read_enable_q <= (slot_done ? ready_advance : ready_beat) & room_beat;
      end else begin
        read_enable_q <= ready_hold & room_hold;
      end
    end

    assign buf_rd_en[stream] = read_enable_q;

    // no reset, so that a read taken just before a core reset is still captured
    always_ff @(posedge clk) begin
      read_taken_q <= step & data_beat;
    end

    // beat attributes beside the read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_a_valid_q <= 1'b0;
        stage_a_keep_q <= 8'd0;
        stage_a_last_q <= 1'b0;
        stage_a_user_q <= 1'b0;
        stage_a_end_q <= 1'b0;
        stage_b_valid_q <= 1'b0;
        stage_b_keep_q <= 8'd0;
        stage_b_last_q <= 1'b0;
        stage_b_user_q <= 1'b0;
        stage_b_end_q <= 1'b0;
      end else begin
        stage_a_valid_q <= beat;
        stage_b_valid_q <= stage_a_valid_q;
        if (beat) begin
          stage_a_keep_q <= null_beat ? 8'h00 : (count_end ? last_word_keep(desc.count[2:0]) : 8'hFF);
          stage_a_last_q <= null_beat | (count_end & desc.last);
          stage_a_user_q <= (stream < 2) & (null_beat | (count_end & desc.last & frame_bad));
          stage_a_end_q <= data_beat & count_end;
        end
        if (stage_a_valid_q) begin
          stage_b_keep_q <= stage_a_keep_q;
          stage_b_last_q <= stage_a_last_q;
          stage_b_user_q <= stage_a_user_q;
          stage_b_end_q <= stage_a_end_q;
        end
      end
    end

    // read capture at the macro pins, clocked only after a read that was taken
    pkt_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_taken_q),
      .test_enable (scan_en),
      .gclk        (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      read_capture_q <= buf_rd_data[stream];
    end

    assign push_valid[stream] = stage_b_valid_q;
    assign push_data[stream] = read_capture_q;
    assign push_keep[stream] = stage_b_keep_q;
    assign push_last[stream] = stage_b_last_q;
    assign push_user[stream] = stage_b_user_q;
    assign push_end[stream] = stage_b_end_q;
  end

  // 64-bit masters, output register and three queued words
  for (genvar master = 0; master < 3; master++) begin : g_master
    logic [63:0] entry_data [4];
    logic [7:0]  entry_keep [4];
    logic [3:0]  entry_last;
    logic [3:0]  entry_user;
    logic [3:0]  source;
    logic [63:0] source_data;
    logic [7:0]  source_keep;
    logic [1:0]  head_q;
    logic [1:0]  tail_q;
    logic [1:0]  count_q;
    logic        out_valid_q;
    logic [63:0] out_data_q;
    logic [7:0]  out_keep_q;
    logic        out_last_q;
    logic        out_user_q;
    logic        out_free;
    logic        queued;
    logic        take;
    logic [1:0]  count_free;
    logic [1:0]  count_held;
    logic [1:0]  tail_step;
    logic [1:0]  tail_free;
    logic [1:0]  tail_held;

    assign out_free = ~out_valid_q | tready[master];
    assign queued = (count_q != 2'd0);
    assign take = out_free & queued;

    // queue state for both outcomes of the output register, so that tready only
    // picks one at the end
    assign count_free = count_q + {1'b0, push_valid[master] & queued} - {1'b0, queued};
    assign count_held = count_q + {1'b0, push_valid[master]};
    assign tail_step = (tail_q == 2'd2) ? 2'd0 : tail_q + 2'd1;
    assign tail_free = (push_valid[master] & queued) ? tail_step : tail_q;
    assign tail_held = push_valid[master] ? tail_step : tail_q;

    // tready reaches the output register only as its enable. the word that it
    // loads is picked one-hot from the queue state alone, the head entry or the
    // arriving word, since the register holds while out_free is low
    assign source = {~queued, queued & (head_q == 2'd2), queued & (head_q == 2'd1), queued & (head_q == 2'd0)};
    assign entry_data[3] = push_data[master];
    assign entry_keep[3] = push_keep[master];
    assign entry_last[3] = push_last[master];
    assign entry_user[3] = push_user[master];

    always_comb begin
      source_data = '0;
      source_keep = '0;
      for (int i = 0; i < 4; i++) begin
        source_data = source_data | (entry_data[i] & {64{source[i]}});
        source_keep = source_keep | (entry_keep[i] & {8{source[i]}});
      end
    end

    // the tail entry takes every arriving word and counts it only when it did not bypass
    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
      logic        entry_clock;
      logic [63:0] data_q;
      logic [7:0]  keep_q;
      logic        last_q;
      logic        user_q;

      pkt_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((push_valid[master] & (tail_q == entry[1:0])) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        data_q <= push_data[master];
        keep_q <= push_keep[master];
        last_q <= push_last[master];
        user_q <= push_user[master];
      end

      assign entry_data[entry] = data_q;
      assign entry_keep[entry] = keep_q;
      assign entry_last[entry] = last_q;
      assign entry_user[entry] = user_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= 2'd0;
        tail_q <= 2'd0;
        count_q <= 2'd0;
      end else begin
        count_q <= out_free ? count_free : count_held;
        tail_q <= out_free ? tail_free : tail_held;
        if (take) begin
          head_q <= (head_q == 2'd2) ? 2'd0 : head_q + 2'd1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid_q <= 1'b0;
        out_keep_q <= 8'd0;
        out_last_q <= 1'b0;
        out_user_q <= 1'b0;
      end else if (out_free) begin
        out_valid_q <= queued | push_valid[master];
        out_keep_q <= source_keep;
        out_last_q <= |(entry_last & source);
        out_user_q <= |(entry_user & source);
      end
    end

    always_ff @(posedge clk) begin
      if (out_free) begin
        out_data_q <= source_data;
      end
    end

    assign occupancy[master] = {1'b0, count_q} + {2'd0, out_valid_q};
    assign occupancy_free[master] = {1'b0, count_free} + {2'd0, queued | push_valid[master]};
    assign out_data[master] = out_data_q;
    assign out_keep[master] = out_keep_q;
    assign out_valid[master] = out_valid_q;
    assign out_last[master] = out_last_q;
    assign out_user[master] = out_user_q;
  end

  assign vid0_tdata = out_data[0];
  assign vid0_tkeep = out_keep[0];
  assign vid0_tvalid = out_valid[0];
  assign vid0_tlast = out_last[0];
  assign vid0_tuser = out_user[0];

  assign vid1_tdata = out_data[1];
  assign vid1_tkeep = out_keep[1];
  assign vid1_tvalid = out_valid[1];
  assign vid1_tlast = out_last[1];
  assign vid1_tuser = out_user[1];

  assign eth_dn_tdata = out_data[2];
  assign eth_dn_tkeep = out_keep[2];
  assign eth_dn_tvalid = out_valid[2];
  assign eth_dn_tlast = out_last[2];

  // control master, four queued words sent as 32-bit beats
  logic [63:0] ctl_entry_data [4];
  logic [7:0]  ctl_entry_keep [4];
  logic [3:0]  ctl_entry_last;
  logic [3:0]  ctl_entry_end;
  logic [1:0]  ctl_head_q;
  logic [1:0]  ctl_word_head_q;
  logic [1:0]  ctl_tail_q;
  logic [2:0]  ctl_count_q;
  logic        ctl_upper_q;
  logic        ctl_out_valid_q;
  logic [31:0] ctl_out_data_q;
  logic [3:0]  ctl_out_keep_q;
  logic        ctl_out_last_q;
  logic        ctl_out_end_q;
  logic        ctl_delivered_q;
  logic        ctl_out_free;
  logic        ctl_send;
  logic        ctl_two_beats;
  logic        ctl_dequeue;
  logic        ctl_dequeue_free;
  logic [2:0]  ctl_count_free;
  logic [2:0]  ctl_count_held;

  for (genvar entry = 0; entry < 4; entry++) begin : g_ctl_entry
    logic        entry_clock;
    logic [63:0] data_q;
    logic [7:0]  keep_q;
    logic        last_q;
    logic        end_q;

    pkt_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push_valid[STREAM_CTL] & (ctl_tail_q == entry[1:0])) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data_q <= push_data[STREAM_CTL];
      keep_q <= push_keep[STREAM_CTL];
      last_q <= push_last[STREAM_CTL];
      end_q <= push_end[STREAM_CTL];
    end

    assign ctl_entry_data[entry] = data_q;
    assign ctl_entry_keep[entry] = keep_q;
    assign ctl_entry_last[entry] = last_q;
    assign ctl_entry_end[entry] = end_q;
  end

  assign ctl_out_free = ~ctl_out_valid_q | ctl_dn_tready;
  assign ctl_send = ctl_out_free & (ctl_count_q != 3'd0);
  assign ctl_two_beats = |ctl_entry_keep[ctl_head_q][7:4];
  assign ctl_dequeue = ctl_send & (ctl_upper_q | ~ctl_two_beats);

  // count for both outcomes of the output register, picked by tready at the end
  assign ctl_dequeue_free = (ctl_count_q != 3'd0) & (ctl_upper_q | ~ctl_two_beats);
  assign ctl_count_free = ctl_count_q + {2'd0, push_valid[STREAM_CTL]} - {2'd0, ctl_dequeue_free};
  assign ctl_count_held = ctl_count_q + {2'd0, push_valid[STREAM_CTL]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_head_q <= 2'd0;
      ctl_word_head_q <= 2'd0;
      ctl_tail_q <= 2'd0;
      ctl_count_q <= 3'd0;
      ctl_upper_q <= 1'b0;
      ctl_out_valid_q <= 1'b0;
      ctl_out_keep_q <= 4'd0;
      ctl_out_last_q <= 1'b0;
      ctl_out_end_q <= 1'b0;
    end else begin
      ctl_count_q <= ctl_out_free ? ctl_count_free : ctl_count_held;
      if (push_valid[STREAM_CTL]) begin
        ctl_tail_q <= ctl_tail_q + 2'd1;
      end
      if (ctl_dequeue) begin
        ctl_head_q <= ctl_head_q + 2'd1;
        ctl_word_head_q <= ctl_word_head_q + 2'd1;
      end
      if (ctl_send) begin
        ctl_upper_q <= ~ctl_upper_q & ctl_two_beats;
      end
      if (ctl_out_free) begin
        ctl_out_valid_q <= (ctl_count_q != 3'd0);
      end
      if (ctl_send) begin
        ctl_out_keep_q <= ctl_upper_q ? ctl_entry_keep[ctl_head_q][7:4] : ctl_entry_keep[ctl_head_q][3:0];
        ctl_out_last_q <= ctl_entry_last[ctl_head_q] & (ctl_upper_q | ~ctl_two_beats);
        ctl_out_end_q <= ctl_entry_end[ctl_head_q] & (ctl_upper_q | ~ctl_two_beats);
      end
    end
  end

  // a container counts as delivered once the beat that ends it is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_delivered_q <= 1'b0;
    end else begin
      ctl_delivered_q <= ctl_out_valid_q & ctl_out_end_q & ctl_dn_tready;
    end
  end

  // a copy of the head pointer picks the data word
  always_ff @(posedge clk) begin
    if (ctl_send) begin
      ctl_out_data_q <= ctl_upper_q ? ctl_entry_data[ctl_word_head_q][63:32] : ctl_entry_data[ctl_word_head_q][31:0];
    end
  end

  assign occupancy[STREAM_CTL] = ctl_count_q;
  assign occupancy_free[STREAM_CTL] = ctl_count_free;

  assign ctl_dn_tdata = ctl_out_data_q;
  assign ctl_dn_tkeep = ctl_out_keep_q;
  assign ctl_dn_tvalid = ctl_out_valid_q;
  assign ctl_dn_tlast = ctl_out_last_q;
  assign ctl_delivered = ctl_delivered_q;

endmodule
