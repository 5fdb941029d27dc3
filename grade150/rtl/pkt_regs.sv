module pkt_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  output logic        slot_wr_en,
  output logic [5:0]  slot_wr_index,
  output logic [3:0]  slot_wr_data,
  output logic        swap_req,
  input  logic        swap_pending,
  input  logic        active_bank,
  output logic [5:0]  slot_rd_index,
  input  logic [3:0]  slot_rd_shadow,
  input  logic [3:0]  slot_rd_active,

  output logic        seq_load,
  output logic [7:0]  seq_init_next,
  output logic [7:0]  seq_init_expect,
  output logic [15:0] replay_timeout,
  input  logic        tx_known,
  input  logic        rx_known,
  input  logic [6:0]  outstanding,
  input  logic [7:0]  next_seq,
  input  logic [7:0]  expect_seq,

  output logic [31:0] up_schedule,

  input  logic [14:0] count_event
);

  localparam logic [31:0] BLOCK_ID = 32'h504B5401;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0800;
  localparam logic [15:0] TIMEOUT_MIN = 16'd16;
  localparam int COUNTERS = 15;

  logic        req_sync;
  logic        req_seen;
  logic        request_event;
  logic        request_taken;
  logic        access_busy;
  logic [3:0]  access_settle;
  logic        commit;
  logic        read_commit;
  logic        write_commit;
  logic        respond;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;

  logic        sel_id;
  logic        sel_control;
  logic        sel_status;
  logic        sel_seq_init;
  logic        sel_timeout;
  logic        sel_schedule;
  logic        sel_counter;
  logic        sel_shadow;
  logic        sel_active;
  logic        read_ok;
  logic        write_ok;
  logic        access_ok;
  logic [31:0] read_data;
  logic [15:0] counter_read;
  logic [15:0] counter_value [16];

  logic        gate_reset;
  logic [15:0] seq_init;
  logic        seq_init_clk;
  logic        timeout_clk;
  logic        schedule_clk;

  // request toggle
  pkt_sync u_req_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (reg_req),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign request_event = req_sync ^ req_seen;

  // the ring sends no request before the previous response, so an event during an access comes
  // from a ring reset and is dropped
  assign access_busy = (access_settle != 4'd0) | respond;
  assign request_taken = request_event & !access_busy & ring_rst_n;

  // request capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= 8'h00;
      access_wdata <= 32'h0;
    end else if (request_taken) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // the access is performed four cycles after the capture and dropped if the ring reset shows up
  // on the way. the ring reset port reaches u_ring_reset_core at most one core period after it
  // tears the request lines, so ring_rst_n trails a torn capture by three cycles at most, and the
  // commit and everything it drives come from flops of this clock.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      access_settle <= 4'd0;
    end else if (!ring_rst_n) begin
      access_settle <= 4'd0;
    end else begin
      access_settle <= {access_settle[2:0], request_taken};
    end
  end

  assign commit = access_settle[3] & ring_rst_n;

  // address decode
  assign sel_id = (access_addr == 8'h00);
  assign sel_control = (access_addr == 8'h01);
  assign sel_status = (access_addr == 8'h02);
  assign sel_seq_init = (access_addr == 8'h03);
  assign sel_timeout = (access_addr == 8'h04);
  assign sel_schedule = (access_addr == 8'h05);
  assign sel_counter = (access_addr[7:4] == 4'h2) && (access_addr[3:0] != 4'hF);
  assign sel_shadow = (access_addr[7:6] == 2'b01);
  assign sel_active = (access_addr[7:6] == 2'b10);

  assign read_ok = sel_id | sel_control | sel_status | sel_seq_init | sel_timeout | sel_schedule | sel_counter | sel_shadow | sel_active;
  assign write_ok = sel_control | sel_seq_init | sel_timeout | sel_schedule | sel_shadow;
  assign access_ok = access_write ? write_ok : read_ok;

  assign read_commit = commit & !access_write;
  assign write_commit = commit & access_write;

  // read data
  assign counter_value[15] = 16'h0;
  assign counter_read = counter_value[access_addr[3:0]];

  always_comb begin
    read_data = 32'h0;
    if (sel_id) begin
      read_data = BLOCK_ID;
    end
    if (sel_control) begin
      read_data = {31'h0, swap_pending};
    end
    if (sel_status) begin
      read_data = {expect_seq, next_seq, 1'b0, outstanding, 4'h0, rx_known, tx_known, active_bank, swap_pending};
    end
    if (sel_seq_init) begin
      read_data = {16'h0, seq_init};
    end
    if (sel_timeout) begin
      read_data = {16'h0, replay_timeout};
    end
    if (sel_schedule) begin
      read_data = up_schedule;
    end
    if (sel_counter) begin
      read_data = {16'h0, counter_read};
    end
    if (sel_shadow) begin
      read_data = {28'h0, slot_rd_shadow};
    end
    if (sel_active) begin
      read_data = {28'h0, slot_rd_active};
    end
  end

  // response, held until the next request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      respond <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= 32'h0;
    end else begin
      respond <= commit;
      if (commit) begin
        reg_error <= !access_ok;
        reg_rdata <= (access_write || !access_ok) ? 32'h0 : read_data;
      end
    end
  end

  // acknowledge toggle, cleared while the ring is in reset
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      reg_ack <= 1'b0;
    end else if (!ring_rst_n) begin
      reg_ack <= 1'b0;
    end else if (respond) begin
      reg_ack <= !reg_ack;
    end
  end

  // control pulses and slot table access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_req <= 1'b0;
      seq_load <= 1'b0;
      slot_wr_en <= 1'b0;
    end else begin
      swap_req <= write_commit & sel_control & access_wdata[0];
      seq_load <= write_commit & sel_control & access_wdata[1];
      slot_wr_en <= write_commit & sel_shadow;
    end
  end

  assign slot_wr_index = access_addr[5:0];
  assign slot_wr_data = access_wdata[3:0];
  assign slot_rd_index = access_addr[5:0];

  // the gates are held open in reset. a simulation that starts with the reset
  // already low gives these flops no reset edge, so they take it from the clock
  assign gate_reset = !rst_n;

  // configuration registers
  pkt_clock_gate u_seq_init_gate (
    .clk         (clk),
    .enable      ((write_commit & sel_seq_init) | gate_reset),
    .test_enable (scan_en),
    .gclk        (seq_init_clk)
  );

  always_ff @(posedge seq_init_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_init <= 16'h0;
    end else begin
      seq_init <= access_wdata[15:0];
    end
  end

  assign seq_init_next = seq_init[7:0];
  assign seq_init_expect = seq_init[15:8];

  pkt_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      ((write_commit & sel_timeout) | gate_reset),
    .test_enable (scan_en),
    .gclk        (timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_timeout <= TIMEOUT_RESET;
    end else if (access_wdata[15:0] < TIMEOUT_MIN) begin
      replay_timeout <= TIMEOUT_MIN;
    end else begin
      replay_timeout <= access_wdata[15:0];
    end
  end

  pkt_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      ((write_commit & sel_schedule) | gate_reset),
    .test_enable (scan_en),
    .gclk        (schedule_clk)
  );

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_schedule <= 32'hFFFF_FFFF;
    end else begin
      up_schedule <= access_wdata;
    end
  end

  // counters, saturating, cleared by a read; an event in the read cycle leaves 1
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        clear;
    logic        count_clk;
    logic [15:0] count;

    assign clear = read_commit && sel_counter && (access_addr[3:0] == i);

    pkt_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[i] | clear | gate_reset),
      .test_enable (scan_en),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 16'h0;
      end else if (clear) begin
        count <= {15'h0, count_event[i]};
      end else if (count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end

    assign counter_value[i] = count;
  end

endmodule
