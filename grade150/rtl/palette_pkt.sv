module palette_pkt
  import pkt_pkg::*;
#(
  parameter int REPLAY_WINDOW = 16
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  input  logic        pcs_rx_valid,
  input  logic        pcs_rx_sof,
  input  logic [63:0] pcs_rx_data,
  output logic        pcs_tx_valid,
  output logic [31:0] pcs_tx_data,
  input  logic        pcs_tx_ready,

  output logic [63:0] vid0_tdata,
  output logic [7:0]  vid0_tkeep,
  output logic        vid0_tvalid,
  output logic        vid0_tlast,
  output logic        vid0_tuser,
  input  logic        vid0_tready,

  output logic [63:0] vid1_tdata,
  output logic [7:0]  vid1_tkeep,
  output logic        vid1_tvalid,
  output logic        vid1_tlast,
  output logic        vid1_tuser,
  input  logic        vid1_tready,

  output logic [63:0] eth_dn_tdata,
  output logic [7:0]  eth_dn_tkeep,
  output logic        eth_dn_tvalid,
  output logic        eth_dn_tlast,
  input  logic        eth_dn_tready,

  output logic [31:0] ctl_dn_tdata,
  output logic [3:0]  ctl_dn_tkeep,
  output logic        ctl_dn_tvalid,
  output logic        ctl_dn_tlast,
  input  logic        ctl_dn_tready,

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

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic ring_rst_n;
  logic ring_released_core;
  logic core_released_ring;
  logic ring_rst_core_n;
  logic core_rst_ring_n;
  logic core_link_rst_n;
  logic ring_link_rst_n;

  pkt_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  pkt_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // each end of the register handshake takes the other domain's reset as a level through a plain
  // synchronizer and clears synchronously on it. an asynchronous clear from the other domain would
  // reach the handshake while this domain's flops sample it, and tear what they capture. the raw
  // port of the own domain resets each synchronizer, so its level is valid when the logic behind
  // u_core_reset or u_ring_reset leaves reset.
  pkt_sync u_ring_reset_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_ring_n),
    .q     (ring_released_core)
  );

  // released while clk_ring leaves its own reset, so that a command in the first cycle after a
  // ring reset is not failed for a core reset that never happened; a core that is still in reset
  // shows within two edges, before the request is issued
  pkt_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_ring (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (rst_core_n),
    .q     (core_released_ring)
  );

  // in test_mode either port clears both ends directly
  assign ring_rst_core_n = test_mode ? rst_ring_n : ring_released_core;
  assign core_rst_ring_n = test_mode ? rst_core_n : core_released_ring;
  assign core_link_rst_n = test_mode ? (rst_core_n & rst_ring_n) : core_rst_n;
  assign ring_link_rst_n = test_mode ? (rst_ring_n & rst_core_n) : ring_rst_n;

  // scan chains are stitched after synthesis
  assign scan_out = 8'h00;

  // receiver to reassembly
  logic        rx_hdr_valid;
  logic        rx_hdr_mapped;
  logic [1:0]  rx_hdr_stream;
  logic [5:0]  rx_hdr_count;
  logic        rx_hdr_first;
  logic        rx_hdr_last;
  logic [7:0]  rx_hdr_seq;
  logic [3:0]  rx_hdr_for;
  logic [1:0]  rx_video_first;
  logic [1:0]  rx_video_last;
  logic        rx_word_valid;
  logic [2:0]  rx_word_index;
  logic        rx_word_end;
  logic [63:0] rx_word_data;
  logic        rx_check_valid;
  logic        rx_check_ok;
  logic [1:0]  rx_video_check_valid;
  logic [1:0]  rx_video_check_ok;
  logic [1:0]  rx_video_check_truncated;

  // slot tables
  logic       slot_wr_en;
  logic [5:0] slot_wr_index;
  logic [3:0] slot_wr_data;
  logic       swap_req;
  logic       swap_pending;
  logic       active_bank;
  logic [5:0] slot_rd_index;
  logic [3:0] slot_rd_shadow;
  logic [3:0] slot_rd_active;

  // acknowledge and receive sequence
  logic       ack_event;
  logic       ack_is_nak;
  logic [7:0] ack_seq;
  logic       rx_link_request;
  logic       rx_link_answer;
  logic [7:0] rx_link_seq;
  logic       ctl_rx_done;
  logic [7:0] ctl_rx_seq;
  logic       ctl_rx_first;
  logic       ctl_rx_good;
  logic       ctl_rx_accept;
  logic       ctl_delivered;

  // reassembly to egress
  logic [3:0]       buf_rd_en;
  logic [3:0][7:0]  buf_rd_addr;
  logic [3:0][63:0] buf_rd_data;
  logic [3:0][5:0]  buf_release;
  logic [1:0][5:0]  vid_wr_slot;
  logic [1:0][2:0]  vid_wr_word;
  logic [5:0]       eth_commit;
  logic [5:0]       ctl_commit;
  logic [1:0][5:0]  vid_wr_slot_ended;
  logic [1:0]       vid_wr_slot_extra;
  logic [1:0][2:0]  vid_wr_word_next;
  logic [5:0]       eth_commit_next;
  logic [5:0]       ctl_commit_next;
  logic [3:0][4:0]  desc_rd_slot;
  desc_t [3:0]      desc_next_same;
  desc_t [3:0]      desc_next_ahead;

  // configuration and status
  logic        seq_load;
  logic [7:0]  seq_init_next;
  logic [7:0]  seq_init_expect;
  logic [15:0] replay_timeout;
  logic        tx_known;
  logic        rx_known;
  logic [6:0]  outstanding;
  logic [7:0]  next_seq;
  logic [7:0]  expect_seq;
  logic [31:0] up_schedule;
  logic [14:0] count_event;

  // replay manager and upstream builder
  logic        copy_avail;
  logic [5:0]  copy_count;
  logic        copy_first;
  logic        copy_last;
  logic        copy_rd_en;
  logic [3:0]  copy_rd_word;
  logic [31:0] copy_rd_data;
  logic        copy_done;
  logic        offer_valid;
  logic [7:0]  offer_seq;
  logic [5:0]  offer_count;
  logic        offer_first;
  logic        offer_last;
  logic        tx_start;
  logic        tx_rd_en;
  logic [3:0]  tx_rd_word;
  logic        tx_rd_last;
  logic [31:0] tx_rd_data;
  logic        hdr_ack;
  logic        hdr_nak;
  logic [7:0]  hdr_ack_seq;
  logic        ack_owed;
  logic        ack_taken;
  logic        link_request;
  logic        link_answer;
  logic [7:0]  link_base;
  logic [7:0]  link_expect;
  logic        link_taken;

  // register handshake
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;

  // downstream
  pkt_rx u_rx (
    .clk                      (clk_core),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .pcs_rx_valid             (pcs_rx_valid),
    .pcs_rx_sof               (pcs_rx_sof),
    .pcs_rx_data              (pcs_rx_data),
    .slot_wr_en               (slot_wr_en),
    .slot_wr_index            (slot_wr_index),
    .slot_wr_data             (slot_wr_data),
    .swap_req                 (swap_req),
    .swap_pending             (swap_pending),
    .active_bank              (active_bank),
    .slot_rd_index            (slot_rd_index),
    .slot_rd_shadow           (slot_rd_shadow),
    .slot_rd_active           (slot_rd_active),
    .ack_event                (ack_event),
    .ack_is_nak               (ack_is_nak),
    .ack_seq                  (ack_seq),
    .rx_link_request          (rx_link_request),
    .rx_link_answer           (rx_link_answer),
    .rx_link_seq              (rx_link_seq),
    .rx_hdr_valid             (rx_hdr_valid),
    .rx_hdr_mapped            (rx_hdr_mapped),
    .rx_hdr_stream            (rx_hdr_stream),
    .rx_hdr_count             (rx_hdr_count),
    .rx_hdr_first             (rx_hdr_first),
    .rx_hdr_last              (rx_hdr_last),
    .rx_hdr_seq               (rx_hdr_seq),
    .rx_hdr_for               (rx_hdr_for),
    .rx_video_first           (rx_video_first),
    .rx_video_last            (rx_video_last),
    .rx_word_valid            (rx_word_valid),
    .rx_word_index            (rx_word_index),
    .rx_word_end              (rx_word_end),
    .rx_word_data             (rx_word_data),
    .rx_check_valid           (rx_check_valid),
    .rx_check_ok              (rx_check_ok),
    .rx_video_check_valid     (rx_video_check_valid),
    .rx_video_check_ok        (rx_video_check_ok),
    .rx_video_check_truncated (rx_video_check_truncated),
    .count_event              (count_event[3:0])
  );

  pkt_reasm u_reasm (
    .clk                      (clk_core),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .rx_hdr_valid             (rx_hdr_valid),
    .rx_hdr_mapped            (rx_hdr_mapped),
    .rx_hdr_stream            (rx_hdr_stream),
    .rx_hdr_count             (rx_hdr_count),
    .rx_hdr_first             (rx_hdr_first),
    .rx_hdr_last              (rx_hdr_last),
    .rx_hdr_seq               (rx_hdr_seq),
    .rx_hdr_for               (rx_hdr_for),
    .rx_video_first           (rx_video_first),
    .rx_video_last            (rx_video_last),
    .rx_word_valid            (rx_word_valid),
    .rx_word_index            (rx_word_index),
    .rx_word_end              (rx_word_end),
    .rx_word_data             (rx_word_data),
    .rx_check_valid           (rx_check_valid),
    .rx_check_ok              (rx_check_ok),
    .rx_video_check_valid     (rx_video_check_valid),
    .rx_video_check_ok        (rx_video_check_ok),
    .rx_video_check_truncated (rx_video_check_truncated),
    .ctl_rx_done              (ctl_rx_done),
    .ctl_rx_seq               (ctl_rx_seq),
    .ctl_rx_first             (ctl_rx_first),
    .ctl_rx_good              (ctl_rx_good),
    .ctl_rx_accept            (ctl_rx_accept),
    .buf_rd_en                (buf_rd_en),
    .buf_rd_addr              (buf_rd_addr),
    .buf_rd_data              (buf_rd_data),
    .buf_release              (buf_release),
    .vid_wr_slot              (vid_wr_slot),
    .vid_wr_word              (vid_wr_word),
    .eth_commit               (eth_commit),
    .ctl_commit               (ctl_commit),
    .vid_wr_slot_ended        (vid_wr_slot_ended),
    .vid_wr_slot_extra        (vid_wr_slot_extra),
    .vid_wr_word_next         (vid_wr_word_next),
    .eth_commit_next          (eth_commit_next),
    .ctl_commit_next          (ctl_commit_next),
    .desc_rd_slot             (desc_rd_slot),
    .desc_next_same           (desc_next_same),
    .desc_next_ahead          (desc_next_ahead),
    .count_event              (count_event[8:4])
  );

  pkt_egress u_egress (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .vid0_tdata        (vid0_tdata),
    .vid0_tkeep        (vid0_tkeep),
    .vid0_tvalid       (vid0_tvalid),
    .vid0_tlast        (vid0_tlast),
    .vid0_tuser        (vid0_tuser),
    .vid0_tready       (vid0_tready),
    .vid1_tdata        (vid1_tdata),
    .vid1_tkeep        (vid1_tkeep),
    .vid1_tvalid       (vid1_tvalid),
    .vid1_tlast        (vid1_tlast),
    .vid1_tuser        (vid1_tuser),
    .vid1_tready       (vid1_tready),
    .eth_dn_tdata      (eth_dn_tdata),
    .eth_dn_tkeep      (eth_dn_tkeep),
    .eth_dn_tvalid     (eth_dn_tvalid),
    .eth_dn_tlast      (eth_dn_tlast),
    .eth_dn_tready     (eth_dn_tready),
    .ctl_dn_tdata      (ctl_dn_tdata),
    .ctl_dn_tkeep      (ctl_dn_tkeep),
    .ctl_dn_tvalid     (ctl_dn_tvalid),
    .ctl_dn_tlast      (ctl_dn_tlast),
    .ctl_dn_tready     (ctl_dn_tready),
    .ctl_delivered     (ctl_delivered),
    .buf_rd_en         (buf_rd_en),
    .buf_rd_addr       (buf_rd_addr),
    .buf_rd_data       (buf_rd_data),
    .buf_release       (buf_release),
    .vid_wr_slot       (vid_wr_slot),
    .vid_wr_word       (vid_wr_word),
    .eth_commit        (eth_commit),
    .ctl_commit        (ctl_commit),
    .vid_wr_slot_ended (vid_wr_slot_ended),
    .vid_wr_slot_extra (vid_wr_slot_extra),
    .vid_wr_word_next  (vid_wr_word_next),
    .eth_commit_next   (eth_commit_next),
    .ctl_commit_next   (ctl_commit_next),
    .desc_rd_slot      (desc_rd_slot),
    .desc_next_same    (desc_next_same),
    .desc_next_ahead   (desc_next_ahead)
  );

  // upstream
  pkt_up u_up (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .eth_up_tdata  (eth_up_tdata),
    .eth_up_tkeep  (eth_up_tkeep),
    .eth_up_tvalid (eth_up_tvalid),
    .eth_up_tlast  (eth_up_tlast),
    .eth_up_tready (eth_up_tready),
    .ctl_up_tdata  (ctl_up_tdata),
    .ctl_up_tkeep  (ctl_up_tkeep),
    .ctl_up_tvalid (ctl_up_tvalid),
    .ctl_up_tlast  (ctl_up_tlast),
    .ctl_up_tready (ctl_up_tready),
    .pcs_tx_valid  (pcs_tx_valid),
    .pcs_tx_data   (pcs_tx_data),
    .pcs_tx_ready  (pcs_tx_ready),
    .up_schedule   (up_schedule),
    .count_event   (count_event[14]),
    .copy_avail    (copy_avail),
    .copy_count    (copy_count),
    .copy_first    (copy_first),
    .copy_last     (copy_last),
    .copy_rd_en    (copy_rd_en),
    .copy_rd_word  (copy_rd_word),
    .copy_rd_data  (copy_rd_data),
    .copy_done     (copy_done),
    .offer_valid   (offer_valid),
    .offer_seq     (offer_seq),
    .offer_count   (offer_count),
    .offer_first   (offer_first),
    .offer_last    (offer_last),
    .tx_start      (tx_start),
    .tx_rd_en      (tx_rd_en),
    .tx_rd_word    (tx_rd_word),
    .tx_rd_last    (tx_rd_last),
    .tx_rd_data    (tx_rd_data),
    .hdr_ack       (hdr_ack),
    .hdr_nak       (hdr_nak),
    .hdr_ack_seq   (hdr_ack_seq),
    .ack_owed      (ack_owed),
    .ack_taken     (ack_taken),
    .link_request  (link_request),
    .link_answer   (link_answer),
    .link_base     (link_base),
    .link_expect   (link_expect),
    .link_taken    (link_taken)
  );

  pkt_replay #(
    .REPLAY_WINDOW (REPLAY_WINDOW)
  ) u_replay (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ack_event       (ack_event),
    .ack_is_nak      (ack_is_nak),
    .ack_seq         (ack_seq),
    .rx_link_request (rx_link_request),
    .rx_link_answer  (rx_link_answer),
    .rx_link_seq     (rx_link_seq),
    .ctl_rx_done     (ctl_rx_done),
    .ctl_rx_seq      (ctl_rx_seq),
    .ctl_rx_first    (ctl_rx_first),
    .ctl_rx_good     (ctl_rx_good),
    .ctl_rx_accept   (ctl_rx_accept),
    .ctl_delivered   (ctl_delivered),
    .seq_load        (seq_load),
    .seq_init_next   (seq_init_next),
    .seq_init_expect (seq_init_expect),
    .replay_timeout  (replay_timeout),
    .tx_known        (tx_known),
    .rx_known        (rx_known),
    .outstanding     (outstanding),
    .next_seq        (next_seq),
    .expect_seq      (expect_seq),
    .count_event     (count_event[13:9]),
    .copy_avail      (copy_avail),
    .copy_count      (copy_count),
    .copy_first      (copy_first),
    .copy_last       (copy_last),
    .copy_rd_en      (copy_rd_en),
    .copy_rd_word    (copy_rd_word),
    .copy_rd_data    (copy_rd_data),
    .copy_done       (copy_done),
    .offer_valid     (offer_valid),
    .offer_seq       (offer_seq),
    .offer_count     (offer_count),
    .offer_first     (offer_first),
    .offer_last      (offer_last),
    .tx_start        (tx_start),
    .tx_rd_en        (tx_rd_en),
    .tx_rd_word      (tx_rd_word),
    .tx_rd_last      (tx_rd_last),
    .tx_rd_data      (tx_rd_data),
    .hdr_ack         (hdr_ack),
    .hdr_nak         (hdr_nak),
    .hdr_ack_seq     (hdr_ack_seq),
    .ack_owed        (ack_owed),
    .ack_taken       (ack_taken),
    .link_request    (link_request),
    .link_answer     (link_answer),
    .link_base       (link_base),
    .link_expect     (link_expect),
    .link_taken      (link_taken)
  );

  // register ring and register file
  pkt_ring u_ring (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .link_rst_n     (ring_link_rst_n),
    .core_rst_n     (core_rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata)
  );

  pkt_regs u_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .link_rst_n      (core_link_rst_n),
    .ring_rst_n      (ring_rst_core_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata),
    .slot_wr_en      (slot_wr_en),
    .slot_wr_index   (slot_wr_index),
    .slot_wr_data    (slot_wr_data),
    .swap_req        (swap_req),
    .swap_pending    (swap_pending),
    .active_bank     (active_bank),
    .slot_rd_index   (slot_rd_index),
    .slot_rd_shadow  (slot_rd_shadow),
    .slot_rd_active  (slot_rd_active),
    .seq_load        (seq_load),
    .seq_init_next   (seq_init_next),
    .seq_init_expect (seq_init_expect),
    .replay_timeout  (replay_timeout),
    .tx_known        (tx_known),
    .rx_known        (rx_known),
    .outstanding     (outstanding),
    .next_seq        (next_seq),
    .expect_seq      (expect_seq),
    .up_schedule     (up_schedule),
    .count_event     (count_event)
  );

endmodule
