package rxb_pkg;

  localparam int NUM_PROC = 8;
  localparam int NUM_ARR = 2;
  localparam int NUM_EGR = 2;
  localparam int NUM_SRC = NUM_ARR + NUM_PROC;
  localparam int NUM_DST = NUM_PROC + NUM_EGR;
  localparam int BEAT_W = 128;
  localparam int BUCKET_W = 13;
  localparam int ARR_SLOTS = 64;
  localparam int RET_SLOTS = 32;
  localparam int ARR_SLOT_W = 6;
  localparam int RET_SLOT_W = 5;
  localparam int LIMIT_W = 6;
  localparam int COUNT_W = 32;
  localparam int NUM_COUNTERS = 6;
  localparam int TABLE_BANKS = 4;
  localparam int TAG_W = 1 + ARR_SLOT_W;

  // free return slots that only recirculated contexts may take
  localparam int RET_RESERVE = 1;

  // egress skid buffer depth in beats
  localparam int SKID_BEATS = 8;

  // source index: arrival lanes first, then return lanes
  localparam int SRC_ARR0 = 0;
  localparam int SRC_RET0 = NUM_ARR;

  // destination index: dispatch links first, then egress ports
  localparam int DST_DSP0 = 0;
  localparam int DST_EGR0 = NUM_PROC;

  function automatic logic [BUCKET_W-1:0] bucket_of(logic [31:0] flow_hash, logic [31:0] seed);
    logic [31:0] x;
    x = flow_hash ^ seed;
    return x[12:0] ^ x[25:13] ^ {7'b0, x[31:26]};
  endfunction

endpackage
