module pkt_replay #(
  parameter int REPLAY_WINDOW = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ack_event,
  input  logic        ack_is_nak,
  input  logic [7:0]  ack_seq,
  input  logic        rx_link_request,
  input  logic        rx_link_answer,
  input  logic [7:0]  rx_link_seq,

  input  logic        ctl_rx_done,
  input  logic [7:0]  ctl_rx_seq,
  input  logic        ctl_rx_first,
  input  logic        ctl_rx_good,
  output logic        ctl_rx_accept,
  input  logic        ctl_delivered,

  input  logic        seq_load,
  input  logic [7:0]  seq_init_next,
  input  logic [7:0]  seq_init_expect,
  input  logic [15:0] replay_timeout,
  output logic        tx_known,
  output logic        rx_known,
  output logic [6:0]  outstanding,
  output logic [7:0]  next_seq,
  output logic [7:0]  expect_seq,
  output logic [4:0]  count_event,

  input  logic        copy_avail,
  input  logic [5:0]  copy_count,
  input  logic        copy_first,
  input  logic        copy_last,
  output logic        copy_rd_en,
  output logic [3:0]  copy_rd_word,
  input  logic [31:0] copy_rd_data,
  output logic        copy_done,

  output logic        offer_valid,
  output logic [7:0]  offer_seq,
  output logic [5:0]  offer_count,
  output logic        offer_first,
  output logic        offer_last,
  input  logic        tx_start,
  input  logic        tx_rd_en,
  input  logic [3:0]  tx_rd_word,
  input  logic        tx_rd_last,
  output logic [31:0] tx_rd_data,

  output logic        hdr_ack,
  output logic        hdr_nak,
  output logic [7:0]  hdr_ack_seq,
  output logic        ack_owed,
  input  logic        ack_taken,

  output logic        link_request,
  output logic        link_answer,
  output logic [7:0]  link_base,
  output logic [7:0]  link_expect,
  input  logic        link_taken
);

  function automatic int index_bits(input int entries);
    int bits;
    bits = 1;
    while ((1 << bits) < entries) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  // the copy runs one container beyond the window, so that the copy that a
  // returning acknowledge lets through is already done; below 64 that slot is
  // never outstanding
  localparam int ENTRIES = (REPLAY_WINDOW < 64) ? REPLAY_WINDOW + 1 : REPLAY_WINDOW;
  localparam int INDEX_BITS = index_bits(ENTRIES);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(ENTRIES - 1);
  localparam logic [7:0] WINDOW_SIZE = 8'(REPLAY_WINDOW);
  localparam logic [7:0] COPY_LIMIT = 8'(ENTRIES);

  // sequence state. the window runs on internal numbers, which are the numbers
  // on the link plus number_offset_q; a load changes only the offset, so that
  // containers copied and not yet sent keep their slots
  logic        known_q;
  logic        quiet_q;
  logic        request_owed_q;
  logic        answer_owed_q;
  logic [7:0]  base_q;
  logic [7:0]  link_base_q;
  logic [7:0]  next_q;
  logic [7:0]  outstanding_q;
  logic [7:0]  send_q;
  logic [7:0]  fill_q;
  logic [7:0]  copy_seq_q;
  logic [7:0]  number_offset_q;
  logic [7:0]  expect_q;
  logic [5:0]  held_q;
  logic        none_held_q;
  logic [7:0]  delivered_q;
  logic        await_first_q;
  logic        ack_owed_q;
  logic        nak_owed_q;
  logic        nak_done_q;
  logic [15:0] timer_q;

  // window entries
  logic [ENTRIES-1:0]    entry_valid_q;
  logic [7:0]            entry_seq   [ENTRIES];
  logic [5:0]            entry_count [ENTRIES];
  logic [ENTRIES-1:0]    entry_first;
  logic [ENTRIES-1:0]    entry_last;
  logic [INDEX_BITS-1:0] alloc_index_q;

  // copy from the control ingress buffer: request, ingress access, replay
  // macro write
  logic       copy_read_valid_q;
  logic [5:0] copy_read_slot_q;
  logic [3:0] copy_read_word_q;
  logic       copy_read_end_q;
  logic [7:0] copy_read_desc_q;
  logic       copy_data_valid_q;
  logic [5:0] copy_data_slot_q;
  logic [3:0] copy_data_word_q;
  logic       copy_data_end_q;
  logic [7:0] copy_data_desc_q;
  logic       copy_write_end_q;
  logic [5:0] copy_write_slot_q;
  logic [7:0] copy_write_desc_q;
  logic [3:0] copy_word_q;

  // transmission reads
  logic       tx_active_q;
  logic [5:0] tx_slot_q;
  logic       read_delay1_valid_q;
  logic [5:0] read_delay1_slot_q;
  logic [3:0] read_delay1_word_q;
  logic       read_delay2_valid_q;
  logic [5:0] read_delay2_slot_q;
  logic [3:0] read_delay2_word_q;
  logic [1:0] read_op_macro_q;
  logic [1:0] read_access_macro_q;
  logic [1:0] read_data_macro_q;

  // replay macros
  logic        store_en_q   [4];
  logic        store_we_q   [4];
  logic [7:0]  store_addr_q [4];
  logic [31:0] store_dout   [4];
  logic [31:0] store_data_q [4];

  logic [4:0] count_event_q;

  // acknowledge field. its distance from base is taken in link numbers,
  // against link_base_q, and compared with outstanding_q (next_q - base_q), so
  // that neither the offset nor the window needs an adder ahead of the compare
  logic       ack_usable;
  logic [7:0] ack_base;
  logic [7:0] ack_last;
  logic [7:0] ack_distance;
  logic [7:0] send_distance;
  logic [7:0] release_last;
  logic       ack_in_range;
  logic       ack_apply;
  logic       ack_ignored;
  logic       base_moves;
  logic       nak_retransmit;

  assign ack_usable = ack_event & ~seq_load & known_q;
  assign ack_base = ack_seq + number_offset_q + {7'd0, ~ack_is_nak};
  assign ack_last = ack_seq + number_offset_q - {7'd0, ack_is_nak};
  assign ack_distance = ack_seq + {7'd0, ~ack_is_nak} - link_base_q;
  assign send_distance = send_q - base_q;
  assign ack_in_range = ack_distance <= outstanding_q;
  assign ack_apply = ack_usable & ack_in_range;
  assign ack_ignored = ack_usable & ~ack_in_range;
  assign base_moves = ack_apply & (ack_distance != 8'd0);
  assign nak_retransmit = ack_apply & ack_is_nak & (ack_distance != outstanding_q);

  // a load releases the outstanding containers through the same compare
  assign release_last = seq_load ? next_q - 8'd1 : ack_last;

  // one-cycle compare of every entry against the acknowledge
  logic [ENTRIES-1:0] release_entry;
  logic [ENTRIES-1:0] send_match;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_compare
    logic [7:0] behind;

    assign behind = release_last - entry_seq[i];
    assign release_entry[i] = entry_valid_q[i] & ~behind[7];
    assign send_match[i] = entry_valid_q[i] & (entry_seq[i] == send_q);
  end

  // timer and timeout. after a core reset the same timer runs the quiet time,
  // so that nothing is taken from containers that were already on the link
  // when the reset came, and then repeats the request until it is answered
  logic timer_expired;
  logic outstanding_any;
  logic timeout_fire;
  logic quiet_end;
  logic request_due;

  assign timer_expired = timer_q >= (replay_timeout - 16'd1);
  assign outstanding_any = known_q & (outstanding_q != 8'd0);
  assign timeout_fire = outstanding_any & timer_expired & ~base_moves & ~nak_retransmit & ~seq_load;
  assign quiet_end = quiet_q & timer_expired;
  assign request_due = ~known_q & timer_expired;

  // restart exchange
  logic answer_take;
  logic request_take;
  logic request_commit;

  assign answer_take = rx_link_answer & ~known_q & ~quiet_q & ~seq_load;
  assign request_take = rx_link_request & ~quiet_q;
  assign request_commit = request_take & ~known_q & ~answer_take;

  // start of a transmission. tx_start comes late from pkt_up, so send_q,
  // next_q and outstanding_q are formed for both of its values and it picks
  // one at the end
  logic       send_is_next;
  logic       behind_hold;
  logic       behind_start;
  logic [7:0] send_hold;
  logic [7:0] send_start;
  logic [7:0] next_hold;
  logic [7:0] next_start;
  logic [7:0] outstanding_hold;
  logic [7:0] outstanding_start;

  assign send_is_next = send_q == next_q;
  assign behind_hold = send_distance < ack_distance;
  assign behind_start = (send_distance + 8'd1) < ack_distance;

  always_comb begin
    if (seq_load) begin
      send_hold = next_q;
      send_start = next_q;
    end else if (answer_take) begin
      send_hold = ack_seq;
      send_start = ack_seq;
    end else begin
      if (ack_apply & (ack_is_nak | behind_hold)) begin
        send_hold = ack_base;
      end else if (timeout_fire) begin
        send_hold = base_q;
      end else begin
        send_hold = send_q;
      end
      if (ack_apply & (ack_is_nak | behind_start)) begin
        send_start = ack_base;
      end else if (timeout_fire) begin
        send_start = base_q;
      end else begin
        send_start = send_q + 8'd1;
      end
    end
  end

  assign next_hold = answer_take ? ack_seq : next_q;
  assign next_start = answer_take ? ack_seq : (send_is_next & ~seq_load) ? next_q + 8'd1 : next_q;

  always_comb begin
    if (seq_load | answer_take) begin
      outstanding_hold = 8'd0;
      outstanding_start = 8'd0;
    end else if (ack_apply) begin
      outstanding_hold = outstanding_q - ack_distance;
      outstanding_start = outstanding_q + {7'd0, send_is_next} - ack_distance;
    end else begin
      outstanding_hold = outstanding_q;
      outstanding_start = outstanding_q + {7'd0, send_is_next};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_q <= 8'd0;
      next_q <= 8'd0;
      outstanding_q <= 8'd0;
    end else begin
      send_q <= tx_start ? send_start : send_hold;
      next_q <= tx_start ? next_start : next_hold;
      outstanding_q <= tx_start ? outstanding_start : outstanding_hold;
    end
  end

  // copy: one word a cycle of the ingress head container. a transmission read
  // on the copy's macro wins, and the copy waits while its slot is still being
  // read (possible for windows of 32 and above, where an acknowledge can
  // release the container being sent)
  logic       copy_room;
  logic       copy_blocked;
  logic       copy_end;
  logic       copy_complete;

  assign copy_room = (copy_seq_q - base_q) < COPY_LIMIT;
  assign copy_blocked = (tx_rd_en & (tx_slot_q[1:0] == copy_seq_q[1:0])) | (tx_active_q & (tx_slot_q == copy_seq_q[5:0]));
  assign copy_rd_en = copy_avail & known_q & copy_room & ~copy_blocked;
  assign copy_rd_word = copy_word_q;
  assign copy_end = copy_word_q == copy_count[5:2];
  assign copy_done = copy_rd_en & copy_end;
  assign copy_complete = copy_write_end_q;

  // receive sequence. after a core reset the containers in sequence are
  // discarded up to the first that starts a message, since the tunnel lost the
  // rest of a message that the reset cut
  logic [7:0] rx_diff;
  logic       rx_usable;
  logic       rx_in_order;
  logic       rx_discard;
  logic       rx_duplicate;
  logic       rx_failed;
  logic       rx_nak;

  assign rx_usable = ctl_rx_done & known_q;
  assign rx_diff = ctl_rx_seq - expect_q;
  assign rx_in_order = rx_usable & ctl_rx_good & (rx_diff == 8'd0);
  assign ctl_rx_accept = rx_in_order & (ctl_rx_first | ~await_first_q);
  assign rx_discard = rx_in_order & ~ctl_rx_first & await_first_q;
  assign rx_duplicate = rx_usable & ctl_rx_good & rx_diff[7];
  assign rx_failed = rx_usable & (~ctl_rx_good | ((rx_diff != 8'd0) & ~rx_diff[7]));
  assign rx_nak = rx_failed & ~nak_done_q;

  // sequence numbers and window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      known_q <= 1'b0;
      quiet_q <= 1'b1;
      base_q <= 8'd0;
      link_base_q <= 8'd0;
      fill_q <= 8'd0;
      copy_seq_q <= 8'd0;
      copy_word_q <= 4'd0;
      number_offset_q <= 8'd0;
    end else if (seq_load) begin
      known_q <= 1'b1;
      quiet_q <= 1'b0;
      number_offset_q <= next_q - seq_init_next;
      base_q <= next_q;
      link_base_q <= seq_init_next;
      if (copy_complete) begin
        fill_q <= fill_q + 8'd1;
      end
      if (copy_done) begin
        copy_seq_q <= copy_seq_q + 8'd1;
      end
      if (copy_rd_en) begin
        copy_word_q <= copy_end ? 4'd0 : copy_word_q + 4'd1;
      end
    end else begin
      if (quiet_end) begin
        quiet_q <= 1'b0;
      end
      if (answer_take | request_commit) begin
        known_q <= 1'b1;
      end
      // nothing is copied or sent while unknown, so the answer sets every number
      if (answer_take) begin
        base_q <= ack_seq;
        link_base_q <= ack_seq - number_offset_q;
        fill_q <= ack_seq;
        copy_seq_q <= ack_seq;
      end else begin
        if (copy_complete) begin
          fill_q <= fill_q + 8'd1;
        end
        if (copy_done) begin
          copy_seq_q <= copy_seq_q + 8'd1;
        end
        if (copy_rd_en) begin
          copy_word_q <= copy_end ? 4'd0 : copy_word_q + 4'd1;
        end
        if (ack_apply) begin
          base_q <= ack_base;
          link_base_q <= ack_seq + {7'd0, ~ack_is_nak};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_q <= 16'd0;
    end else if (seq_load | quiet_end | request_due) begin
      timer_q <= 16'd0;
    end else if (~known_q) begin
      timer_q <= timer_q + 16'd1;
    end else if (~outstanding_any | base_moves | nak_retransmit | timeout_fire) begin
      timer_q <= 16'd0;
    end else begin
      timer_q <= timer_q + 16'd1;
    end
  end

  // entries: valid flags ungated, contents on their own gated clocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      alloc_index_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (copy_complete & (alloc_index_q == INDEX_BITS'(i))) begin
          entry_valid_q[i] <= 1'b1;
        end else if ((ack_apply | seq_load) & release_entry[i]) begin
          entry_valid_q[i] <= 1'b0;
        end
      end
      if (copy_complete) begin
        alloc_index_q <= (alloc_index_q == LAST_INDEX) ? '0 : alloc_index_q + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       entry_clk;
    logic       entry_load;
    logic [7:0] seq_q;
    logic [5:0] count_q;
    logic       first_q;
    logic       last_q;

    assign entry_load = copy_complete & (alloc_index_q == INDEX_BITS'(i));

    // held open in reset so that the contents clear
    pkt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        seq_q <= 8'd0;
        count_q <= 6'd0;
        first_q <= 1'b0;
        last_q <= 1'b0;
      end else begin
        seq_q <= fill_q;
        count_q <= copy_write_desc_q[5:0];
        first_q <= copy_write_desc_q[6];
        last_q <= copy_write_desc_q[7];
      end
    end

    assign entry_seq[i] = seq_q;
    assign entry_count[i] = count_q;
    assign entry_first[i] = first_q;
    assign entry_last[i] = last_q;
  end

  // copy pipeline; a container's count and flags travel with its last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_read_valid_q <= 1'b0;
      copy_read_slot_q <= 6'd0;
      copy_read_word_q <= 4'd0;
      copy_read_end_q <= 1'b0;
      copy_read_desc_q <= 8'd0;
      copy_data_valid_q <= 1'b0;
      copy_data_slot_q <= 6'd0;
      copy_data_word_q <= 4'd0;
      copy_data_end_q <= 1'b0;
      copy_data_desc_q <= 8'd0;
      copy_write_end_q <= 1'b0;
      copy_write_slot_q <= 6'd0;
      copy_write_desc_q <= 8'd0;
    end else begin
      copy_read_valid_q <= copy_rd_en;
      copy_read_slot_q <= copy_seq_q[5:0];
      copy_read_word_q <= copy_word_q;
      copy_read_end_q <= copy_end;
      copy_read_desc_q <= {copy_last, copy_first, copy_count};
      copy_data_valid_q <= copy_read_valid_q;
      copy_data_slot_q <= copy_read_slot_q;
      copy_data_word_q <= copy_read_word_q;
      copy_data_end_q <= copy_read_end_q;
      copy_data_desc_q <= copy_read_desc_q;
      copy_write_end_q <= copy_data_valid_q & copy_data_end_q;
      copy_write_slot_q <= copy_data_slot_q;
      copy_write_desc_q <= copy_data_desc_q;
    end
  end

  // transmission reads, delayed two cycles so that a copy requested in the
  // cycle of the read request reaches the macros in the same cycle as the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_active_q <= 1'b0;
      tx_slot_q <= 6'd0;
    end else if (tx_start) begin
      tx_active_q <= 1'b1;
      tx_slot_q <= send_q[5:0];
    end else if (tx_rd_en & tx_rd_last) begin
      tx_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay1_valid_q <= 1'b0;
      read_delay1_slot_q <= 6'd0;
      read_delay1_word_q <= 4'd0;
      read_delay2_valid_q <= 1'b0;
      read_delay2_slot_q <= 6'd0;
      read_delay2_word_q <= 4'd0;
      read_op_macro_q <= 2'd0;
      read_access_macro_q <= 2'd0;
      read_data_macro_q <= 2'd0;
    end else begin
      read_delay1_valid_q <= tx_rd_en;
      read_delay1_slot_q <= tx_slot_q;
      read_delay1_word_q <= tx_rd_word;
      read_delay2_valid_q <= read_delay1_valid_q;
      read_delay2_slot_q <= read_delay1_slot_q;
      read_delay2_word_q <= read_delay1_word_q;
      read_op_macro_q <= read_delay2_slot_q[1:0];
      read_access_macro_q <= read_op_macro_q;
      read_data_macro_q <= read_access_macro_q;
    end
  end

  // replay macros: container n in macro n mod 4, rows (n mod 64) / 4
  for (genvar m = 0; m < 4; m++) begin : g_store
    logic read_here;
    logic write_here;

    assign read_here = read_delay2_valid_q & (read_delay2_slot_q[1:0] == 2'(m));
    assign write_here = copy_data_valid_q & (copy_data_slot_q[1:0] == 2'(m));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        store_en_q[m] <= 1'b0;
        store_we_q[m] <= 1'b0;
        store_addr_q[m] <= 8'd0;
      end else begin
        store_en_q[m] <= read_here | write_here;
        store_we_q[m] <= ~read_here & write_here;
        if (read_here) begin
          store_addr_q[m] <= {read_delay2_slot_q[5:2], read_delay2_word_q};
        end else begin
          store_addr_q[m] <= {copy_data_slot_q[5:2], copy_data_word_q};
        end
      end
    end

    pkt_sram_1p u_macro (
      .clk     (clk),
      .en      (store_en_q[m]),
      .we      (store_we_q[m]),
      .addr    (store_addr_q[m]),
      .wr_data (copy_rd_data),
      .rd_data (store_dout[m])
    );

    // read data captured at the macro with nothing in front
    always_ff @(posedge clk) begin
      store_data_q[m] <= store_dout[m];
    end
  end

  assign tx_rd_data = store_data_q[read_data_macro_q];

  // the copy request keeps a copy write off the macro of a transmission read,
  // and containers complete in number order
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_delay2_valid_q & copy_data_valid_q & (read_delay2_slot_q[1:0] == copy_data_slot_q[1:0])));
      assert (!(copy_complete & (copy_write_slot_q != fill_q[5:0])));
    end
  end

  // offer to the upstream builder, from the registers of this cycle
  logic [5:0] match_count;
  logic       match_first;
  logic       match_last;

  always_comb begin
    match_count = 6'd0;
    match_first = 1'b0;
    match_last = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      match_count = match_count | (send_match[i] ? entry_count[i] : 6'd0);
      match_first = match_first | (send_match[i] & entry_first[i]);
      match_last = match_last | (send_match[i] & entry_last[i]);
    end
  end

  assign offer_valid = known_q & (send_q != fill_q) & (send_distance < WINDOW_SIZE) & ~seq_load;
  assign offer_seq = send_q - number_offset_q;
  assign offer_count = match_count;
  assign offer_first = match_first;
  assign offer_last = match_last;

  // containers accepted into the control buffer and not yet delivered on ctl_dn.
  // they are acknowledged only once delivered, because a core reset clears the
  // buffer, and an owed NAK or answer waits until none is held, because either
  // would report them as received. the ACK number, expect_q - held_q - 1, is
  // kept in delivered_q so that no adder sits in the header path
  logic [5:0] held_next;

  assign held_next = held_q + {5'd0, ctl_rx_accept} - {5'd0, ctl_delivered};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 6'd0;
      none_held_q <= 1'b1;
      delivered_q <= 8'hFF;
      await_first_q <= 1'b1;
    end else begin
      held_q <= held_next;
      none_held_q <= (held_next == 6'd0);
      if (seq_load) begin
        delivered_q <= seq_init_expect + ~{2'd0, held_next};
      end else if (answer_take) begin
        delivered_q <= rx_link_seq - 8'd1;
      end else if (rx_discard | ctl_delivered) begin
        delivered_q <= delivered_q + 8'd1;
      end
      if (rx_in_order & ctl_rx_first) begin
        await_first_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & known_q) begin
      assert (delivered_q == expect_q + ~{2'd0, held_q});
    end
  end

  // receive sequence and the acknowledge owed. a NAK becomes owed at most once
  // for each expected number and is dropped when the number advances
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_q <= 8'd0;
      ack_owed_q <= 1'b0;
      nak_owed_q <= 1'b0;
      nak_done_q <= 1'b0;
    end else if (seq_load) begin
      expect_q <= seq_init_expect;
      ack_owed_q <= 1'b1;
      nak_owed_q <= 1'b0;
      nak_done_q <= 1'b0;
    end else if (answer_take) begin
      expect_q <= rx_link_seq;
    end else begin
      ack_owed_q <= (ack_owed_q & ~ack_taken) | rx_duplicate | rx_discard | ctl_delivered;
      if (rx_in_order) begin
        expect_q <= ctl_rx_seq + 8'd1;
        nak_owed_q <= 1'b0;
        nak_done_q <= 1'b0;
      end else begin
        nak_owed_q <= (nak_owed_q & ~(ack_taken & none_held_q)) | rx_nak;
        if (rx_nak) begin
          nak_done_q <= 1'b1;
        end
      end
    end
  end

  // counters 0x29 to 0x2D
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_event_q <= 5'd0;
    end else begin
      count_event_q[0] <= rx_duplicate;
      count_event_q[1] <= rx_nak;
      count_event_q[2] <= ack_ignored;
      count_event_q[3] <= tx_start & ~send_is_next;
      count_event_q[4] <= timeout_fire;
    end
  end

  assign hdr_nak = known_q & nak_owed_q & none_held_q;
  assign hdr_ack = known_q & ~(nak_owed_q & none_held_q);
  assign hdr_ack_seq = ~known_q ? 8'd0 : hdr_nak ? expect_q : delivered_q;
  assign ack_owed = known_q & (ack_owed_q | (nak_owed_q & none_held_q));

  // request and answer owed; several requests before the answer is sent owe one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_owed_q <= 1'b0;
      answer_owed_q <= 1'b0;
    end else begin
      request_owed_q <= ((request_owed_q & ~link_taken) | quiet_end | (request_due & ~quiet_q)) & ~seq_load & ~answer_take & ~request_commit;
      answer_owed_q <= (answer_owed_q & ~(link_taken & link_answer)) | request_take;
    end
  end

  assign link_request = request_owed_q;
  assign link_answer = answer_owed_q & none_held_q;
  assign link_base = link_base_q;
  assign link_expect = expect_q;

  assign tx_known = known_q;
  assign rx_known = known_q;
  assign outstanding = 7'(outstanding_q);
  assign next_seq = next_q - number_offset_q;
  assign expect_seq = expect_q;
  assign count_event = count_event_q;

endmodule
