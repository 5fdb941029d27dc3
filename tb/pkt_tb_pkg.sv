`timescale 1ns/1ps

package pkt_tb_pkg;

  // case file ops (see tests/cases/gen_cases.py)
  localparam logic [7:0] OP_IDLE = 8'h01;
  localparam logic [7:0] OP_CONTAINER = 8'h02;
  localparam logic [7:0] OP_SOF = 8'h03;
  localparam logic [7:0] OP_READY = 8'h04;
  localparam logic [7:0] OP_WAIT_DRAIN = 8'h05;
  localparam logic [7:0] OP_WAIT_NAK = 8'h06;
  localparam logic [7:0] OP_RING = 8'h07;
  localparam logic [7:0] OP_RING_WAIT = 8'h08;
  localparam logic [7:0] OP_COUNTERS = 8'h09;
  localparam logic [7:0] OP_COUNTER_VALUE = 8'h0A;
  localparam logic [7:0] OP_CORE_RESET = 8'h0B;
  localparam logic [7:0] OP_RING_RESET = 8'h0C;
  localparam logic [7:0] OP_FAREND = 8'h0D;
  localparam logic [7:0] OP_INGRESS = 8'h0E;
  localparam logic [7:0] OP_WAIT_UP_QUIET = 8'h0F;
  localparam logic [7:0] OP_LATENCY = 8'h10;
  localparam logic [7:0] OP_MARK = 8'h11;
  localparam logic [7:0] OP_FIGURE_START = 8'h12;
  localparam logic [7:0] OP_FIGURE_STOP = 8'h13;
  localparam logic [7:0] OP_SCHEDULE_STRICT = 8'h14;
  localparam logic [7:0] OP_REPLAY = 8'h15;
  localparam logic [7:0] OP_WATCHDOG = 8'h16;
  localparam logic [7:0] OP_NEXT = 8'h17;
  localparam logic [7:0] OP_SCAN_RESETS = 8'h18;
  localparam logic [7:0] OP_LINK = 8'h19;
  localparam logic [7:0] OP_ACK_DELIVERED = 8'h1A;
  localparam logic [7:0] OP_WAIT_RELEASE = 8'h1B;
  localparam logic [7:0] OP_END = 8'h1F;
  localparam logic [7:0] OP_ETH_MESSAGE = 8'h40;
  localparam logic [7:0] OP_CTL_MESSAGE = 8'h41;
  localparam logic [7:0] OP_ETH_MARKER = 8'h48;
  localparam logic [7:0] OP_CTL_MARKER = 8'h49;
  localparam logic [7:0] OP_DELIVERY = 8'h50;
  localparam logic [7:0] OP_DELIVERY_MARKER = 8'h58;
  localparam logic [7:0] OP_UP_ETH = 8'h60;
  localparam logic [7:0] OP_UP_CTL = 8'h61;
  localparam logic [7:0] OP_UP_ETH_MARKER = 8'h68;
  localparam logic [7:0] OP_UP_CTL_MARKER = 8'h69;
  localparam logic [7:0] OP_CHECK_MIX = 8'h70;
  localparam logic [7:0] OP_CHECK_CRC = 8'h71;

  // ring command flags
  localparam int RING_CHECK_DATA = 8;
  localparam int RING_STATUS_RACE = 9;
  localparam int RING_ALTERNATIVE = 10;
  localparam int RING_ABANDON = 11;
  localparam int RING_RAW = 12;
  localparam int RING_EXTRA_BYTES = 13;
  localparam int RING_GAPS = 14;
  localparam int RING_PROBE = 15;
  localparam int RING_BENCH_VALUE = 16;
  localparam int RING_ANY_TIME = 17;
  localparam int RING_BACK_TO_BACK = 18;
  localparam int RING_MAY_ABANDON = 19;
  localparam int RING_AFTER_RACE = 20;
  localparam int RING_CORE_PHASE = 21;

  // replay scenarios
  localparam int REPLAY_LEARN_CHECK = 1;
  localparam int REPLAY_WINDOW_FULL = 2;
  localparam int REPLAY_TIMEOUT = 3;
  localparam int REPLAY_ROUND_TRIP = 4;
  localparam int REPLAY_BOUNDARY = 5;
  localparam int REPLAY_NAK_SERIES = 6;
  localparam int REPLAY_RATE = 7;
  localparam int REPLAY_INGRESS_FULL = 8;
  localparam int REPLAY_WAIT_NEW = 9;
  localparam int REPLAY_STATUS = 10;
  localparam int REPLAY_WAIT_KNOWN = 11;
  localparam int REPLAY_QUIET_END = 13;

  // far-end link actions
  localparam int LINK_ANSWER = 1;
  localparam int LINK_REQUEST = 2;
  localparam int LINK_UNASKED = 3;
  localparam int LINK_HELD_REQUESTS = 4;
  localparam int LINK_HOLD_ANSWER = 5;

  localparam logic [31:0] ID_VALUE = 32'h504B5401;
  localparam logic [31:0] BAD_CRC_MASK = 32'h0001_0000;
  localparam logic [5:0] CARRIER_SLOT = 6'd63;

  // shared with the reference model (mix64 there)
  function automatic logic [63:0] mix64(input logic [31:0] a, input logic [31:0] b);
    logic [63:0] x;
    x = {a, b} + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [63:0] payload_word(input int container_id, input int index);
    return mix64(container_id, index);
  endfunction

  function automatic logic [31:0] message_word(input int message_id, input int index);
    logic [63:0] x;
    x = mix64(32'h10000 | message_id, index);
    return x[31:0];
  endfunction

  // crc-32, reflected, one byte at a time
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] c;
    c = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++) begin
      c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    end
    return c;
  endfunction

  function automatic logic [31:0] crc_word64(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) begin
      c = crc_byte(c, word[8 * i +: 8]);
    end
    return c;
  endfunction

  function automatic logic [31:0] crc_word32(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 4; i++) begin
      c = crc_byte(c, word[8 * i +: 8]);
    end
    return c;
  endfunction

  function automatic logic [63:0] byte_mask64(input int nbytes);
    logic [63:0] m;
    m = '0;
    for (int i = 0; i < 8; i++) begin
      if (i < nbytes) m[8 * i +: 8] = 8'hFF;
    end
    return m;
  endfunction

  function automatic int popcount9(input logic [8:0] bits);
    int n;
    n = 0;
    for (int i = 0; i < 9; i++) n += int'(bits[i]);
    return n;
  endfunction

  // 8-bit serial-number distance, b minus a
  function automatic int seq_distance(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] d;
    d = b - a;
    return int'(d);
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
