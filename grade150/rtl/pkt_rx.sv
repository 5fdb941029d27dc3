module pkt_rx
  import pkt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pcs_rx_valid,
  input  logic        pcs_rx_sof,
  input  logic [63:0] pcs_rx_data,

  input  logic        slot_wr_en,
  input  logic [5:0]  slot_wr_index,
  input  logic [3:0]  slot_wr_data,
  input  logic        swap_req,
  output logic        swap_pending,
  output logic        active_bank,
  input  logic [5:0]  slot_rd_index,
  output logic [3:0]  slot_rd_shadow,
  output logic [3:0]  slot_rd_active,

  output logic        ack_event,
  output logic        ack_is_nak,
  output logic [7:0]  ack_seq,
  output logic        rx_link_request,
  output logic        rx_link_answer,
  output logic [7:0]  rx_link_seq,

  output logic        rx_hdr_valid,
  output logic        rx_hdr_mapped,
  output logic [1:0]  rx_hdr_stream,
  output logic [5:0]  rx_hdr_count,
  output logic        rx_hdr_first,
  output logic        rx_hdr_last,
  output logic [7:0]  rx_hdr_seq,
  output logic [3:0]  rx_hdr_for,
  output logic [1:0]  rx_video_first,
  output logic [1:0]  rx_video_last,

  output logic        rx_word_valid,
  output logic [2:0]  rx_word_index,
  output logic        rx_word_end,
  output logic [63:0] rx_word_data,

  output logic        rx_check_valid,
  output logic        rx_check_ok,
  output logic [1:0]  rx_video_check_valid,
  output logic [1:0]  rx_video_check_ok,
  output logic [1:0]  rx_video_check_truncated,

  output logic [3:0]  count_event
);

  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_PAYLOAD,
    PHASE_TRAILER
  } phase_t;

  logic        in_valid_q;
  logic        in_sof_q;
  (* keep *) logic [63:0] in_data_q;

  logic        synced_q;
  phase_t      phase_q;
  logic [2:0]  word_index_q;
  logic [2:0]  last_index_q;

  logic        word_is_sof;
  logic        word_is_header;
  logic        word_is_payload;
  logic        word_is_trailer;
  logic        word_truncates;

  logic        active_bank_q;
  logic        swap_pending_q;
  logic        swap_now;
  logic [3:0]  bank0_q [64];
  logic [3:0]  bank1_q [64];
  logic        bank0_write;
  logic        bank1_write;
  logic        bank0_clock;
  logic        bank1_clock;
  logic        gate_reset;
  logic [3:0]  lookup_entry;

  logic        hdr_valid_q;
  logic        hdr_mapped_q;
  logic [1:0]  hdr_stream_q;
  logic [5:0]  hdr_count_q;
  (* keep *) logic        hdr_first_q;
  (* keep *) logic        hdr_last_q;
  logic [7:0]  hdr_seq_q;
  logic        hdr_ack_q;
  logic        hdr_nak_q;
  logic [7:0]  hdr_ackseq_q;
  logic        hdr_link_request_q;
  logic        hdr_link_answer_q;
  logic        unmapped_event_q;
  logic        slot_drop_event_q;
  logic        header_mapped;
  logic [3:0]  hdr_for_q;

  logic [31:0] crc_q;
  logic [31:0] crc_start;
  logic [31:0] crc_next;
  logic        check_match;
  (* keep *) logic        check_valid_q;
  (* keep *) logic        check_ok_q;
  logic        error_event_q;
  logic        ack_event_q;
  logic        ack_is_nak_q;
  logic [7:0]  ack_seq_q;
  logic        link_request_q;
  logic        link_answer_q;
  logic [7:0]  link_seq_q;
  logic        header_is_link;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_sof_q <= 1'b0;
    end else begin
      in_valid_q <= pcs_rx_valid;
      in_sof_q <= pcs_rx_sof;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= pcs_rx_data;
  end

  // the slot field once more for each bank's lookup, which would otherwise load
  // these bits of the input register with both 64-entry multiplexers
  for (genvar bank = 0; bank < 2; bank++) begin : g_lookup
    (* keep *) logic [5:0] index_q;

    always_ff @(posedge clk) begin
      index_q <= pcs_rx_data[5:0];
    end
  end

  // word classification
  assign word_is_sof = in_valid_q & in_sof_q;
  assign word_is_header = in_valid_q & ~in_sof_q & synced_q & (phase_q == PHASE_HEADER);
  assign word_is_payload = in_valid_q & ~in_sof_q & (phase_q == PHASE_PAYLOAD);
  assign word_is_trailer = in_valid_q & ~in_sof_q & (phase_q == PHASE_TRAILER);
  assign word_truncates = word_is_sof & (phase_q != PHASE_HEADER);

  // container framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced_q <= 1'b0;
      phase_q <= PHASE_HEADER;
      word_index_q <= 3'd0;
      last_index_q <= 3'd0;
    end else if (word_is_sof) begin
      synced_q <= 1'b1;
      phase_q <= PHASE_HEADER;
    end else if (word_is_header) begin
      phase_q <= PHASE_PAYLOAD;
      word_index_q <= 3'd0;
      last_index_q <= in_data_q[11:9];
    end else if (word_is_payload) begin
      word_index_q <= word_index_q + 3'd1;
      if (word_index_q == last_index_q) begin
        phase_q <= PHASE_TRAILER;
      end
    end else if (word_is_trailer) begin
      phase_q <= PHASE_HEADER;
    end
  end

  // bank swap at a superframe start
  // swap_req comes one cycle after the register write, and a sof word that was on
  // the port in the write cycle is in the input register with it. only the pending
  // flag is used, so that word does not swap and a request in its cycle is kept
  assign swap_now = word_is_sof & swap_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank_q <= 1'b0;
      swap_pending_q <= 1'b0;
    end else begin
      active_bank_q <= active_bank_q ^ swap_now;
      swap_pending_q <= (swap_pending_q & ~swap_now) | swap_req;
    end
  end

  // slot table banks, written only while shadow
  assign bank0_write = slot_wr_en & active_bank_q;
  assign bank1_write = slot_wr_en & ~active_bank_q;

  // the gates are held open in reset, so that a simulation that starts with the
  // reset already low still clears both banks on a clock edge
  assign gate_reset = ~rst_n;

  pkt_clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (bank0_write | gate_reset),
    .test_enable (scan_en),
    .gclk        (bank0_clock)
  );

  pkt_clock_gate u_bank1_gate (
    .clk         (clk),
    .enable      (bank1_write | gate_reset),
    .test_enable (scan_en),
    .gclk        (bank1_clock)
  );

  always_ff @(posedge bank0_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 64; entry++) begin
        bank0_q[entry] <= 4'd0;
      end
    end else begin
      for (int entry = 0; entry < 64; entry++) begin
        if (bank0_write && slot_wr_index == entry[5:0]) begin
          bank0_q[entry] <= slot_wr_data;
        end
      end
    end
  end

  always_ff @(posedge bank1_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 64; entry++) begin
        bank1_q[entry] <= 4'd0;
      end
    end else begin
      for (int entry = 0; entry < 64; entry++) begin
        if (bank1_write && slot_wr_index == entry[5:0]) begin
          bank1_q[entry] <= slot_wr_data;
        end
      end
    end
  end

  assign slot_rd_active = active_bank_q ? bank1_q[slot_rd_index] : bank0_q[slot_rd_index];
  assign slot_rd_shadow = active_bank_q ? bank0_q[slot_rd_index] : bank1_q[slot_rd_index];

  // slot lookup and header decode; a link container reaches no stream
  assign lookup_entry = active_bank_q ? bank1_q[g_lookup[1].index_q] : bank0_q[g_lookup[0].index_q];
  assign header_is_link = in_data_q[14] | in_data_q[15];
  assign header_mapped = ~header_is_link & lookup_entry[0] & ~lookup_entry[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid_q <= 1'b0;
      hdr_mapped_q <= 1'b0;
      hdr_stream_q <= 2'd0;
      hdr_count_q <= 6'd0;
      hdr_first_q <= 1'b0;
      hdr_last_q <= 1'b0;
      hdr_seq_q <= 8'd0;
      hdr_ack_q <= 1'b0;
      hdr_nak_q <= 1'b0;
      hdr_ackseq_q <= 8'd0;
      hdr_link_request_q <= 1'b0;
      hdr_link_answer_q <= 1'b0;
      unmapped_event_q <= 1'b0;
      slot_drop_event_q <= 1'b0;
    end else begin
      hdr_valid_q <= word_is_header;
      unmapped_event_q <= word_is_header & ~header_is_link & ~lookup_entry[0];
      slot_drop_event_q <= word_is_header & ~header_is_link & lookup_entry[0] & lookup_entry[3];
      if (word_is_header) begin
        hdr_mapped_q <= header_mapped;
        hdr_stream_q <= lookup_entry[2:1];
        hdr_count_q <= in_data_q[11:6];
        hdr_first_q <= in_data_q[12];
        hdr_last_q <= in_data_q[13];
        hdr_seq_q <= in_data_q[23:16];
        hdr_ack_q <= in_data_q[24];
        hdr_nak_q <= in_data_q[25];
        hdr_ackseq_q <= in_data_q[39:32];
        hdr_link_request_q <= in_data_q[14];
        hdr_link_answer_q <= in_data_q[15];
      end
    end
  end

  // the header decision once for each stream, beside that stream's descriptors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_for_q <= 4'd0;
    end else begin
      for (int stream = 0; stream < 4; stream++) begin
        hdr_for_q[stream] <= word_is_header & header_mapped & (lookup_entry[2:1] == stream[1:0]);
      end
    end
  end

  // copies of the fragment flags and the check result for each video stream's
  // descriptors, which would otherwise hang on one register each
  for (genvar video = 0; video < 2; video++) begin : g_video_copy
    (* keep *) logic first_q;
    (* keep *) logic last_q;
    (* keep *) logic valid_q;
    (* keep *) logic ok_q;
    (* keep *) logic truncated_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_q <= 1'b0;
        last_q <= 1'b0;
        valid_q <= 1'b0;
        ok_q <= 1'b0;
        truncated_q <= 1'b0;
      end else begin
        if (word_is_header) begin
          first_q <= in_data_q[12];
          last_q <= in_data_q[13];
        end
        valid_q <= word_is_trailer | word_truncates;
        ok_q <= word_is_trailer & check_match;
        truncated_q <= word_truncates;
      end
    end

    assign rx_video_first[video] = first_q;
    assign rx_video_last[video] = last_q;
    assign rx_video_check_valid[video] = valid_q;
    assign rx_video_check_ok[video] = ok_q;
    assign rx_video_check_truncated[video] = truncated_q;
  end

  // crc over the header and payload words, checked against the trailer
  // a sof word inside a container ends it as a failed check
  assign crc_start = (phase_q == PHASE_HEADER) ? 32'hFFFFFFFF : crc_q;
  assign check_match = (in_data_q[31:0] == ~crc_q);

  for (genvar result = 0; result < 32; result++) begin : g_crc
    localparam logic [95:0] TAPS = crc32_d64_taps(result);
    assign crc_next[result] = ^({in_data_q, crc_start} & TAPS);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= 32'hFFFFFFFF;
    end else if (word_is_header || word_is_payload) begin
      crc_q <= crc_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
      check_ok_q <= 1'b0;
      error_event_q <= 1'b0;
      ack_event_q <= 1'b0;
      ack_is_nak_q <= 1'b0;
      ack_seq_q <= 8'd0;
      link_request_q <= 1'b0;
      link_answer_q <= 1'b0;
      link_seq_q <= 8'd0;
    end else begin
      check_valid_q <= word_is_trailer | word_truncates;
      check_ok_q <= word_is_trailer & check_match;
      error_event_q <= (word_is_trailer & ~check_match) | word_truncates;
      ack_event_q <= word_is_trailer & check_match & ~hdr_link_request_q & ~hdr_link_answer_q & (hdr_ack_q | hdr_nak_q);
      link_request_q <= word_is_trailer & check_match & hdr_link_request_q;
      link_answer_q <= word_is_trailer & check_match & hdr_link_answer_q;
      if (word_is_trailer) begin
        ack_is_nak_q <= hdr_nak_q;
        ack_seq_q <= hdr_ackseq_q;
        link_seq_q <= hdr_seq_q;
      end
    end
  end

  // outputs
  assign swap_pending = swap_pending_q;
  assign active_bank = active_bank_q;

  assign ack_event = ack_event_q;
  assign ack_is_nak = ack_is_nak_q;
  assign ack_seq = ack_seq_q;
  assign rx_link_request = link_request_q;
  assign rx_link_answer = link_answer_q;
  assign rx_link_seq = link_seq_q;

  assign rx_hdr_valid = hdr_valid_q;
  assign rx_hdr_mapped = hdr_mapped_q;
  assign rx_hdr_stream = hdr_stream_q;
  assign rx_hdr_count = hdr_count_q;
  assign rx_hdr_first = hdr_first_q;
  assign rx_hdr_last = hdr_last_q;
  assign rx_hdr_seq = hdr_seq_q;
  assign rx_hdr_for = hdr_for_q;

  assign rx_word_valid = word_is_payload;
  assign rx_word_index = word_index_q;
  assign rx_word_end = (word_index_q == last_index_q);
  assign rx_word_data = in_data_q;

  assign rx_check_valid = check_valid_q;
  assign rx_check_ok = check_ok_q;

  assign count_event = {slot_drop_event_q, unmapped_event_q, error_event_q, check_ok_q};

endmodule
