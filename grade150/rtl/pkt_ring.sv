module pkt_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        core_rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  localparam logic [7:0] CMD_READ = 8'h52;
  localparam logic [7:0] CMD_WRITE = 8'h57;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h02;

  typedef enum logic [3:0] {
    IDLE    = 4'd0,
    ADDRESS = 4'd1,
    DATA    = 4'd2,
    ISSUE   = 4'd3,
    WAIT    = 4'd4,
    SETTLE  = 4'd5,
    CONFIRM = 4'd6,
    RESPOND = 4'd7,
    DRAIN   = 4'd8,
    CLOSE   = 4'd9
  } state_t;

  state_t      state;
  logic        in_valid;
  logic [7:0]  in_data;
  logic        is_command;
  logic [1:0]  data_index;
  logic [2:0]  resp_remaining;
  logic [39:0] resp_shift;
  logic        ack_sync;
  logic        ack_seen;
  logic        ack_event;
  logic        ack_taken;
  logic        resp_capture;
  logic        core_ready;
  logic        request_failed;
  logic        core_error;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= 8'h00;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  assign is_command = (in_data == CMD_READ) || (in_data == CMD_WRITE);

  // core reset state, registered beside the input register, so that a command
  // byte carries the state of its edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_rst_n;
    end
  end

  // a request fails if the core was in reset when its command byte was taken,
  // or entered reset at any time before the response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_failed <= 1'b0;
    end else if (state == IDLE) begin
      request_failed <= !core_ready;
    end else begin
      request_failed <= request_failed | !core_ready | !core_rst_n;
    end
  end

  assign core_error = ((state == WAIT) || (state == SETTLE) || (state == CONFIRM)) && (request_failed || !core_ready || !core_rst_n);

  // frame and response sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_write <= 1'b0;
      reg_addr <= 8'h00;
      data_index <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid && is_command) begin
            reg_write <= (in_data == CMD_WRITE);
            state <= ADDRESS;
          end
        end
        ADDRESS: begin
          if (in_valid) begin
            reg_addr <= in_data;
            data_index <= 2'd0;
            if (reg_write) begin
              state <= DATA;
            end else begin
              state <= ISSUE;
            end
          end
        end
        DATA: begin
          if (in_valid) begin
            data_index <= data_index + 2'd1;
            if (data_index == 2'd3) begin
              state <= ISSUE;
            end
          end
        end
        ISSUE: begin
          state <= WAIT;
        end
        WAIT: begin
          if (core_error) begin
            state <= RESPOND;
          end else if (ack_taken) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= CONFIRM;
        end
        CONFIRM: begin
          state <= RESPOND;
        end
        RESPOND: begin
          if (resp_remaining == 3'd0) begin
            state <= DRAIN;
          end
        end
        // bytes taken up to the end of the last response byte are ignored
        DRAIN: begin
          state <= CLOSE;
        end
        CLOSE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // write data, low byte first, shifted in at the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_wdata <= 32'h0;
    end else if ((state == DATA) && in_valid) begin
      reg_wdata <= {in_data, reg_wdata[31:8]};
    end
  end

  // request toggle, cleared while the core is in reset
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      reg_req <= 1'b0;
    end else if (!core_rst_n) begin
      reg_req <= 1'b0;
    end else if ((state == ISSUE) && !request_failed && core_ready) begin
      reg_req <= !reg_req;
    end
  end

  // acknowledge toggle
  pkt_sync u_ack_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (reg_ack),
    .q     (ack_sync)
  );

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  assign ack_event = ack_sync ^ ack_seen;
  assign resp_capture = ack_event && (state == WAIT) && !ack_taken;

  // the response is released two cycles after the capture. the core reset port
  // reaches u_core_reset_ring at most one core period after it tears the
  // response lines, so core_rst_n is low by CONFIRM and a torn capture is
  // replaced by 0x02
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_taken <= 1'b0;
    end else begin
      ack_taken <= resp_capture;
    end
  end

  // response bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_shift <= 40'h0;
    end else if (core_error) begin
      resp_shift <= {32'h0, STATUS_CORE_RESET};
    end else if (resp_capture) begin
      resp_shift <= {reg_rdata, 7'h00, reg_error};
    end else if (state == RESPOND) begin
      resp_shift <= {8'h00, resp_shift[39:8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_remaining <= 3'd0;
    end else if ((state == WAIT) || (state == SETTLE) || (state == CONFIRM)) begin
      resp_remaining <= reg_write ? 3'd0 : 3'd4;
    end else if (state == RESPOND) begin
      resp_remaining <= resp_remaining - 3'd1;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= (state == RESPOND);
      ring_out_data <= (state == RESPOND) ? resp_shift[7:0] : 8'h00;
    end
  end

endmodule
