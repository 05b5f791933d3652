`timescale 1ns / 1ps

module rxb_bucket_turn_tb;

  // one fabric for each case and lookahead
  // Without RXB_LOOKAHEAD_SWEEP only the runs at the default LOOKAHEAD of 4 are built, so that the bench also
  // elaborates against a netlist of rxb, which has no parameters. Each run keeps its index, and so its stimulus.
`ifdef RXB_LOOKAHEAD_SWEEP
  localparam int RUNS = 8;
  localparam int CASE_OF[RUNS] = '{1, 1, 2, 2, 3, 3, 4, 4};
  localparam int LOOKAHEAD_OF[RUNS] = '{4, 1, 4, 1, 4, 1, 4, 1};
  localparam int INDEX_OF[RUNS] = '{0, 1, 2, 3, 4, 5, 6, 7};
`else
  localparam int RUNS = 4;
  localparam int CASE_OF[RUNS] = '{1, 2, 3, 4};
  localparam int LOOKAHEAD_OF[RUNS] = '{4, 4, 4, 4};
  localparam int INDEX_OF[RUNS] = '{0, 2, 4, 6};
`endif

  // clocks
  real  period_ns;
  logic core_clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // resets
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    repeat (20) @(posedge core_clk);
    @(negedge pclk) presetn = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
  end

  int errors[RUNS];
  bit finished[RUNS];
  bit timed_out = 0;

  for (genvar r = 0; r < RUNS; r++) begin : g_run
    rxb_bucket_turn_run #(
      .CASE     (CASE_OF[r]),
      .LOOKAHEAD(LOOKAHEAD_OF[r]),
      .INDEX    (INDEX_OF[r])
    ) u_run (
      .core_clk  (core_clk),
      .pclk      (pclk),
      .core_rst_n(core_rst_n),
      .presetn   (presetn),
      .errors    (errors[r]),
      .finished  (finished[r])
    );
  end

  task automatic finish_run();
    int total;
    total = int'(timed_out);
    for (int r = 0; r < RUNS; r++) total += errors[r];
`ifndef RXB_LOOKAHEAD_SWEEP
    $display("run bucket_turn: the LOOKAHEAD 1 runs were left out (RXB_LOOKAHEAD_SWEEP not defined)");
`endif
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL bucket_turn: %0d errors", total);
    end
    $finish;
  endtask

  initial begin
    #1;
    for (int r = 0; r < RUNS; r++) wait (finished[r]);
    finish_run();
  end

  initial begin
    #20000;
    $display("BENCH ERROR watchdog: the run did not end");
    timed_out = 1;
    finish_run();
  end

endmodule

module rxb_bucket_turn_run #(
  parameter int CASE = 1,
  parameter int LOOKAHEAD = 4,
  parameter int INDEX = 0
) (
  input  logic core_clk,
  input  logic pclk,
  input  logic core_rst_n,
  input  logic presetn,
  output int   errors,
  output bit   finished
);

  localparam int PROCS = 8;
  localparam int SHOWN_ERRORS = 20;
  localparam int RUN_CYCLES = CASE == 3 ? 2000 : 6000;
  localparam int PORT1_DELAY = CASE >= 3 ? 40 : 300;

  // A port 1 context of bucket b may see one port 0 grant of b while it waits at the head of its buffer. Its wait
  // starts when it is among the LOOKAHEAD oldest port 1 contexts not yet granted, and not before the older port 1
  // context of b has left egress, because a port 1 grant of b ends the turn.
  localparam int PASS_LIMIT = 1;

  // Every context arrives not done, so its grant is the cycle five before its beat 0 on a dispatch link. For the
  // bound, and for a port 0 context that a port 1 context must not pass, an arrival is taken to reach the head
  // SEEN_DELAY cycles after its last beat. The interface gives a port 1 context its turn only for a port 0 grant
  // five or more cycles after its last beat, so a port 0 grant exactly SEEN_DELAY cycles after it would be
  // counted here as a pass that the interface does not give. A port 1 context counts as passed, and so free to
  // take the bucket, if a port 0 grant of its bucket came at any time from the cycle after its last beat.
  localparam int GRANT_TO_BEAT0 = 5;
  localparam int SEEN_DELAY = 4;
  localparam int BUFFER_CONTEXTS = 64;
  localparam longint NEVER = 64'h1_0000_0000;

  // case 3: port 1 sends LOOKAHEAD contexts of bucket c, then one of b that waits one below the head while port 0
  // contexts of b are granted. Port 0 context 0 (bucket c) and context B_HELD are held long at their processors.
  localparam int C_HOLD = 500;
  localparam int B_HOLD = 700;
  localparam int B_HELD = 4;
  localparam int B_LATE = 5;

  // case 4: port 0 sends context 0 of bucket c and contexts 1 to 7 of b, and port 1 sends LOOKAHEAD contexts of c,
  // then one of b. Context 0 is held TURN_HOLD cycles, and context 1 DELTA cycles longer less the cycles by which
  // it reaches its processor later. One timing is run for each DELTA from -8 to 8, one after another on an idle
  // fabric and at the same point of the schedule, so that the port 1 grant of c that moves b to the head of port
  // 1 falls before, in and after the cycle of the port 0 grant of context 2.
  localparam int TURN_HOLD = 120;
  localparam int CONTEXT_CYCLES = 4;
  localparam int DELTAS = 17;
  localparam int FIRST_DELTA = -8;
  localparam int SCHEDULE_CYCLES = 32;
  localparam int TIMING_CYCLES = 1000;
  localparam int PORT0_TIMING = 8;
  localparam int PORT1_TIMING = LOOKAHEAD + 1;

  // a full buffer waits at most three bucket-b round trips (about 25 cycles each) for a free slot
  localparam int STALL_LIMIT = 1000;

  localparam int PORT0_CONTEXTS = CASE == 3 ? 6 : CASE == 4 ? DELTAS * PORT0_TIMING : 2048;
  localparam int PORT1_CONTEXTS = CASE == 1 ? 21 : CASE == 2 ? 80 : CASE == 3 ? LOOKAHEAD + 1 : DELTAS * PORT1_TIMING;
  localparam int MAX_CONTEXTS = PORT0_CONTEXTS > PORT1_CONTEXTS ? PORT0_CONTEXTS : PORT1_CONTEXTS;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h008;

  localparam logic [3:0] TAG = 4'hA;

  typedef logic [3:0][127:0] context_t;

  // ports
  logic [1:0][127:0]       arr_tdata = '0;
  logic [1:0]              arr_tvalid = '0;
  logic [1:0]              arr_tlast = '0;
  logic [1:0]              arr_tready;
  logic [PROCS-1:0][127:0] dsp_data;
  logic [PROCS-1:0]        dsp_valid;
  logic [PROCS-1:0]        dsp_last;
  logic [PROCS-1:0]        dsp_credit = '0;
  logic [PROCS-1:0][127:0] ret_data = '0;
  logic [PROCS-1:0]        ret_valid = '0;
  logic [PROCS-1:0]        ret_last = '0;
  logic [PROCS-1:0]        ret_credit;
  logic [1:0][127:0]       egr_tdata;
  logic [1:0]              egr_tvalid;
  logic [1:0]              egr_tlast;
  logic [1:0]              egr_tready = '1;
  logic [11:0]             apb_paddr = '0;
  logic                    apb_psel = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite = 1'b0;
  logic [31:0]             apb_pwdata = '0;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic [23:0]             scan_out;

  // fabric
  // A run at the default LOOKAHEAD instantiates rxb without an override. The other runs exist only with
  // RXB_LOOKAHEAD_SWEEP, and one reaching here without it stops the bench.
`define RXB_BUCKET_TURN_CONNECTIONS \
    .core_clk   (core_clk),      \
    .core_rst_n (core_rst_n),    \
    .pclk       (pclk),          \
    .presetn    (presetn),       \
    .arr0_tdata (arr_tdata[0]),  \
    .arr0_tvalid(arr_tvalid[0]), \
    .arr0_tlast (arr_tlast[0]),  \
    .arr0_tready(arr_tready[0]), \
    .arr1_tdata (arr_tdata[1]),  \
    .arr1_tvalid(arr_tvalid[1]), \
    .arr1_tlast (arr_tlast[1]),  \
    .arr1_tready(arr_tready[1]), \
    .dsp_data   (dsp_data),      \
    .dsp_valid  (dsp_valid),     \
    .dsp_last   (dsp_last),      \
    .dsp_credit (dsp_credit),    \
    .ret_data   (ret_data),      \
    .ret_valid  (ret_valid),     \
    .ret_last   (ret_last),      \
    .ret_credit (ret_credit),    \
    .egr0_tdata (egr_tdata[0]),  \
    .egr0_tvalid(egr_tvalid[0]), \
    .egr0_tlast (egr_tlast[0]),  \
    .egr0_tready(egr_tready[0]), \
    .egr1_tdata (egr_tdata[1]),  \
    .egr1_tvalid(egr_tvalid[1]), \
    .egr1_tlast (egr_tlast[1]),  \
    .egr1_tready(egr_tready[1]), \
    .apb_paddr  (apb_paddr),     \
    .apb_psel   (apb_psel),      \
    .apb_penable(apb_penable),   \
    .apb_pwrite (apb_pwrite),    \
    .apb_pwdata (apb_pwdata),    \
    .apb_prdata (apb_prdata),    \
    .apb_pready (apb_pready),    \
    .apb_pslverr(apb_pslverr),   \
    .scan_mode  (1'b0),          \
    .scan_en    (1'b0),          \
    .scan_in    (24'h0),         \
    .scan_out   (scan_out)

  if (LOOKAHEAD == 4) begin : g_default
    rxb dut (`RXB_BUCKET_TURN_CONNECTIONS);
  end
`ifdef RXB_LOOKAHEAD_SWEEP
  else begin : g_sweep
    rxb #(.LOOKAHEAD(LOOKAHEAD)) dut (`RXB_BUCKET_TURN_CONNECTIONS);
  end
`else
  else begin : g_missing
    initial $fatal(1, "BENCH ERROR: a run at LOOKAHEAD %0d needs RXB_LOOKAHEAD_SWEEP", LOOKAHEAD);
  end
`endif

`undef RXB_BUCKET_TURN_CONNECTIONS

  // run state
  longint cycle = 0;
  string  name;

  initial begin
    errors = 0;
    finished = 0;
    name = $sformatf("case %0d lookahead %0d", CASE, LOOKAHEAD);
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("BENCH ERROR cycle %0d: %s: %s", cycle, name, message);
  endfunction

  // random numbers
  // In case 4 every timing starts from timing_state, so that its processors draw the same delays.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] timing_state;

  function automatic int draw(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[47:16] % 32'(range));
  endfunction

  // bucket fold under the reset hash seed
  localparam logic [31:0] SEED_RESET = 32'h0;
  localparam logic [31:0] HASH0 = 32'h6A09_E667;

  function automatic logic [12:0] bucket_of(logic [31:0] hash);
    logic [31:0] x;
    x = hash ^ SEED_RESET;
    return x[12:0] ^ x[25:13] ^ {7'b0, x[31:26]};
  endfunction

  // a flow hash with the given upper bits that folds to the given bucket
  function automatic logic [31:0] hash_in(logic [12:0] bucket, logic [18:0] upper);
    logic [31:0] x;
    x[31:13] = upper;
    x[12:0] = bucket ^ x[25:13] ^ {7'b0, x[31:26]};
    return x ^ SEED_RESET;
  endfunction

  localparam logic [12:0] BUCKET_B = 13'(HASH0[12:0] ^ HASH0[25:13] ^ {7'b0, HASH0[31:26]});
  localparam logic [12:0] BUCKET_C = 13'h1555;

  // contexts
  logic [31:0] hash_of[2][MAX_CONTEXTS];
  logic [2:0]  phase_of[2][MAX_CONTEXTS];
  bit          in_b[2][MAX_CONTEXTS];

  function automatic bit port1_in_b(int index);
    case (CASE)
      1: return index == 0;
      2: return index % 4 == 0;
      3: return index == LOOKAHEAD;
      default: return index % PORT1_TIMING == LOOKAHEAD;
    endcase
  endfunction

  function automatic int delta_of(int port, int index);
    return FIRST_DELTA + index / (port == 0 ? PORT0_TIMING : PORT1_TIMING);
  endfunction

  function automatic int hold_of(int port, int index);
    if (CASE < 3 || port != 0) return 0;
    if (CASE == 4) begin
      case (index % PORT0_TIMING)
        0: return TURN_HOLD;
        1: return TURN_HOLD + delta_of(0, index) - CONTEXT_CYCLES;
        default: return 0;
      endcase
    end
    return index == 0 ? C_HOLD : index == B_HELD ? B_HOLD : 0;
  endfunction

  function automatic context_t context_of(int port, int index, bit done);
    context_t c;
    for (int k = 1; k < 4; k++) c[k] = {4{32'(index) * 32'h9E37_79B9 ^ (32'(port) << 28) ^ (32'(k) << 24)}};
    c[0][127:96] = hash_of[port][index];
    c[0][95:64] = 32'hC0DE_0000 | 32'(index);
    c[0][63:60] = TAG;
    c[0][59:57] = 3'(CASE);
    c[0][56] = 1'(port);
    c[0][55:40] = 16'(index);
    c[0][39:4] = 36'(index) * 36'h5_A5A5_0F0F ^ 36'(port);
    c[0][3] = done;
    c[0][2:0] = phase_of[port][index];
    return c;
  endfunction

  function automatic string context_name(int port, int index);
    return $sformatf("port %0d context %0d (%sflow %08h, bucket %04h%s)", port, index,
                     CASE == 4 ? $sformatf("delta %0d, ", delta_of(port, index)) : "", hash_of[port][index],
                     bucket_of(hash_of[port][index]), in_b[port][index] ? " = b" : "");
  endfunction

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= (64'(seed) << 7) ^ (64'(INDEX) << 40);
    for (int i = 0; i < PORT0_CONTEXTS; i++) begin
      in_b[0][i] = CASE < 3 || (CASE == 3 ? i : i % PORT0_TIMING) != 0;
      hash_of[0][i] = in_b[0][i] ? HASH0 : hash_in(BUCKET_C, 19'h3_0000);
      phase_of[0][i] = CASE == 4 && i >= PORT0_TIMING ? phase_of[0][i % PORT0_TIMING] : 3'(draw(8));
    end
    for (int i = 0; i < PORT1_CONTEXTS; i++) begin
      logic [12:0] bucket;
      in_b[1][i] = port1_in_b(i);
      if (in_b[1][i]) begin
        bucket = BUCKET_B;
      end else begin
        bucket = CASE >= 3 ? BUCKET_C : BUCKET_B + 13'd1 + 13'(i * 97);
      end
      hash_of[1][i] = hash_in(bucket, (in_b[1][i] ? 19'h4_1000 : 19'h2_0000) + 19'(i) * 19'h1B3);
      phase_of[1][i] = CASE == 4 && i >= PORT1_TIMING ? phase_of[1][i % PORT1_TIMING] : 3'(draw(8));
      if (bucket_of(hash_of[1][i]) != bucket || hash_of[1][i] == HASH0) begin
        fail($sformatf("stimulus: %s does not fold as intended", context_name(1, i)));
      end
    end

    // Port 0 context 1 takes the phase of context 0, so that the two are dispatched to different processors and
    // return independently. Port 1 context 0 takes a phase other than that of port 0 context 2, so that the two
    // can be granted in one cycle.
    if (CASE == 4) begin
      for (int k = 0; k < DELTAS; k++) begin
        phase_of[0][k * PORT0_TIMING + 1] = phase_of[0][k * PORT0_TIMING];
        if (phase_of[1][k * PORT1_TIMING] == phase_of[0][k * PORT0_TIMING + 2]) begin
          phase_of[1][k * PORT1_TIMING] = phase_of[0][k * PORT0_TIMING + 2] + 3'd1;
        end
      end
    end

    if (CASE >= 3 && bucket_of(hash_of[0][0]) != BUCKET_C) begin
      fail($sformatf("stimulus: %s does not fold as intended", context_name(0, 0)));
    end
    timing_state = random_state;
  end

  // arrival drivers
  int   sent[2] = '{0, 0};
  int   send_limit[2] = '{0, 0};
  int   beat_index[2] = '{0, 0};
  logic took[2];

  always @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      took[p] <= arr_tvalid[p] & arr_tready[p];
    end
  end

  always @(negedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      context_t c;
      if (took[p]) begin
        if (beat_index[p] == 3) begin
          beat_index[p] = 0;
          sent[p]++;
        end else begin
          beat_index[p]++;
        end
      end
      arr_tvalid[p] = sent[p] < send_limit[p];
      c = context_of(p, sent[p] < MAX_CONTEXTS ? sent[p] : 0, 1'b0);
      arr_tdata[p] = c[beat_index[p]];
      arr_tlast[p] = beat_index[p] == 3;
    end
  end

  // processors
  // Each takes a context out as soon as its last beat arrives and returns it done, 0 to 4 cycles later, or later
  // by hold_of.
  context_t receiving[PROCS];
  int       receive_beat[PROCS];
  context_t waiting[PROCS][$];
  longint   due[PROCS][$];
  bit       credit_owed[PROCS];
  int       return_credits[PROCS];
  context_t returning[PROCS];
  int       return_beat[PROCS];

  initial begin
    for (int p = 0; p < PROCS; p++) begin
      receive_beat[p] = 0;
      credit_owed[p] = 0;
      return_credits[p] = 0;
      return_beat[p] = -1;
    end
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < PROCS; p++) begin
      if (!core_rst_n) continue;
      if (dsp_valid[p] === 1'b1) begin
        receiving[p][receive_beat[p]] = dsp_data[p];
        if (receive_beat[p] == 3) begin
          waiting[p].push_back(receiving[p]);
          due[p].push_back(cycle + 1 + longint'(draw(5)) +
                           longint'(hold_of(int'(receiving[p][0][56]), int'(receiving[p][0][55:40]))));
          credit_owed[p] = 1;
          receive_beat[p] = 0;
        end else begin
          receive_beat[p]++;
        end
      end
      if (ret_credit[p] === 1'b1) return_credits[p]++;
    end
  end

  always @(negedge core_clk) begin
    for (int p = 0; p < PROCS; p++) begin
      int next_return;
      dsp_credit[p] = credit_owed[p];
      credit_owed[p] = 0;
      ret_valid[p] = 1'b0;
      ret_last[p] = 1'b0;
      ret_data[p] = '0;

      // return
      // in cases 3 and 4 a held context must not hold back the returns behind it
      next_return = 0;
      if (CASE >= 3) begin
        for (int k = 1; k < due[p].size(); k++) if (due[p][k] < due[p][next_return]) next_return = k;
      end
      if (return_beat[p] < 0 && waiting[p].size() > 0 && due[p][next_return] <= cycle) begin
        if (return_credits[p] > 0) begin
          returning[p] = waiting[p][next_return];
          waiting[p].delete(next_return);
          due[p].delete(next_return);
          return_credits[p]--;
          returning[p][0][3] = 1'b1;
          return_beat[p] = 0;
        end
      end
      if (return_beat[p] >= 0) begin
        ret_valid[p] = 1'b1;
        ret_data[p] = returning[p][return_beat[p]];
        ret_last[p] = return_beat[p] == 3;
        return_beat[p] = return_beat[p] == 3 ? -1 : return_beat[p] + 1;
      end
    end
  end

  // monitor state
  longint arrived_at[2][MAX_CONTEXTS];
  longint granted_at[2][MAX_CONTEXTS];
  longint dispatched_at[2][MAX_CONTEXTS];
  longint egressed_at[2][MAX_CONTEXTS];
  int     port0_dispatches = 0;
  int     port0_flow_in = 0;
  int     port0_flow_out = 0;
  int     port0_next = 0;
  int     port1_dispatched = 0;

  // grant cycles of the port 0 contexts of bucket b
  longint b_grants[$];

  // port 1 contexts of bucket b in arrival order, held until they leave egress
  int     b_line[$];
  longint line_from[MAX_CONTEXTS];
  bit     wait_open[MAX_CONTEXTS];
  bit     over_limit[MAX_CONTEXTS];
  int     arrival_count[MAX_CONTEXTS];
  int     most_passed = 0;
  int     most_since_arrival = 0;

  // the bucket-b context between beat 0 and egress
  int     b_flight_port = -1;
  int     b_flight_index = -1;

  int     stall = 0;
  int     longest_stall = 0;
  bit     running = 0;

  initial begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < MAX_CONTEXTS; i++) begin
        arrived_at[p][i] = -1;
        granted_at[p][i] = -1;
        dispatched_at[p][i] = -1;
        egressed_at[p][i] = -1;
      end
    end
    for (int i = 0; i < MAX_CONTEXTS; i++) begin
      wait_open[i] = 0;
      over_limit[i] = 0;
    end
  end

  // identify a context from its beat 0
  function automatic bit identify(logic [127:0] beat, string where, output int port, output int index);
    port = int'(beat[56]);
    index = int'(beat[55:40]);
    if (beat[63:60] !== TAG || beat[59:57] !== 3'(CASE) || index >= (port == 0 ? PORT0_CONTEXTS : PORT1_CONTEXTS)) begin
      fail($sformatf("%s: beat 0 %032h is no context of this run", where, beat));
      return 0;
    end
    return 1;
  endfunction

  function automatic void open_wait(int index);
    wait_open[index] = 1;
    line_from[index] = cycle;
  endfunction

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // first cycle of a context at the head of its buffer, counting the grants made before cycle upto
  // A context is at the head once fewer than LOOKAHEAD older contexts of its port are left without a grant, from
  // the cycle after the grant that leaves LOOKAHEAD - 1 of them.
  function automatic longint head_from(int port, int index, longint upto, int arrival_delay);
    longint latest[LOOKAHEAD];
    longint entry;
    if (arrived_at[port][index] < 0) return NEVER;
    entry = arrived_at[port][index] + arrival_delay;
    if (index < LOOKAHEAD) return entry;
    for (int k = 0; k < LOOKAHEAD; k++) latest[k] = -1;
    for (int j = index - 1; j >= 0 && j >= index - 2 * BUFFER_CONTEXTS; j--) begin
      longint g;
      g = granted_at[port][j] >= 0 && granted_at[port][j] < upto ? granted_at[port][j] : NEVER;
      for (int k = 0; k < LOOKAHEAD; k++) begin
        if (g > latest[k]) begin
          longint t;
          t = latest[k];
          latest[k] = g;
          g = t;
        end
      end
    end
    return latest[LOOKAHEAD-1] == NEVER ? NEVER : later(entry, latest[LOOKAHEAD-1] + 1);
  endfunction

  function automatic int b_grants_within(longint from, longint upto);
    int n;
    n = 0;
    foreach (b_grants[k]) n += int'(b_grants[k] >= from && b_grants[k] < upto);
    return n;
  endfunction

  // port 0 grants of bucket b while a port 1 context of b waited at the head, before cycle upto
  function automatic int passed_at_head(int index, longint upto, int arrival_delay);
    longint from;
    from = later(head_from(1, index, upto, arrival_delay), line_from[index]);
    return from >= upto ? 0 : b_grants_within(from, upto);
  endfunction

  // A port 1 context granted at a fresh meeting must not go ahead of a port 0 context of its bucket that was at
  // the head of port 0 in an earlier cycle.
  function automatic void check_fresh_meeting(int index, longint grant);
    if (passed_at_head(index, grant, 1) != 0) return;
    for (int i = 0; i < PORT0_CONTEXTS && arrived_at[0][i] >= 0; i++) begin
      longint from;
      if (!in_b[0][i] || (granted_at[0][i] >= 0 && granted_at[0][i] < grant)) continue;
      from = head_from(0, i, grant, SEEN_DELAY);
      if (from < grant) begin
        fail($sformatf("%s granted in cycle %0d ahead of %s, at the head of port 0 from cycle %0d, with no port 0 grant of its bucket since it reached the head of port 1 in cycle %0d",
                       context_name(1, index), grant, context_name(0, i), from,
                       later(head_from(1, index, grant, 1), line_from[index])));
        return;
      end
    end
  endfunction

  // dispatch links
  context_t link_context[PROCS];
  int       link_beat[PROCS];
  int       link_port[PROCS];
  int       link_index[PROCS];

  initial begin
    for (int p = 0; p < PROCS; p++) begin
      link_beat[p] = 0;
      link_port[p] = -1;
    end
  end

  function automatic void see_dispatches();
    for (int p = 0; p < PROCS; p++) begin
      int port;
      int index;
      context_t expected;
      if (dsp_valid[p] !== 1'b1) begin
        if (link_beat[p] != 0) fail($sformatf("link %0d: dispatch cut after beat %0d", p, link_beat[p] - 1));
        link_beat[p] = 0;
        continue;
      end

      if (link_beat[p] == 0) begin
        link_port[p] = -1;
        if (identify(dsp_data[p], $sformatf("link %0d", p), port, index)) begin
          link_port[p] = port;
          link_index[p] = index;
          if (arrived_at[port][index] < 0) begin
            fail($sformatf("link %0d: %s dispatched before it arrived", p, context_name(port, index)));
          end else if (dispatched_at[port][index] >= 0) begin
            fail($sformatf("link %0d: %s dispatched a second time", p, context_name(port, index)));
          end
          dispatched_at[port][index] = cycle;
          granted_at[port][index] = cycle - GRANT_TO_BEAT0;
          if (port == 1) port1_dispatched++;

          // one bucket-b context in flight
          if (in_b[port][index]) begin
            if (b_flight_port >= 0) begin
              fail($sformatf("link %0d: %s dispatched while %s of its bucket is in flight", p,
                             context_name(port, index), context_name(b_flight_port, b_flight_index)));
            end
            b_flight_port = port;
            b_flight_index = index;
          end

          if (port == 0 && in_b[0][index]) begin
            port0_dispatches++;
            b_grants.push_back(granted_at[0][index]);
          end else if (port == 1 && in_b[1][index]) begin
            if (!wait_open[index]) begin
              fail($sformatf("link %0d: %s dispatched before the older port 1 context of its bucket left egress",
                             p, context_name(1, index)));
            end else begin
              int passed;
              passed = passed_at_head(index, granted_at[1][index], SEEN_DELAY);
              if (passed > most_passed) most_passed = passed;
              if (passed > PASS_LIMIT && !over_limit[index]) begin
                over_limit[index] = 1;
                fail($sformatf("%s granted after %0d port 0 grants of its bucket while it waited at the head (at most %0d)",
                               context_name(1, index), passed, PASS_LIMIT));
              end
              check_fresh_meeting(index, granted_at[1][index]);
            end
            if (port0_dispatches - arrival_count[index] > most_since_arrival) begin
              most_since_arrival = port0_dispatches - arrival_count[index];
            end
            wait_open[index] = 0;
          end
        end
      end

      if (link_port[p] >= 0) begin
        expected = context_of(link_port[p], link_index[p], 1'b0);
        if (dsp_data[p] !== expected[link_beat[p]]) begin
          fail($sformatf("link %0d: %s changed at beat %0d (%032h)", p, context_name(link_port[p], link_index[p]),
                         link_beat[p], dsp_data[p]));
        end
      end
      if (dsp_last[p] !== (link_beat[p] == 3)) fail($sformatf("link %0d: dsp_last %b on beat %0d", p, dsp_last[p], link_beat[p]));
      link_beat[p] = link_beat[p] == 3 ? 0 : link_beat[p] + 1;
    end

    // passed over more often than the rule allows, with grants seen up to five cycles ago
    for (int i = 0; i < PORT1_CONTEXTS; i++) begin
      int passed;
      if (!wait_open[i] || over_limit[i]) continue;
      passed = passed_at_head(i, cycle - GRANT_TO_BEAT0 + 1, SEEN_DELAY);
      if (passed > PASS_LIMIT) begin
        over_limit[i] = 1;
        fail($sformatf("%s passed over by %0d port 0 grants of its bucket while it waited at the head (at most %0d)",
                       context_name(1, i), passed, PASS_LIMIT));
      end
    end
  endfunction

  // egress ports
  context_t collected[2];
  int       egress_beat[2] = '{0, 0};

  function automatic void see_egress();
    for (int e = 0; e < 2; e++) begin
      int port;
      int index;
      context_t expected;
      if (!(egr_tvalid[e] === 1'b1 && egr_tready[e])) continue;
      collected[e][egress_beat[e]] = egr_tdata[e];
      if (egr_tlast[e] !== (egress_beat[e] == 3)) fail($sformatf("egress %0d: tlast %b on beat %0d", e, egr_tlast[e], egress_beat[e]));
      if (egress_beat[e] < 3) begin
        egress_beat[e]++;
        continue;
      end
      egress_beat[e] = 0;
      if (!identify(collected[e][0], $sformatf("egress %0d", e), port, index)) continue;

      expected = context_of(port, index, 1'b1);
      if (collected[e] !== expected) fail($sformatf("egress %0d: %s changed", e, context_name(port, index)));
      if (dispatched_at[port][index] < 0) fail($sformatf("egress %0d: %s left without a dispatch", e, context_name(port, index)));
      if (egressed_at[port][index] >= 0) fail($sformatf("egress %0d: %s left a second time", e, context_name(port, index)));
      egressed_at[port][index] = cycle;

      // the port 0 flow in arrival order
      if (port == 0 && in_b[0][index]) begin
        while (port0_next < PORT0_CONTEXTS && !in_b[0][port0_next]) port0_next++;
        if (index != port0_next) begin
          fail($sformatf("egress %0d: %s left out of order, port 0 context %0d expected", e, context_name(0, index),
                         port0_next));
        end
        port0_next = index + 1;
        port0_flow_out++;
      end

      if (in_b[port][index]) begin
        if (b_flight_port == port && b_flight_index == index) b_flight_port = -1;
      end

      // the next port 1 context of bucket b starts its own wait
      if (port == 1 && in_b[1][index]) begin
        if (b_line.size() == 0 || b_line[0] != index) begin
          fail($sformatf("egress %0d: %s left ahead of an older port 1 context of its bucket", e, context_name(1, index)));
        end else begin
          void'(b_line.pop_front());
          if (b_line.size() > 0) open_wait(b_line[0]);
        end
      end
    end
  endfunction

  // arrival ports
  int arrival_beat[2] = '{0, 0};
  int arrival_index[2];

  function automatic void see_arrivals();
    for (int a = 0; a < 2; a++) begin
      int port;
      int index;
      if (!(arr_tvalid[a] && arr_tready[a] === 1'b1)) continue;
      if (arrival_beat[a] == 0) begin
        arrival_index[a] = -1;
        if (identify(arr_tdata[a], $sformatf("arrival %0d", a), port, index)) arrival_index[a] = index;
      end
      if (arrival_beat[a] < 3) begin
        arrival_beat[a]++;
        continue;
      end
      arrival_beat[a] = 0;
      index = arrival_index[a];
      if (index < 0) continue;
      arrived_at[a][index] = cycle;
      if (a == 0 && in_b[0][index]) port0_flow_in++;
      if (a == 1 && in_b[1][index]) begin
        arrival_count[index] = port0_dispatches;
        b_line.push_back(index);
        if (b_line.size() == 1) open_wait(index);
      end
    end
  endfunction

  // arr1_tready held low with beats to send
  function automatic void see_stall();
    if (arr_tvalid[1] && arr_tready[1] !== 1'b1) begin
      stall++;
      if (stall > longest_stall) longest_stall = stall;
      if (stall == STALL_LIMIT + 1) begin
        fail($sformatf("arr1_tready 0 for over %0d cycles with beat %0d of %s waiting", STALL_LIMIT,
                       beat_index[1], context_name(1, sent[1])));
      end
    end else begin
      stall = 0;
    end
  endfunction

  // the order gives a dispatch or egress in this cycle precedence over an arrival in it
  always @(posedge core_clk) begin
    if (running) begin
      see_dispatches();
      see_egress();
      see_arrivals();
      see_stall();
    end
  end

  // apb
  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    #0.05;
    for (int waits = 0; apb_pready !== 1'b1; waits++) begin
      if (waits > 200) begin
        fail($sformatf("apb access to %03h never completes", addr));
        break;
      end
      @(negedge pclk);
      #0.05;
    end
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("apb access to %03h: pslverr %b", addr, apb_pslverr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic wait_status(int bit_index);
    logic [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      apb_access(0, A_STATUS, 32'h0, status);
      if (status[bit_index] === 1'b1) return;
    end
    fail($sformatf("STATUS bit %0d never set (STATUS %08h)", bit_index, status));
  endtask

  // case 4 order
  // The port 1 context of b reaches the head of port 1 the cycle after the grant of port 1 context 0. If that is
  // no later than the grant of port 0 context 2, context 2 passes it and it goes next. Otherwise it meets port 0
  // context 3 fresh, and context 3 goes first.
  int    meetings = 0;
  string landings = "";

  function automatic void check_timings();
    for (int k = 0; k < DELTAS; k++) begin
      int     c0;
      int     b1;
      int     b;
      longint landing;
      bit     port1_first;
      c0 = k * PORT0_TIMING;
      b1 = k * PORT1_TIMING;
      b = b1 + LOOKAHEAD;
      landing = granted_at[1][b1];
      if (landing < 0 || granted_at[0][c0 + 1] < 0 || granted_at[0][c0 + 2] < 0 || granted_at[0][c0 + 3] < 0 ||
          granted_at[1][b] < 0) begin
        landings = {landings, " -"};
        continue;
      end
      landings = {landings, $sformatf(" %0d", landing - granted_at[0][c0 + 2])};
      meetings += int'(landing == granted_at[0][c0 + 2]);
      if (granted_at[0][c0 + 1] >= landing || arrived_at[1][b] + SEEN_DELAY >= landing ||
          arrived_at[0][c0 + 3] + SEEN_DELAY >= granted_at[0][c0 + 2]) begin
        fail($sformatf("stimulus: %s granted in cycle %0d, %s arrived in cycle %0d and %s in cycle %0d, with %s granted in cycle %0d and %s in cycle %0d",
                       context_name(0, c0 + 1), granted_at[0][c0 + 1], context_name(1, b), arrived_at[1][b],
                       context_name(0, c0 + 3), arrived_at[0][c0 + 3], context_name(1, b1), landing,
                       context_name(0, c0 + 2), granted_at[0][c0 + 2]));
        continue;
      end
      port1_first = landing < granted_at[0][c0 + 2];
      if (port1_first != (granted_at[1][b] < granted_at[0][c0 + 3])) begin
        fail($sformatf("%s granted in cycle %0d and %s in cycle %0d, with %s granted in cycle %0d and %s in cycle %0d, so %s must go first",
                       context_name(1, b), granted_at[1][b], context_name(0, c0 + 3), granted_at[0][c0 + 3],
                       context_name(1, b1), landing, context_name(0, c0 + 2), granted_at[0][c0 + 2],
                       port1_first ? "the port 1 context" : "the port 0 context"));
      end
    end
    if (meetings == 0) begin
      fail("stimulus: in no timing did the port 1 grant that moves b to the head fall in the cycle of a port 0 grant of b");
    end
  endfunction

  function automatic bit timing_left(int k);
    for (int i = k * PORT0_TIMING; i < (k + 1) * PORT0_TIMING; i++) if (egressed_at[0][i] < 0) return 0;
    for (int i = k * PORT1_TIMING; i < (k + 1) * PORT1_TIMING; i++) if (egressed_at[1][i] < 0) return 0;
    return 1;
  endfunction

  // case 4 timings
  task automatic run_timings(longint first);
    for (int k = 0; k < DELTAS; k++) begin
      longint from;
      while ((cycle - first) % SCHEDULE_CYCLES != 0) @(negedge core_clk);
      from = cycle;
      random_state = timing_state;
      send_limit[0] += PORT0_TIMING;
      while (cycle < from + PORT1_DELAY) @(negedge core_clk);
      send_limit[1] += PORT1_TIMING;
      while (!timing_left(k) && cycle < from + TIMING_CYCLES) @(negedge core_clk);
      if (!timing_left(k)) begin
        fail($sformatf("timing of delta %0d: not every context left egress within %0d cycles", FIRST_DELTA + k,
                       TIMING_CYCLES));
        break;
      end
    end
    repeat (SCHEDULE_CYCLES) @(negedge core_clk);
  endtask

  // final checks
  task automatic check_end();
    bit staged;
    for (int i = 0; i < PORT1_CONTEXTS; i++) begin
      if (dispatched_at[1][i] >= 0) continue;
      if (arrived_at[1][i] < 0) begin
        fail($sformatf("%s never arrived, so never dispatched", context_name(1, i)));
      end else if (in_b[1][i] && wait_open[i]) begin
        fail($sformatf("%s never dispatched, %0d port 0 grants of its bucket while it waited at the head", context_name(1, i),
                       passed_at_head(i, NEVER, SEEN_DELAY)));
      end else begin
        fail($sformatf("%s never dispatched", context_name(1, i)));
      end
    end

    if (CASE < 3) begin
      if (port0_flow_out < 20) fail($sformatf("only %0d contexts of the port 0 flow left egress", port0_flow_out));
    end else begin
      for (int i = 0; i < PORT0_CONTEXTS; i++) begin
        if (arrived_at[0][i] < 0) begin
          fail($sformatf("%s never arrived, so never dispatched", context_name(0, i)));
        end else if (dispatched_at[0][i] < 0) begin
          fail($sformatf("%s never dispatched", context_name(0, i)));
        end
      end
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < (p == 0 ? PORT0_CONTEXTS : PORT1_CONTEXTS); i++) begin
          if (dispatched_at[p][i] >= 0 && egressed_at[p][i] < 0) fail($sformatf("%s never left egress", context_name(p, i)));
        end
      end
    end

    if (CASE == 4) check_timings();

    if (CASE == 3) begin
      // the port 1 context of b reaches the head only after port 0 context B_LATE waited at the head of port 0
      staged = 1;
      if (b_grants_within(arrived_at[1][LOOKAHEAD] + SEEN_DELAY, head_from(1, LOOKAHEAD, NEVER, 1)) == 0) begin
        fail($sformatf("stimulus: no port 0 grant of bucket b while %s waited below the head", context_name(1, LOOKAHEAD)));
        staged = 0;
      end
      if (granted_at[0][B_HELD] < 0 || granted_at[0][B_HELD] >= head_from(1, LOOKAHEAD, NEVER, 1)) begin
        fail($sformatf("stimulus: %s not granted before %s reached the head of port 1", context_name(0, B_HELD),
                       context_name(1, LOOKAHEAD)));
        staged = 0;
      end
      if (head_from(0, B_LATE, NEVER, SEEN_DELAY) >= head_from(1, LOOKAHEAD, NEVER, 1)) begin
        fail($sformatf("stimulus: %s reached the head of port 0 only after %s reached the head of port 1",
                       context_name(0, B_LATE), context_name(1, LOOKAHEAD)));
        staged = 0;
      end
      if (staged && dispatched_at[1][LOOKAHEAD] >= 0 &&
          (dispatched_at[0][B_LATE] < 0 || dispatched_at[0][B_LATE] > dispatched_at[1][LOOKAHEAD])) begin
        fail($sformatf("%s dispatched in cycle %0d ahead of %s (cycle %0d), which was at the head of port 0 before it reached the head of port 1",
                       context_name(1, LOOKAHEAD), dispatched_at[1][LOOKAHEAD], context_name(0, B_LATE), dispatched_at[0][B_LATE]));
      end
    end
  endtask

  initial begin
    longint start;
    logic [31:0] unused;

    @(posedge core_rst_n);
    wait_status(0);
    apb_access(1, A_CTRL, 32'h1, unused);
    wait_status(1);

    @(negedge core_clk);
    start = cycle;
    running = 1;
    if (CASE == 4) begin
      run_timings(start);
    end else begin
      send_limit[0] = PORT0_CONTEXTS;
      while (cycle < start + PORT1_DELAY) @(negedge core_clk);
      send_limit[1] = PORT1_CONTEXTS;
      while (cycle < start + RUN_CYCLES) @(negedge core_clk);
    end

    check_end();
    $display("run bucket_turn %s: port 0 flow %0d in and %0d out, port 1 %0d of %0d dispatched, most passed %0d at the head (%0d since arrival), longest arr1_tready stall %0d",
             name, port0_flow_in, port0_flow_out, port1_dispatched, PORT1_CONTEXTS, most_passed, most_since_arrival, longest_stall);
    if (CASE == 4) begin
      $display("run bucket_turn %s: port 1 context 0 granted this many cycles after port 0 context 2, delta %0d to %0d:%s (%0d in one cycle)",
               name, FIRST_DELTA, FIRST_DELTA + DELTAS - 1, landings, meetings);
    end
    finished = 1;
  end

endmodule
