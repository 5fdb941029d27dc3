module pkt_reasm
  import pkt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             rx_hdr_valid,
  input  logic             rx_hdr_mapped,
  input  logic [1:0]       rx_hdr_stream,
  input  logic [5:0]       rx_hdr_count,
  input  logic             rx_hdr_first,
  input  logic             rx_hdr_last,
  input  logic [7:0]       rx_hdr_seq,
  input  logic [3:0]       rx_hdr_for,
  input  logic [1:0]       rx_video_first,
  input  logic [1:0]       rx_video_last,
  input  logic             rx_word_valid,
  input  logic [2:0]       rx_word_index,
  input  logic             rx_word_end,
  input  logic [63:0]      rx_word_data,
  input  logic             rx_check_valid,
  input  logic             rx_check_ok,
  input  logic [1:0]       rx_video_check_valid,
  input  logic [1:0]       rx_video_check_ok,
  input  logic [1:0]       rx_video_check_truncated,

  output logic             ctl_rx_done,
  output logic [7:0]       ctl_rx_seq,
  output logic             ctl_rx_first,
  output logic             ctl_rx_good,
  input  logic             ctl_rx_accept,

  input  logic [3:0]       buf_rd_en,
  input  logic [3:0][7:0]  buf_rd_addr,
  output logic [3:0][63:0] buf_rd_data,
  input  logic [3:0][5:0]  buf_release,

  output logic [1:0][5:0]  vid_wr_slot,
  output logic [1:0][2:0]  vid_wr_word,
  output logic [5:0]       eth_commit,
  output logic [5:0]       ctl_commit,
  output logic [1:0][5:0]  vid_wr_slot_ended,
  output logic [1:0]       vid_wr_slot_extra,
  output logic [1:0][2:0]  vid_wr_word_next,
  output logic [5:0]       eth_commit_next,
  output logic [5:0]       ctl_commit_next,

  input  logic [3:0][4:0]  desc_rd_slot,
  output desc_t [3:0]      desc_next_same,
  output desc_t [3:0]      desc_next_ahead,

  output logic [4:0]       count_event
);

  typedef enum logic [1:0] {
    ETH_IDLE,
    ETH_OPEN,
    ETH_BAD
  } eth_state_t;

  logic [3:0][5:0]  release_q;
  logic [3:0]       hdr_for;
  logic [3:0]       stream_room;
  logic [3:0][4:0]  stream_slot;
  logic             hdr_accept;
  logic [4:0]       hdr_slot;

  logic [1:0]       cont_stream_q;
  logic             cont_write_q;
  logic [4:0]       cont_slot_q;
  logic             cont_first_q;
  logic             cont_last_q;
  logic [7:0]       cont_seq_q;
  logic             cont_ctl_q;
  logic             cont_continues_q;
  logic [2:0]       cont_words_q;
  logic             cont_ended_q;
  logic             check_written;
  logic             check_failed;

  logic             word_write;
  logic [1:0]       word_stream;
  logic [4:0]       word_slot;

  logic [1:0]       launch_west_q;
  logic [1:0]       launch_east_q;
  logic [1:0][7:0]  launch_addr_q;
  logic [1:0]       launch_end_q;
  logic [1:0][63:0] launch_data_q;

  logic [3:0]       pair_en_q;
  logic [3:0][7:0]  pair_addr_q;
  logic [1:0]       pair_end_q;
  logic [1:0]       pair_written_q;
  logic [1:0][2:0]  pair_word_q;
  logic [3:0][63:0] pair_data_q;

  logic [1:0]       video_overflow;
  logic [1:0]       video_open;

  eth_state_t       eth_state_q;
  logic [5:0]       eth_alloc_q;
  logic [5:0]       eth_commit_q;
  logic [5:0]       eth_start_q;
  logic [4:0]       eth_containers_q;
  logic             eth_hdr;
  logic             eth_in_frame;
  logic             eth_too_long;
  logic             eth_wants;
  logic [5:0]       eth_rollback;
  logic [5:0]       eth_base;
  logic [5:0]       eth_used;
  logic             eth_accept;
  logic             eth_overflow;
  logic             eth_check;
  logic             eth_fail;
  logic             eth_orphan;
  logic             eth_drop;
  logic [6:0]       eth_desc_q [32];
  logic             eth_desc_clock;

  logic [5:0]       ctl_commit_q;
  logic [5:0]       ctl_used;
  logic             ctl_accept;
  logic             ctl_overflow;
  logic [6:0]       ctl_desc_q [32];
  logic             ctl_desc_clock;

  logic [4:0]       count_event_q;
  logic             gate_reset;

  // the descriptor gates are held open in reset, so that a simulation that starts
  // with the reset already low still clears the descriptors on a clock edge
  assign gate_reset = ~rst_n;

  // release pointers from the egress, one cycle behind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= buf_release;
    end
  end

  // header decision, registered once for each stream
  assign hdr_for = rx_hdr_for;

  assign hdr_accept = rx_hdr_mapped & stream_room[rx_hdr_stream];
  assign hdr_slot = stream_slot[rx_hdr_stream];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cont_stream_q <= 2'd0;
      cont_write_q <= 1'b0;
      cont_slot_q <= 5'd0;
      cont_first_q <= 1'b0;
      cont_last_q <= 1'b0;
      cont_seq_q <= 8'd0;
      cont_ctl_q <= 1'b0;
      cont_continues_q <= 1'b0;
    end else if (rx_hdr_valid) begin
      cont_stream_q <= rx_hdr_stream;
      cont_write_q <= hdr_accept;
      cont_slot_q <= hdr_slot;
      cont_first_q <= rx_hdr_first;
      cont_last_q <= rx_hdr_last;
      cont_seq_q <= rx_hdr_seq;
      cont_ctl_q <= rx_hdr_mapped & (rx_hdr_stream == STREAM_CTL);
      cont_continues_q <= video_open[rx_hdr_stream[0]] & ~rx_hdr_first;
    end
  end

  // words that arrived, for a container that a superframe start cuts short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cont_words_q <= 3'd0;
      cont_ended_q <= 1'b0;
    end else if (rx_word_valid) begin
      cont_words_q <= rx_word_index + 3'd1;
      cont_ended_q <= rx_word_end;
    end else if (rx_hdr_valid) begin
      cont_words_q <= 3'd0;
      cont_ended_q <= 1'b0;
    end
  end

  // a check never falls in the cycle of a header decision, since the trailer or
  // sof word is always between them
  assign check_written = rx_check_valid & cont_write_q;
  assign check_failed = rx_check_valid & ~rx_check_ok;

  // write steering
  // the first payload word can arrive in the cycle of its own header decision
  assign word_write = rx_word_valid & (rx_hdr_valid ? hdr_accept : cont_write_q);
  assign word_stream = rx_hdr_valid ? rx_hdr_stream : cont_stream_q;
  assign word_slot = rx_hdr_valid ? hdr_slot : cont_slot_q;

  // corridor launch registers (corridor 0 video 0 and Ethernet, corridor 1 video 1 and control)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_west_q <= 2'b00;
      launch_east_q <= 2'b00;
    end else begin
      for (int corridor = 0; corridor < 2; corridor++) begin
        launch_west_q[corridor] <= word_write & (word_stream == {1'b0, corridor[0]});
        launch_east_q[corridor] <= word_write & (word_stream == {1'b1, corridor[0]});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int corridor = 0; corridor < 2; corridor++) begin
      launch_addr_q[corridor] <= {word_slot, rx_word_index};
      launch_end_q[corridor] <= rx_word_end;
      launch_data_q[corridor] <= rx_word_data;
    end
  end

  // pair write registers at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_en_q <= 4'b0000;
    end else begin
      for (int stream = 0; stream < 4; stream++) begin
        pair_en_q[stream] <= stream[1] ? launch_east_q[stream[0]] : launch_west_q[stream[0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      pair_addr_q[stream] <= launch_addr_q[stream[0]];
      pair_data_q[stream] <= launch_data_q[stream[0]];
    end
    for (int video = 0; video < 2; video++) begin
      pair_end_q[video] <= launch_end_q[video];
      pair_word_q[video] <= launch_addr_q[video][2:0];
    end
  end

  // the video write progress reads its own copies of the enable and word index,
  // so that the registers at the pins drive the macros alone and stand beside them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_written_q <= 2'b00;
    end else begin
      for (int video = 0; video < 2; video++) begin
        pair_written_q[video] <= launch_west_q[video];
      end
    end
  end

  // buffer pairs
  pkt_sram_2p u_vid0_lo (
    .clk     (clk),
    .wr_en   (pair_en_q[0]),
    .wr_addr (pair_addr_q[0]),
    .wr_data (pair_data_q[0][31:0]),
    .rd_en   (buf_rd_en[0]),
    .rd_addr (buf_rd_addr[0]),
    .rd_data (buf_rd_data[0][31:0])
  );

  pkt_sram_2p u_vid0_hi (
    .clk     (clk),
    .wr_en   (pair_en_q[0]),
    .wr_addr (pair_addr_q[0]),
    .wr_data (pair_data_q[0][63:32]),
    .rd_en   (buf_rd_en[0]),
    .rd_addr (buf_rd_addr[0]),
    .rd_data (buf_rd_data[0][63:32])
  );

  pkt_sram_2p u_vid1_lo (
    .clk     (clk),
    .wr_en   (pair_en_q[1]),
    .wr_addr (pair_addr_q[1]),
    .wr_data (pair_data_q[1][31:0]),
    .rd_en   (buf_rd_en[1]),
    .rd_addr (buf_rd_addr[1]),
    .rd_data (buf_rd_data[1][31:0])
  );

  pkt_sram_2p u_vid1_hi (
    .clk     (clk),
    .wr_en   (pair_en_q[1]),
    .wr_addr (pair_addr_q[1]),
    .wr_data (pair_data_q[1][63:32]),
    .rd_en   (buf_rd_en[1]),
    .rd_addr (buf_rd_addr[1]),
    .rd_data (buf_rd_data[1][63:32])
  );

  pkt_sram_2p u_eth_lo (
    .clk     (clk),
    .wr_en   (pair_en_q[2]),
    .wr_addr (pair_addr_q[2]),
    .wr_data (pair_data_q[2][31:0]),
    .rd_en   (buf_rd_en[2]),
    .rd_addr (buf_rd_addr[2]),
    .rd_data (buf_rd_data[2][31:0])
  );

  pkt_sram_2p u_eth_hi (
    .clk     (clk),
    .wr_en   (pair_en_q[2]),
    .wr_addr (pair_addr_q[2]),
    .wr_data (pair_data_q[2][63:32]),
    .rd_en   (buf_rd_en[2]),
    .rd_addr (buf_rd_addr[2]),
    .rd_data (buf_rd_data[2][63:32])
  );

  pkt_sram_2p u_ctl_lo (
    .clk     (clk),
    .wr_en   (pair_en_q[3]),
    .wr_addr (pair_addr_q[3]),
    .wr_data (pair_data_q[3][31:0]),
    .rd_en   (buf_rd_en[3]),
    .rd_addr (buf_rd_addr[3]),
    .rd_data (buf_rd_data[3][31:0])
  );

  pkt_sram_2p u_ctl_hi (
    .clk     (clk),
    .wr_en   (pair_en_q[3]),
    .wr_addr (pair_addr_q[3]),
    .wr_data (pair_data_q[3][63:32]),
    .rd_en   (buf_rd_en[3]),
    .rd_addr (buf_rd_addr[3]),
    .rd_data (buf_rd_data[3][63:32])
  );

  // video streams
  // a video buffer takes a container while fewer than 31 entries are in use. an open
  // frame has taken at most 31, so the null beat that closes it always finds an entry
  for (genvar video = 0; video < 2; video++) begin : g_video
    logic [5:0] alloc_q;
    logic [5:0] pub_slot_q;
    logic [2:0] pub_word_q;
    logic       frame_open_q;
    logic       damaged_q;
    logic       room;
    logic       room_q;
    logic       accept;
    logic       overflow;
    logic       null_write;
    logic       truncated;
    logic       truncated_null;
    logic       desc_write;
    logic       crc_write;
    logic       cut;
    logic       cut_publish;
    logic       close_after;
    logic       pub_end;
    logic [1:0] pub_step;
    logic [2:0] pub_word_next;
    logic [4:0] write_slot;
    logic       write_check;
    logic       write_count;
    desc_t      new_desc;
    desc_t      write_desc;
    logic [7:0] desc_head_q [32];
    logic [2:0] desc_count_q [32];
    logic [31:0] crc_known_q;
    logic [31:0] crc_bad_q;
    logic [31:0] close_after_q;
    logic [31:0] cut_q;
    logic [4:0] read_slot;
    logic       desc_clock;
    logic       first;
    logic       last;
    logic       check_valid;
    logic       check_ok;
    logic       check_truncated;
    logic       failed;
    logic       container_written_q;
    logic       container_mapped_q;
    logic [4:0] container_slot_q;

    // this stream's copies of the header and check registers
    assign first = rx_video_first[video];
    assign last = rx_video_last[video];
    assign check_valid = rx_video_check_valid[video];
    assign check_ok = rx_video_check_ok[video];
    assign check_truncated = rx_video_check_truncated[video];
    assign failed = check_valid & ~check_ok;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        container_written_q <= 1'b0;
        container_mapped_q <= 1'b0;
        container_slot_q <= 5'd0;
      end else if (rx_hdr_valid) begin
        container_written_q <= accept;
        container_mapped_q <= hdr_for[video];
        container_slot_q <= alloc_q[4:0];
      end
    end

    // room for a container, registered from the next allocation pointer and the
    // release pointer that release_q takes next, so that the header decision starts
    // from a flip-flop
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        room_q <= 1'b1;
      end else begin
        room_q <= (alloc_q + {5'd0, desc_write} - buf_release[video] < 6'd31);
      end
    end

    assign room = room_q;
    assign accept = hdr_for[video] & room;
    assign overflow = hdr_for[video] & ~room;
    assign null_write = overflow & (first | last) & frame_open_q;
    assign truncated = check_valid & check_truncated & container_mapped_q;
    assign truncated_null = truncated & ~container_written_q & frame_open_q;
    assign desc_write = accept | null_write | truncated_null;
    assign crc_write = check_valid & container_written_q;
    assign pub_end = pair_written_q[video] & pair_end_q[video];

    // a container cut before its last word ends where its words stop, closed by a
    // null beat unless its frame has delivered nothing
    assign cut = ~cont_ended_q;
    assign cut_publish = crc_write & check_truncated & cut;
    assign close_after = check_truncated & (cut ? ((cont_words_q != 3'd0) | cont_continues_q) : ~cont_last_q);

    assign stream_room[video] = room;
    assign stream_slot[video] = alloc_q[4:0];
    assign video_overflow[video] = overflow;
    assign video_open[video] = frame_open_q;

    always_comb begin
      new_desc = '0;
      if (accept) begin
        new_desc.close_before = first & frame_open_q;
        new_desc.damaged = ~first & damaged_q;
        new_desc.first = first;
        new_desc.last = last;
        new_desc.count = rx_hdr_count;
      end else begin
        new_desc.null_beat = 1'b1;
      end
    end

    // frame state
    // damaged_q flags the next container without first. it is also set while no
    // frame is open, so that a container without its first starts a flagged frame
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        alloc_q <= 6'd0;
        frame_open_q <= 1'b0;
        damaged_q <= 1'b1;
      end else begin
        if (desc_write) begin
          alloc_q <= alloc_q + 6'd1;
        end
        if (accept) begin
          frame_open_q <= ~last;
          damaged_q <= last;
        end else if (overflow) begin
          frame_open_q <= frame_open_q & ~first & ~last;
          damaged_q <= 1'b1;
        end else if (failed) begin
          damaged_q <= 1'b1;
          if (truncated) begin
            frame_open_q <= 1'b0;
          end
        end
      end
    end

    // write progress seen by the egress
    assign pub_step = {1'b0, pub_end} + {1'b0, null_write | truncated_null | cut_publish};

    always_comb begin
      pub_word_next = pub_word_q;
      if (cut_publish) begin
        pub_word_next = 3'd0;
      end else if (pair_written_q[video]) begin
        pub_word_next = pair_end_q[video] ? 3'd0 : pair_word_q[video] + 3'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pub_slot_q <= 6'd0;
        pub_word_q <= 3'd0;
      end else begin
        pub_slot_q <= pub_slot_q + {4'd0, pub_step};
        pub_word_q <= pub_word_next;
      end
    end

    // one descriptor write port. a header or null entry writes every field at alloc_q,
    // a check writes its result fields at the container's slot, never in the same cycle
    assign write_slot = crc_write ? container_slot_q : alloc_q[4:0];
    assign write_check = desc_write | crc_write;
    assign write_count = desc_write | cut_publish;

    always_comb begin
      write_desc = new_desc;
      if (crc_write) begin
        write_desc.crc_known = 1'b1;
        write_desc.crc_bad = ~check_ok;
        write_desc.close_after = close_after;
        write_desc.cut = check_truncated & cut;
        write_desc.count[5:3] = cont_words_q;
      end
    end

    pkt_clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (write_check | gate_reset),
      .test_enable (scan_en),
      .gclk        (desc_clock)
    );

    always_ff @(posedge desc_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int entry = 0; entry < 32; entry++) begin
          desc_head_q[entry] <= 8'd0;
          desc_count_q[entry] <= 3'd0;
        end
        crc_known_q <= 32'd0;
        crc_bad_q <= 32'd0;
        close_after_q <= 32'd0;
        cut_q <= 32'd0;
      end else begin
        for (int entry = 0; entry < 32; entry++) begin
          if (write_slot == entry[4:0]) begin
            if (desc_write) begin
              desc_head_q[entry] <= {write_desc.close_before, write_desc.damaged, write_desc.null_beat,
                                     write_desc.first, write_desc.last, write_desc.count[2:0]};
            end
            if (write_check) begin
              crc_known_q[entry] <= write_desc.crc_known;
              crc_bad_q[entry] <= write_desc.crc_bad;
              close_after_q[entry] <= write_desc.close_after;
              cut_q[entry] <= write_desc.cut;
            end
            if (write_count) begin
              desc_count_q[entry] <= write_desc.count[5:3];
            end
          end
        end
      end
    end

    assign read_slot = desc_rd_slot[video];

    // the entries at the read slot and the one after it as they stand after this
    // cycle's write, which the egress reads in the next cycle
    for (genvar ahead = 0; ahead < 2; ahead++) begin : g_next
      logic [4:0] slot;
      desc_t      entry;

      assign slot = read_slot + ahead[4:0];

      always_comb begin
        entry.crc_bad = crc_bad_q[slot];
        entry.crc_known = crc_known_q[slot];
        entry.close_after = close_after_q[slot];
        entry.cut = cut_q[slot];
        {entry.close_before, entry.damaged, entry.null_beat,
         entry.first, entry.last, entry.count[2:0]} = desc_head_q[slot];
        entry.count[5:3] = desc_count_q[slot];
        if (write_slot == slot) begin
          if (desc_write) begin
            entry.close_before = write_desc.close_before;
            entry.damaged = write_desc.damaged;
            entry.null_beat = write_desc.null_beat;
            entry.first = write_desc.first;
            entry.last = write_desc.last;
            entry.count[2:0] = write_desc.count[2:0];
          end
          if (write_check) begin
            entry.crc_known = write_desc.crc_known;
            entry.crc_bad = write_desc.crc_bad;
            entry.close_after = write_desc.close_after;
            entry.cut = write_desc.cut;
          end
          if (write_count) begin
            entry.count[5:3] = write_desc.count[5:3];
          end
        end
      end
    end

    assign desc_next_same[video] = g_next[0].entry;
    assign desc_next_ahead[video] = g_next[1].entry;
    assign vid_wr_slot[video] = pub_slot_q;
    assign vid_wr_word[video] = pub_word_q;
    assign vid_wr_slot_ended[video] = pub_slot_q + {5'd0, pub_end};
    assign vid_wr_slot_extra[video] = null_write | truncated_null | cut_publish;
    assign vid_wr_word_next[video] = pub_word_next;
  end

  // ethernet writer, committed per frame
  assign eth_hdr = hdr_for[STREAM_ETH];
  assign eth_in_frame = (eth_state_q == ETH_OPEN) & ~rx_hdr_first;
  assign eth_too_long = eth_in_frame & (eth_containers_q == 5'd30);
  assign eth_wants = rx_hdr_first | (eth_in_frame & ~eth_too_long);
  assign eth_rollback = (eth_state_q == ETH_OPEN) ? eth_start_q : eth_alloc_q;
  assign eth_base = rx_hdr_first ? eth_rollback : eth_alloc_q;
  assign eth_used = eth_base - release_q[STREAM_ETH];
  assign eth_accept = eth_hdr & eth_wants & ~eth_used[5];
  assign eth_overflow = eth_hdr & eth_wants & eth_used[5];
  assign eth_check = check_written & (cont_stream_q == STREAM_ETH);
  assign eth_orphan = eth_hdr & ~rx_hdr_first & (eth_state_q == ETH_IDLE);

  // every failed check fails the open frame, whatever the failed container's slot
  assign eth_fail = check_failed & (eth_state_q == ETH_OPEN);

  assign stream_room[STREAM_ETH] = eth_wants & ~eth_used[5];
  assign stream_slot[STREAM_ETH] = eth_base[4:0];

  // frames and orphan containers discarded in this cycle
  // a first container that discards an open frame cannot overflow itself: it reuses
  // the open frame's entries, which fitted, so at most one count falls in a cycle
  always_comb begin
    eth_drop = 1'b0;
    if (eth_hdr) begin
      if (rx_hdr_first) begin
        eth_drop = (eth_state_q == ETH_OPEN) | eth_overflow;
      end else if (eth_state_q != ETH_BAD) begin
        eth_drop = ~eth_accept;
      end
    end else begin
      eth_drop = eth_fail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eth_state_q <= ETH_IDLE;
      eth_alloc_q <= 6'd0;
      eth_start_q <= 6'd0;
      eth_containers_q <= 5'd0;
    end else if (eth_hdr) begin
      if (eth_accept) begin
        eth_alloc_q <= eth_base + 6'd1;
        if (rx_hdr_first) begin
          eth_state_q <= ETH_OPEN;
          eth_start_q <= eth_base;
          eth_containers_q <= 5'd1;
        end else begin
          eth_containers_q <= eth_containers_q + 5'd1;
        end
      end else begin
        eth_alloc_q <= eth_rollback;
        if (rx_hdr_last || eth_orphan) begin
          eth_state_q <= ETH_IDLE;
        end else begin
          eth_state_q <= ETH_BAD;
        end
      end
    end else if (eth_fail) begin
      eth_alloc_q <= eth_start_q;
      if (eth_check && cont_last_q) begin
        eth_state_q <= ETH_IDLE;
      end else begin
        eth_state_q <= ETH_BAD;
      end
    end else if (eth_check && cont_last_q) begin
      eth_state_q <= ETH_IDLE;
    end
  end

  // a frame is committed by the check of its last container
  assign eth_commit_next = (!eth_hdr && !eth_fail && eth_check && cont_last_q) ? eth_alloc_q : eth_commit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eth_commit_q <= 6'd0;
    end else begin
      eth_commit_q <= eth_commit_next;
    end
  end

  pkt_clock_gate u_eth_desc_gate (
    .clk         (clk),
    .enable      (eth_accept | gate_reset),
    .test_enable (scan_en),
    .gclk        (eth_desc_clock)
  );

  always_ff @(posedge eth_desc_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 32; entry++) begin
        eth_desc_q[entry] <= 7'd0;
      end
    end else begin
      for (int entry = 0; entry < 32; entry++) begin
        if (eth_accept && eth_base[4:0] == entry[4:0]) begin
          eth_desc_q[entry] <= {rx_hdr_last, rx_hdr_count};
        end
      end
    end
  end

  // entries at the read slot and the one after it after this cycle's write
  for (genvar ahead = 0; ahead < 2; ahead++) begin : g_eth_next
    logic [4:0] slot;
    desc_t      entry;

    assign slot = desc_rd_slot[STREAM_ETH] + ahead[4:0];

    always_comb begin
      entry = '0;
      {entry.last, entry.count} = eth_desc_q[slot];
      if (eth_accept && eth_base[4:0] == slot) begin
        {entry.last, entry.count} = {rx_hdr_last, rx_hdr_count};
      end
    end
  end

  assign desc_next_same[STREAM_ETH] = g_eth_next[0].entry;
  assign desc_next_ahead[STREAM_ETH] = g_eth_next[1].entry;
  assign eth_commit = eth_commit_q;

  // control writer, committed when pkt_replay accepts the checked container
  assign ctl_used = ctl_commit_q - release_q[STREAM_CTL];
  assign ctl_accept = hdr_for[STREAM_CTL] & ~ctl_used[5];
  assign ctl_overflow = hdr_for[STREAM_CTL] & ctl_used[5];

  assign stream_room[STREAM_CTL] = ~ctl_used[5];
  assign stream_slot[STREAM_CTL] = ctl_commit_q[4:0];

  assign ctl_rx_done = rx_check_valid & cont_ctl_q;
  assign ctl_rx_good = rx_check_ok & cont_write_q;
  assign ctl_rx_seq = cont_seq_q;
  assign ctl_rx_first = cont_first_q;

  assign ctl_commit_next = (ctl_rx_done && ctl_rx_good && ctl_rx_accept) ? ctl_commit_q + 6'd1 : ctl_commit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_commit_q <= 6'd0;
    end else begin
      ctl_commit_q <= ctl_commit_next;
    end
  end

  pkt_clock_gate u_ctl_desc_gate (
    .clk         (clk),
    .enable      (ctl_accept | gate_reset),
    .test_enable (scan_en),
    .gclk        (ctl_desc_clock)
  );

  always_ff @(posedge ctl_desc_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 32; entry++) begin
        ctl_desc_q[entry] <= 7'd0;
      end
    end else begin
      for (int entry = 0; entry < 32; entry++) begin
        if (ctl_accept && ctl_commit_q[4:0] == entry[4:0]) begin
          ctl_desc_q[entry] <= {rx_hdr_last, rx_hdr_count};
        end
      end
    end
  end

  // entries at the read slot and the one after it after this cycle's write
  for (genvar ahead = 0; ahead < 2; ahead++) begin : g_ctl_next
    logic [4:0] slot;
    desc_t      entry;

    assign slot = desc_rd_slot[STREAM_CTL] + ahead[4:0];

    always_comb begin
      entry = '0;
      {entry.last, entry.count} = ctl_desc_q[slot];
      if (ctl_accept && ctl_commit_q[4:0] == slot) begin
        {entry.last, entry.count} = {rx_hdr_last, rx_hdr_count};
      end
    end
  end

  assign desc_next_same[STREAM_CTL] = g_ctl_next[0].entry;
  assign desc_next_ahead[STREAM_CTL] = g_ctl_next[1].entry;
  assign ctl_commit = ctl_commit_q;

  // counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_event_q <= 5'd0;
    end else begin
      count_event_q[0] <= video_overflow[0];
      count_event_q[1] <= video_overflow[1];
      count_event_q[2] <= eth_overflow;
      count_event_q[3] <= ctl_overflow;
      count_event_q[4] <= eth_drop;
    end
  end

  assign count_event = count_event_q;

endmodule
