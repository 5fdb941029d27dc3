module pkt_up_ingress #(
  parameter int ADDR_BITS = 9,
  parameter int DESC_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [31:0]          s_tdata,
  input  logic [3:0]           s_tkeep,
  input  logic                 s_tvalid,
  input  logic                 s_tlast,
  output logic                 s_tready,

  output logic                 wr_valid,
  output logic [ADDR_BITS-1:0] wr_addr,
  output logic [31:0]          wr_data,
  input  logic                 wr_accept,
  output logic [3:0]           wr_words,

  output logic                 head_valid,
  output logic [ADDR_BITS-1:0] head_addr,
  output logic [5:0]           head_count,
  output logic                 head_first,
  output logic                 head_last,
  input  logic                 head_pop,

  input  logic                 release_en,
  input  logic [3:0]           release_last_word
);

  localparam int WORDS = 1 << ADDR_BITS;
  localparam int DESCS = 1 << DESC_BITS;

  // two-beat skid buffer behind the registered tready
  logic        tready_q;
  logic [1:0]  skid_count_q;
  logic [31:0] skid_data_q [2];
  logic [3:0]  skid_keep_q [2];
  logic        skid_last_q [2];
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count_next;
  logic [1:0]  skid_kept;
  logic        skid_head_load;

  logic [1:0]  skid_pushed;

  // tvalid comes late from the north pins, so the next count and tready are
  // formed for both values of it and tvalid picks one last
  assign skid_push = s_tvalid & tready_q;
  assign skid_pop = wr_valid & wr_accept;
  assign skid_kept = skid_count_q - {1'b0, skid_pop};
  assign skid_pushed = skid_kept + 2'd1;
  assign skid_count_next = skid_push ? skid_pushed : skid_kept;

  // tvalid reaches the beat registers only as their enable. the head takes the
  // port when nothing is kept, else the second beat, and an emptied head holds
  assign skid_head_load = (skid_push & (skid_kept == 2'd0)) | (skid_pop & (skid_kept != 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      skid_count_q <= 2'd0;
      skid_data_q[0] <= 32'd0;
      skid_data_q[1] <= 32'd0;
      skid_keep_q[0] <= 4'd0;
      skid_keep_q[1] <= 4'd0;
      skid_last_q[0] <= 1'b0;
      skid_last_q[1] <= 1'b0;
    end else begin
      tready_q <= skid_push ? (skid_pushed != 2'd2) : (skid_kept != 2'd2);
      skid_count_q <= skid_count_next;
      if (skid_head_load) begin
        skid_data_q[0] <= (skid_kept == 2'd0) ? s_tdata : skid_data_q[1];
        skid_keep_q[0] <= (skid_kept == 2'd0) ? s_tkeep : skid_keep_q[1];
        skid_last_q[0] <= (skid_kept == 2'd0) ? s_tlast : skid_last_q[1];
      end
      if (skid_push & (skid_kept == 2'd1)) begin
        skid_data_q[1] <= s_tdata;
        skid_keep_q[1] <= s_tkeep;
        skid_last_q[1] <= s_tlast;
      end
    end
  end

  // a last beat counts its bytes from byte 0 up to its highest kept byte, at
  // least one; bytes above the count are written as zero
  logic [2:0]  beat_bytes;
  logic [31:0] beat_mask;

  always_comb begin
    if (!skid_last_q[0] | skid_keep_q[0][3]) begin
      beat_bytes = 3'd4;
      beat_mask = 32'hFFFFFFFF;
    end else if (skid_keep_q[0][2]) begin
      beat_bytes = 3'd3;
      beat_mask = 32'h00FFFFFF;
    end else if (skid_keep_q[0][1]) begin
      beat_bytes = 3'd2;
      beat_mask = 32'h0000FFFF;
    end else begin
      beat_bytes = 3'd1;
      beat_mask = 32'h000000FF;
    end
  end

  // word ring and container descriptors
  logic [ADDR_BITS:0] write_addr_q;
  logic [ADDR_BITS:0] read_addr_q;
  logic [ADDR_BITS:0] free_addr_q;
  logic [DESC_BITS:0] desc_write_q;
  logic [DESC_BITS:0] desc_head_q;
  logic [DESC_BITS:0] desc_free_q;
  logic [3:0]         word_q;
  logic [6:0]         bytes_q;
  logic               message_first_q;
  logic               words_room;
  logic               desc_room;
  logic [6:0]         bytes_total;
  logic               close;

  assign words_room = (write_addr_q - free_addr_q) != (ADDR_BITS + 1)'(WORDS);
  assign desc_room = (desc_write_q - desc_free_q) != (DESC_BITS + 1)'(DESCS);
  assign wr_valid = (skid_count_q != 2'd0) & words_room & desc_room;
  assign wr_addr = write_addr_q[ADDR_BITS-1:0];
  assign wr_data = skid_data_q[0] & beat_mask;
  assign wr_words = word_q;

  assign bytes_total = bytes_q + {4'd0, beat_bytes};
  assign close = skid_last_q[0] | (word_q == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= '0;
      desc_write_q <= '0;
      word_q <= 4'd0;
      bytes_q <= 7'd0;
      message_first_q <= 1'b1;
    end else if (skid_pop) begin
      write_addr_q <= write_addr_q + 1'b1;
      if (close) begin
        desc_write_q <= desc_write_q + 1'b1;
        word_q <= 4'd0;
        bytes_q <= 7'd0;
        message_first_q <= skid_last_q[0];
      end else begin
        word_q <= word_q + 4'd1;
        bytes_q <= bytes_total;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_head_q <= '0;
      read_addr_q <= '0;
      desc_free_q <= '0;
      free_addr_q <= '0;
    end else begin
      if (head_pop) begin
        desc_head_q <= desc_head_q + 1'b1;
        read_addr_q <= read_addr_q + (ADDR_BITS + 1)'(head_count[5:2]) + 1'b1;
      end
      if (release_en) begin
        desc_free_q <= desc_free_q + 1'b1;
        free_addr_q <= free_addr_q + (ADDR_BITS + 1)'(release_last_word) + 1'b1;
      end
    end
  end

  // descriptors on gated clocks, held open in reset so that they clear
  logic [5:0]       desc_count [DESCS];
  logic [DESCS-1:0] desc_first;
  logic [DESCS-1:0] desc_last;
  logic [5:0]       close_count;

  assign close_count = 6'(bytes_total - 7'd1);

  for (genvar i = 0; i < DESCS; i++) begin : g_desc
    logic       desc_clk;
    logic       desc_load;
    logic [5:0] count_q;
    logic       first_q;
    logic       last_q;

    assign desc_load = skid_pop & close & (desc_write_q[DESC_BITS-1:0] == DESC_BITS'(i));

    pkt_clock_gate u_gate (
      .clk         (clk),
      .enable      (desc_load | ~rst_n),
      .test_enable (scan_en),
      .gclk        (desc_clk)
    );

    always_ff @(posedge desc_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= 6'd0;
        first_q <= 1'b0;
        last_q <= 1'b0;
      end else begin
        count_q <= close_count;
        first_q <= message_first_q;
        last_q <= skid_last_q[0];
      end
    end

    assign desc_count[i] = count_q;
    assign desc_first[i] = first_q;
    assign desc_last[i] = last_q;
  end

  assign head_valid = desc_head_q != desc_write_q;
  assign head_addr = read_addr_q[ADDR_BITS-1:0];
  assign head_count = desc_count[desc_head_q[DESC_BITS-1:0]];
  assign head_first = desc_first[desc_head_q[DESC_BITS-1:0]];
  assign head_last = desc_last[desc_head_q[DESC_BITS-1:0]];
  assign s_tready = tready_q;

endmodule
