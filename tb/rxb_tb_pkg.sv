package rxb_tb_pkg;

  typedef logic [127:0] beat_t;
  typedef logic [3:0][127:0] ctx_t;

  localparam int VISIT_CAP = 40;
  localparam int MAX_CONTEXTS = 4096;

  // arrival control line
  localparam int CTL_HOLD_LAST = 28;

  // expected-result information line
  localparam int INFO_BEAT3_UNDEFINED = 8;
  localparam int INFO_DISCARDED = 9;
  localparam int INFO_FLOW_CHANGED = 10;
  localparam int INFO_DONE_ON_ARRIVAL = 11;

  // small generator, the same in every simulator
  class rng_t;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int n);
      return int'(next() % 32'(n));
    endfunction

    function bit percent(int p);
      return below(100) < p;
    endfunction

    function int range(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction
  endclass

  function automatic logic [31:0] h32(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h045D9F3B;
    x = x ^ (x >> 16);
    x = x * 32'h045D9F3B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [12:0] bucket_of(logic [31:0] flow_hash, logic [31:0] seed);
    logic [31:0] x;
    x = flow_hash ^ seed;
    return x[12:0] ^ x[25:13] ^ {7'b0, x[31:26]};
  endfunction

  function automatic logic [23:0] id_of(beat_t beat0);
    return beat0[55:32];
  endfunction

  // the processors' transformation of one visit, a function of the content alone
  function automatic ctx_t visit(ctx_t in);
    ctx_t out;
    logic [31:0] flow, ip, seed, r, k, w;
    logic [7:0] ctl, v;
    logic [23:0] id;
    logic [27:0] pay;
    logic done;
    int threshold;

    flow = in[0][127:96];
    ip = in[0][95:64];
    ctl = in[0][63:56];
    id = in[0][55:32];
    pay = in[0][31:4];
    v = ip[7:0] + 8'd1;
    seed = h32(flow ^ h32({id, v} ^ {ctl, 24'h0}));
    r = h32(seed ^ 32'h5BD1E995);
    case (ctl[3:2])
      2'd0: threshold = 8;
      2'd1: threshold = 4;
      2'd2: threshold = 16;
      default: threshold = 2;
    endcase
    done = (v >= {4'h0, ctl[7:4]} && int'(r[3:0]) < threshold) || v >= 8'(VISIT_CAP);
    k = h32(seed ^ 32'h68E31DA4);
    out[0][127:96] = (ctl[1] && v == 8'd1) ? flow ^ 32'h1 : flow;
    out[0][95:64] = {ip[31:8] ^ k[23:0], v};
    out[0][63:32] = {ctl, id};
    k = h32(seed ^ 32'h1);
    out[0][31:4] = {pay[22:0], pay[27:23]} ^ k[27:0];
    out[0][3] = done;
    out[0][2:0] = r[6:4];
    for (int b = 1; b < 4; b++) begin
      for (int i = 0; i < 4; i++) begin
        w = in[b][32*i +: 32];
        out[b][32*i +: 32] = {w[26:0], w[31:27]} ^ h32(seed + 32'(16 * b + i));
      end
    end
    return out;
  endfunction

endpackage
