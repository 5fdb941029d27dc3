package pkt_pkg;

  // stream numbers, also the buffer pair index (video 0 and 1 use 0 and 1)
  localparam logic [1:0] STREAM_ETH = 2'd2;
  localparam logic [1:0] STREAM_CTL = 2'd3;

  // buffer descriptor, one per container slot
  // the close and cut fields are used by the video streams only. a cut container
  // ended early at a superframe start, and count[5:3] then holds the words that arrived
  typedef struct packed {
    logic       crc_bad;
    logic       crc_known;
    logic       close_after;
    logic       cut;
    logic       close_before;
    logic       damaged;
    logic       null_beat;
    logic       first;
    logic       last;
    logic [5:0] count;
  } desc_t;

  // crc-32 taps for one 64-bit word, byte 0 first
  // the next value of state bit result is the parity of {data, state} under
  // this mask. it is worked out at elaboration so that synthesis sees flat xor trees
  function automatic logic [95:0] crc32_d64_taps(input int result);
    logic [95:0] taps;
    logic [31:0] state;
    logic feedback;
    for (int source = 0; source < 96; source++) begin
      state = (source < 32) ? (32'd1 << source) : 32'd0;
      for (int index = 0; index < 64; index++) begin
        feedback = state[0] ^ (source == index + 32);
        state = (state >> 1) ^ (feedback ? 32'hEDB88320 : 32'd0);
      end
      taps[source] = state[result];
    end
    return taps;
  endfunction

  // tkeep of a last word from its byte count minus one
  function automatic logic [7:0] last_word_keep(input logic [2:0] count_low);
    return 8'hFF >> (3'd7 - count_low);
  endfunction

endpackage
