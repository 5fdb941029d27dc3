module pkt_replay #(
  parameter int REPLAY_WINDOW = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ack_event,
  input  logic        ack_is_nak,
  input  logic [7:0]  ack_seq,

  input  logic        ctl_rx_done,
  input  logic [7:0]  ctl_rx_seq,
  input  logic        ctl_rx_good,
  output logic        ctl_rx_accept,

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
  input  logic        ack_taken
);

  function automatic int index_bits(input int entries);
    int bits;
    bits = 1;
    while ((1 << bits) < entries) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int INDEX_BITS = index_bits(REPLAY_WINDOW);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(REPLAY_WINDOW - 1);
  localparam logic [7:0] WINDOW_SIZE = 8'(REPLAY_WINDOW);

  // sequence state
  logic        tx_known_q;
  logic        rx_known_q;
  logic        quiet_q;
  logic [7:0]  base_q;
  logic [7:0]  next_q;
  logic [7:0]  fill_q;
  logic [7:0]  send_q;
  logic [7:0]  expect_q;
  logic        ack_owed_q;
  logic        nak_owed_q;
  logic [15:0] timer_q;

  // window entries
  logic [REPLAY_WINDOW-1:0] entry_valid_q;
  logic [7:0]               entry_seq   [REPLAY_WINDOW];
  logic [5:0]               entry_count [REPLAY_WINDOW];
  logic [REPLAY_WINDOW-1:0] entry_first;
  logic [REPLAY_WINDOW-1:0] entry_last;
  logic [INDEX_BITS-1:0]    alloc_index_q;

  // copy from the control ingress buffer
  logic       copy_active_q;
  logic [3:0] copy_word_q;
  logic [3:0] copy_last_word_q;
  logic [5:0] copy_count_q;
  logic       copy_first_q;
  logic       copy_last_q;
  logic       copy_read_valid_q;
  logic [3:0] copy_read_word_q;
  logic       copy_read_end_q;
  logic       copy_data_valid_q;
  logic [3:0] copy_data_word_q;
  logic       copy_data_end_q;
  logic       copy_write_end_q;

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

  // offer to the upstream builder
  logic       offer_valid_q;
  logic [7:0] offer_seq_q;
  logic [5:0] offer_count_q;
  logic       offer_first_q;
  logic       offer_last_q;

  logic [4:0] count_event_q;

  // acknowledge field
  logic       ack_usable;
  logic [7:0] ack_base;
  logic [7:0] ack_last;
  logic       ack_in_range;
  logic       ack_apply;
  logic       ack_learn;
  logic       ack_ignored;
  logic       base_moves;
  logic       nak_retransmit;

  assign ack_usable = ack_event & ~seq_load & ~quiet_q;
  assign ack_base = ack_is_nak ? ack_seq : ack_seq + 8'd1;
  assign ack_last = ack_is_nak ? ack_seq - 8'd1 : ack_seq;
  assign ack_in_range = (ack_base - base_q) <= (next_q - base_q);
  assign ack_apply = ack_usable & tx_known_q & ack_in_range;
  assign ack_learn = ack_usable & ~tx_known_q;
  assign ack_ignored = ack_usable & tx_known_q & ~ack_in_range;
  assign base_moves = ack_apply & (ack_base != base_q);
  assign nak_retransmit = ack_apply & ack_is_nak & (ack_base != next_q);

  // one-cycle compare of every entry against the acknowledge
  logic [REPLAY_WINDOW-1:0] release_entry;
  logic [REPLAY_WINDOW-1:0] send_match;

  for (genvar i = 0; i < REPLAY_WINDOW; i++) begin : g_compare
    logic [7:0] behind;

    assign behind = ack_last - entry_seq[i];
    assign release_entry[i] = entry_valid_q[i] & ~behind[7];
    assign send_match[i] = entry_valid_q[i] & (entry_seq[i] == send_q);
  end

  // timer and timeout. after a core reset the same timer runs the quiet time,
  // so that nothing is learned from containers and acknowledges that were
  // already on the link when the reset came
  logic timer_expired;
  logic outstanding_any;
  logic timeout_fire;
  logic quiet_end;

  assign timer_expired = timer_q >= (replay_timeout - 16'd1);
  assign outstanding_any = tx_known_q & (next_q != base_q);
  assign timeout_fire = outstanding_any & timer_expired & ~base_moves & ~nak_retransmit & ~seq_load & ~quiet_q;
  assign quiet_end = quiet_q & timer_expired;

  // start of a transmission
  logic       first_transmission;
  logic [7:0] send_started;
  logic [7:0] next_started;

  assign first_transmission = tx_start & (send_q == next_q);
  assign send_started = tx_start ? send_q + 8'd1 : send_q;
  assign next_started = first_transmission ? next_q + 8'd1 : next_q;

  // copy
  logic       copy_room;
  logic       copy_busy;
  logic       copy_begin;
  logic       copy_blocked;
  logic       copy_complete;
  logic [1:0] copy_macro;

  assign copy_macro = fill_q[1:0];
  assign copy_room = (fill_q - base_q) < WINDOW_SIZE;
  assign copy_busy = copy_active_q | copy_read_valid_q | copy_data_valid_q | copy_write_end_q;
  assign copy_begin = ~copy_busy & copy_avail & tx_known_q & copy_room & ~seq_load;

  // a transmission read on the copy's macro wins, and the copy waits while
  // its slot is still being read (possible for windows above 32)
  assign copy_blocked = (tx_rd_en & (tx_slot_q[1:0] == copy_macro)) | (tx_active_q & (tx_slot_q == fill_q[5:0]));
  assign copy_rd_en = copy_active_q & ~copy_blocked & ~seq_load;
  assign copy_rd_word = copy_word_q;
  assign copy_complete = copy_write_end_q & ~seq_load;
  assign copy_done = copy_complete;

  // receive sequence
  logic [7:0] rx_diff;
  logic       rx_usable;
  logic       rx_duplicate;
  logic       rx_nak;

  assign rx_usable = ctl_rx_done & ~quiet_q;
  assign rx_diff = ctl_rx_seq - expect_q;
  assign ctl_rx_accept = rx_usable & ctl_rx_good & (~rx_known_q | (rx_diff == 8'd0));
  assign rx_duplicate = rx_usable & rx_known_q & ctl_rx_good & rx_diff[7];
  assign rx_nak = rx_usable & rx_known_q & (~ctl_rx_good | ((rx_diff != 8'd0) & ~rx_diff[7]));

  // sequence numbers and window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_known_q <= 1'b0;
      quiet_q <= 1'b1;
      base_q <= 8'd0;
      next_q <= 8'd0;
      fill_q <= 8'd0;
      send_q <= 8'd0;
    end else if (seq_load) begin
      tx_known_q <= 1'b1;
      quiet_q <= 1'b0;
      base_q <= seq_init_next;
      next_q <= seq_init_next;
      fill_q <= seq_init_next;
      send_q <= seq_init_next;
    end else begin
      if (quiet_end) begin
        quiet_q <= 1'b0;
      end
      if (ack_learn) begin
        tx_known_q <= 1'b1;
        base_q <= ack_base;
        next_q <= ack_base;
        fill_q <= ack_base;
        send_q <= ack_base;
      end else begin
        next_q <= next_started;
        if (copy_complete) begin
          fill_q <= fill_q + 8'd1;
        end
        if (ack_apply) begin
          base_q <= ack_base;
        end
        if (ack_apply & ack_is_nak) begin
          send_q <= ack_base;
        end else if (ack_apply & ((send_started - base_q) < (ack_base - base_q))) begin
          send_q <= ack_base;
        end else if (timeout_fire) begin
          send_q <= base_q;
        end else begin
          send_q <= send_started;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_q <= 16'd0;
    end else if (seq_load | quiet_end) begin
      timer_q <= 16'd0;
    end else if (quiet_q) begin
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
    end else if (seq_load) begin
      entry_valid_q <= '0;
      alloc_index_q <= '0;
    end else begin
      for (int i = 0; i < REPLAY_WINDOW; i++) begin
        if (copy_complete & (alloc_index_q == INDEX_BITS'(i))) begin
          entry_valid_q[i] <= 1'b1;
        end else if (ack_apply & release_entry[i]) begin
          entry_valid_q[i] <= 1'b0;
        end
      end
      if (copy_complete) begin
        alloc_index_q <= (alloc_index_q == LAST_INDEX) ? '0 : alloc_index_q + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < REPLAY_WINDOW; i++) begin : g_entry
    logic       entry_clk;
    logic       entry_load;
    logic [7:0] seq_q;
    logic [5:0] count_q;
    logic       first_q;
    logic       last_q;

    assign entry_load = copy_complete & (alloc_index_q == INDEX_BITS'(i));

    pkt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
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
        count_q <= copy_count_q;
        first_q <= copy_first_q;
        last_q <= copy_last_q;
      end
    end

    assign entry_seq[i] = seq_q;
    assign entry_count[i] = count_q;
    assign entry_first[i] = first_q;
    assign entry_last[i] = last_q;
  end

  // copy engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_active_q <= 1'b0;
      copy_word_q <= 4'd0;
      copy_last_word_q <= 4'd0;
      copy_count_q <= 6'd0;
      copy_first_q <= 1'b0;
      copy_last_q <= 1'b0;
    end else if (seq_load) begin
      copy_active_q <= 1'b0;
      copy_word_q <= 4'd0;
    end else if (copy_begin) begin
      copy_active_q <= 1'b1;
      copy_word_q <= 4'd0;
      copy_last_word_q <= copy_count[5:2];
      copy_count_q <= copy_count;
      copy_first_q <= copy_first;
      copy_last_q <= copy_last;
    end else if (copy_rd_en) begin
      copy_word_q <= copy_word_q + 4'd1;
      if (copy_word_q == copy_last_word_q) begin
        copy_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_read_valid_q <= 1'b0;
      copy_read_word_q <= 4'd0;
      copy_read_end_q <= 1'b0;
      copy_data_valid_q <= 1'b0;
      copy_data_word_q <= 4'd0;
      copy_data_end_q <= 1'b0;
      copy_write_end_q <= 1'b0;
    end else begin
      copy_read_valid_q <= copy_rd_en;
      copy_read_word_q <= copy_word_q;
      copy_read_end_q <= copy_word_q == copy_last_word_q;
      copy_data_valid_q <= copy_read_valid_q & ~seq_load;
      copy_data_word_q <= copy_read_word_q;
      copy_data_end_q <= copy_read_end_q;
      copy_write_end_q <= copy_data_valid_q & copy_data_end_q & ~seq_load;
    end
  end

  // transmission reads, delayed two cycles so that a copy decided in the
  // cycle of the request reaches the macros in the same cycle as the read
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
    assign write_here = copy_data_valid_q & ~seq_load & (copy_macro == 2'(m));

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
          store_addr_q[m] <= {fill_q[5:2], copy_data_word_q};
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

  // the copy decision keeps a copy write off the macro of a transmission read
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_delay2_valid_q & copy_data_valid_q & (read_delay2_slot_q[1:0] == copy_macro)));
    end
  end

  // offer, withdrawn for a cycle after anything that moves the send pointer
  logic [5:0] match_count;
  logic       match_first;
  logic       match_last;

  always_comb begin
    match_count = 6'd0;
    match_first = 1'b0;
    match_last = 1'b0;
    for (int i = 0; i < REPLAY_WINDOW; i++) begin
      match_count = match_count | (send_match[i] ? entry_count[i] : 6'd0);
      match_first = match_first | (send_match[i] & entry_first[i]);
      match_last = match_last | (send_match[i] & entry_last[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
      offer_seq_q <= 8'd0;
      offer_count_q <= 6'd0;
      offer_first_q <= 1'b0;
      offer_last_q <= 1'b0;
    end else begin
      offer_valid_q <= tx_known_q & (send_q != fill_q) & ~tx_start & ~ack_apply & ~timeout_fire & ~copy_complete & ~seq_load;
      offer_seq_q <= send_q;
      offer_count_q <= match_count;
      offer_first_q <= match_first;
      offer_last_q <= match_last;
    end
  end

  // receive sequence and the acknowledge owed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_known_q <= 1'b0;
      expect_q <= 8'd0;
      ack_owed_q <= 1'b0;
      nak_owed_q <= 1'b0;
    end else if (seq_load) begin
      rx_known_q <= 1'b1;
      expect_q <= seq_init_expect;
      ack_owed_q <= 1'b1;
      nak_owed_q <= 1'b0;
    end else begin
      if (ctl_rx_accept) begin
        rx_known_q <= 1'b1;
        expect_q <= ctl_rx_seq + 8'd1;
      end
      ack_owed_q <= (ack_owed_q & ~ack_taken) | ctl_rx_accept | rx_duplicate;
      nak_owed_q <= (nak_owed_q & ~ack_taken) | rx_nak;
    end
  end

  // counters 0x29 to 0x2D
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_event_q <= 5'd0;
    end else begin
      count_event_q[0] <= rx_duplicate & ~seq_load;
      count_event_q[1] <= rx_nak & ~seq_load & ~(nak_owed_q & ~ack_taken);
      count_event_q[2] <= ack_ignored;
      count_event_q[3] <= tx_start & ~first_transmission;
      count_event_q[4] <= timeout_fire;
    end
  end

  assign offer_valid = offer_valid_q;
  assign offer_seq = offer_seq_q;
  assign offer_count = offer_count_q;
  assign offer_first = offer_first_q;
  assign offer_last = offer_last_q;

  assign hdr_nak = rx_known_q & nak_owed_q;
  assign hdr_ack = rx_known_q & ~nak_owed_q;
  assign hdr_ack_seq = ~rx_known_q ? 8'd0 : nak_owed_q ? expect_q : expect_q - 8'd1;
  assign ack_owed = rx_known_q & (ack_owed_q | nak_owed_q);

  assign tx_known = tx_known_q;
  assign rx_known = rx_known_q;
  assign outstanding = 7'(next_q - base_q);
  assign next_seq = next_q;
  assign expect_seq = expect_q;
  assign count_event = count_event_q;

endmodule
