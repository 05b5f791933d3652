`timescale 1ns / 1ps

module rxb_tb;

  import rxb_tb_pkg::*;
  import rxb_tb_models::*;

  localparam int PROCS = 8;

  // register map
  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_CMD = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_HASH_SEED = 12'h00C;
  localparam logic [11:0] A_PHASE_OFFSET = 12'h010;
  localparam logic [11:0] A_CREDIT_LIMIT = 12'h020;
  localparam logic [11:0] A_ARRIVED = 12'h100;
  localparam logic [11:0] A_DISPATCHED = 12'h104;
  localparam logic [11:0] A_RECIRCULATED = 12'h108;
  localparam logic [11:0] A_EGRESSED = 12'h10C;
  localparam logic [11:0] A_PROTOCOL_ERRORS = 12'h110;
  localparam logic [11:0] A_ORDER_ERRORS = 12'h114;

  localparam int S_CORE_READY = 0;
  localparam int S_RUNNING = 1;
  localparam int S_QUIET = 2;
  localparam int S_DRAINED = 3;
  localparam int S_CMD_BUSY = 4;
  localparam int S_PROTOCOL_ERROR = 5;
  localparam int S_ORDER_ERROR = 6;

  localparam logic [23:0] DEFAULT_OFFSETS = 24'hFAC688;

  // return lane size and the slots that arrival dispatches leave free
  localparam int RET_SLOTS = 32;
  localparam int RET_RESERVE = 1;

  // contexts that one arrival buffer holds
  localparam int ARR_SLOTS = 64;

  // contexts states
  localparam int ST_NONE = 0;
  localparam int ST_BUFFERED = 1;
  localparam int ST_OUT = 2;
  localparam int ST_CANCELLED = 3;
  localparam int ST_LOST = 4;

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

  // ports
  logic                        core_rst_n = 1'b0;
  logic                        presetn = 1'b0;
  logic [127:0]                arr0_tdata = '0;
  logic                        arr0_tvalid = 1'b0;
  logic                        arr0_tlast = 1'b0;
  logic                        arr0_tready;
  logic [127:0]                arr1_tdata = '0;
  logic                        arr1_tvalid = 1'b0;
  logic                        arr1_tlast = 1'b0;
  logic                        arr1_tready;
  logic [PROCS-1:0][127:0]     dsp_data;
  logic [PROCS-1:0]            dsp_valid;
  logic [PROCS-1:0]            dsp_last;
  logic [PROCS-1:0]            dsp_credit = '0;
  logic [PROCS-1:0][127:0]     ret_data = '0;
  logic [PROCS-1:0]            ret_valid = '0;
  logic [PROCS-1:0]            ret_last = '0;
  logic [PROCS-1:0]            ret_credit;
  logic [127:0]                egr0_tdata;
  logic                        egr0_tvalid;
  logic                        egr0_tlast;
  logic                        egr0_tready = 1'b0;
  logic [127:0]                egr1_tdata;
  logic                        egr1_tvalid;
  logic                        egr1_tlast;
  logic                        egr1_tready = 1'b0;
  logic [11:0]                 apb_paddr = '0;
  logic                        apb_psel = 1'b0;
  logic                        apb_penable = 1'b0;
  logic                        apb_pwrite = 1'b0;
  logic [31:0]                 apb_pwdata = '0;
  logic [31:0]                 apb_prdata;
  logic                        apb_pready;
  logic                        apb_pslverr;
  logic                        scan_mode = 1'b0;
  logic [23:0]                 scan_out;

  rxb dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .arr0_tdata  (arr0_tdata),
    .arr0_tvalid (arr0_tvalid),
    .arr0_tlast  (arr0_tlast),
    .arr0_tready (arr0_tready),
    .arr1_tdata  (arr1_tdata),
    .arr1_tvalid (arr1_tvalid),
    .arr1_tlast  (arr1_tlast),
    .arr1_tready (arr1_tready),
    .dsp_data    (dsp_data),
    .dsp_valid   (dsp_valid),
    .dsp_last    (dsp_last),
    .dsp_credit  (dsp_credit),
    .ret_data    (ret_data),
    .ret_valid   (ret_valid),
    .ret_last    (ret_last),
    .ret_credit  (ret_credit),
    .egr0_tdata  (egr0_tdata),
    .egr0_tvalid (egr0_tvalid),
    .egr0_tlast  (egr0_tlast),
    .egr0_tready (egr0_tready),
    .egr1_tdata  (egr1_tdata),
    .egr1_tvalid (egr1_tvalid),
    .egr1_tlast  (egr1_tlast),
    .egr1_tready (egr1_tready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (scan_mode),
    .scan_en     (1'b0),
    .scan_in     (24'h0),
    .scan_out    (scan_out)
  );

  // run settings
  string  test_name;
  int     seed;
  longint max_cycles;
  int     errors;
  longint now;

  // models
  rng_t           case_rng;
  arrival_model   arrival[2];
  processor_model processor[PROCS];
  egress_model    egress[2];

  // test cases
  logic [127:0] arr_file[5 * MAX_CONTEXTS + 1];
  logic [127:0] exp_file[5 * MAX_CONTEXTS + 1];
  int           context_count;

  // scoreboard
  ctx_t         arrival_content[MAX_CONTEXTS];
  ctx_t         expected_final[MAX_CONTEXTS];
  logic [127:0] expected_info[MAX_CONTEXTS];
  ctx_t         current[MAX_CONTEXTS];
  logic [3:0]   undefined_beats[MAX_CONTEXTS];
  int           state[MAX_CONTEXTS];
  int           visits[MAX_CONTEXTS];
  bit           at_processor[MAX_CONTEXTS];
  bit           in_flight[MAX_CONTEXTS];
  int           session_of[MAX_CONTEXTS];
  logic [12:0]  bucket_at[MAX_CONTEXTS];
  longint       t_buffered[MAX_CONTEXTS];
  longint       t_first[MAX_CONTEXTS];
  longint       t_returned[MAX_CONTEXTS];
  longint       t_out[MAX_CONTEXTS];
  int           bucket_owner[8192];
  int           last_seq[logic [31:0]];
  int           buffered_total;
  int           out_total;
  int           cancelled_total;

  // configuration as written, and as loaded by each run of the core
  logic         reg_enable;
  logic [31:0]  reg_seed;
  logic [23:0]  reg_offsets;
  logic [5:0]   reg_limit[PROCS];
  logic [31:0]  session_seed[$];
  logic [23:0]  session_offsets[$];
  logic [47:0]  session_limits[$];
  int           session;
  bit           reload_pending;
  bit           stopping;

  // predicted counters since the last core reset
  longint c_arrived;
  longint c_dispatched;
  longint c_recirculated;
  longint c_egressed;
  longint c_protocol;
  longint c_order;

  // last core cycle that ended at or before the edge that completed the last ERROR_CLEAR
  longint cleared_through;

  // link state
  int          outstanding[PROCS];
  logic [4:0]  credit_delay[PROCS];
  bit          credit_late[PROCS];
  int          lane_used[PROCS];
  int          lane_used_max;
  int          lane_of[MAX_CONTEXTS];
  int          lane_check_link[$];
  int          lane_check_context[$];
  int          return_credits[PROCS];
  int          dsp_beat[PROCS];
  ctx_t        dsp_context[PROCS];
  int          ret_beat[PROCS];
  ctx_t        ret_context[PROCS];
  logic [3:0]  ret_late[PROCS];
  bit          ret_error[PROCS];
  bit          ret_dropped[PROCS];
  bit          ret_settled[PROCS];
  longint      ret_start[PROCS];
  int          egr_beat[2];
  ctx_t        egr_context[2];
  bit          egr_started[2];
  bit          egr_stalled[2];
  logic [127:0] egr_held_data[2];
  logic        egr_held_last[2];
  int          frame_count[2];
  ctx_t        frame_context[2];
  bit          frame_discard[2];
  int          port_held[2];
  longint      last_event;
  longint      count_history[4][256];

  // reset and schedule
  int          high_edges;
  int          low_edges;
  logic [4:0]  cycle_count;
  bit          core_in_reset;
  bit          checks_on;
  bit          arrivals_blocked;
  bit          block_until_empty;
  bit          watchdog_paused;
  longint      last_progress;

  // figures
  bit          measuring;
  realtime     window_start_ns;
  realtime     window_end_ns;
  longint      window_cycles;
  longint      window_dispatches;
  longint      window_recirculations;
  longint      window_egress_beats[2];
  longint      window_arrival_ready[2];
  longint      window_buffered;
  longint      window_waiting;
  int          returned_waiting;
  bit          measure_latency;
  int          latency_max;
  int          latency_count;

  function automatic void fail(string message);
    if (errors >= 20) return;
    errors++;
    $display("BENCH ERROR cycle %0d: %s", now, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", now, message);
  endfunction

  function automatic bit same(ctx_t a, ctx_t b, logic [3:0] skip);
    for (int k = 0; k < 4; k++) begin
      if (!skip[k] && a[k] !== b[k]) return 0;
    end
    return 1;
  endfunction

  function automatic string show(ctx_t c);
    return $sformatf("%032h_%032h_%032h_%032h", c[0], c[1], c[2], c[3]);
  endfunction

  function automatic logic [2:0] offset_of(logic [23:0] offsets, int p);
    return offsets[3*p +: 3];
  endfunction

  function automatic int limit_of(logic [47:0] limits, int p);
    return int'(limits[6*p +: 6]);
  endfunction

  function automatic logic [47:0] packed_limits();
    logic [47:0] l;
    for (int p = 0; p < PROCS; p++) l[6*p +: 6] = reg_limit[p];
    return l;
  endfunction

  function automatic int pending_contexts();
    return buffered_total - out_total - cancelled_total;
  endfunction

  function automatic int held_at_processors();
    int n = 0;
    for (int id = 0; id < context_count; id++) if (at_processor[id]) n++;
    return n;
  endfunction

  function automatic void start_session();
    session_seed.push_back(reg_seed);
    session_offsets.push_back(reg_offsets);
    session_limits.push_back(packed_limits());
    session = session_seed.size() - 1;
  endfunction

  // test cases
  task automatic load_case(string name);
    string path;
    int n;

    for (int p = 0; p < 2; p++) begin
      path = $sformatf("tests/cases/%s.arr%0d.hex", name, p);
      $readmemh(path, arr_file);
      n = int'(arr_file[0]);
      for (int k = 0; k < n; k++) begin
        ctx_t c;
        for (int b = 0; b < 4; b++) c[b] = arr_file[1 + 5*k + b];
        arrival[p].contexts.push_back(c);
        arrival[p].controls.push_back(arr_file[5 + 5*k][63:0]);
        arrival_content[int'(arr_file[5 + 5*k][55:32])] = c;
      end
    end
    path = $sformatf("tests/cases/%s.exp.hex", name);
    $readmemh(path, exp_file);
    context_count = int'(exp_file[0]);
    if (context_count <= 0 || context_count > MAX_CONTEXTS) begin
      fail($sformatf("no test case %s", name));
      context_count = 0;
    end
    for (int id = 0; id < context_count; id++) begin
      for (int b = 0; b < 4; b++) expected_final[id][b] = exp_file[1 + 5*id + b];
      expected_info[id] = exp_file[5 + 5*id];
    end
  endtask

  // a context added by the run to the end of a port's list, with its expected result from the processors' function
  function automatic int add_context(int port, logic [31:0] flow, logic [7:0] control_byte, int level);
    int id = context_count;
    ctx_t c;
    ctx_t out;
    int visit_count = 0;
    logic [127:0] info;

    c[0] = {flow, case_rng.next() & 32'hFFFFFF00, control_byte, 24'(id), 28'(case_rng.next()), 1'b0, 3'(case_rng.below(8))};
    for (int b = 1; b < 4; b++) c[b] = {case_rng.next(), case_rng.next(), case_rng.next(), case_rng.next()};
    out = c;
    while (!out[0][3]) begin
      out = visit(out);
      visit_count++;
    end
    info = '0;
    info[7:0] = 8'(visit_count);
    info[INFO_FLOW_CHANGED] = control_byte[1];
    info[63:32] = flow;
    info[76:64] = bucket_of(flow, session_seed[session]);
    info[87:80] = 8'(port);
    info[95:88] = 8'(session);

    arrival[port].contexts.push_back(c);
    arrival[port].controls.push_back({8'h0, 24'(id), 8'h0, 8'(level), 8'h0, 8'h4});
    arrival_content[id] = c;
    expected_final[id] = out;
    expected_info[id] = info;
    context_count++;
    return id;
  endfunction

  function automatic int count_with_barrier(int port, int level);
    int n = 0;
    foreach (arrival[port].controls[k]) if (int'(arrival[port].controls[k][23:16]) == level) n++;
    return n;
  endfunction

  function automatic int id_with_barrier(int port, int level, int nth);
    int n = 0;
    foreach (arrival[port].controls[k]) begin
      if (int'(arrival[port].controls[k][23:16]) == level) begin
        if (n == nth) return int'(arrival[port].controls[k][55:32]);
        n++;
      end
    end
    return -1;
  endfunction

  // scoreboard events
  function automatic void on_buffered(int port, ctx_t c);
    int id = int'(id_of(c[0]));
    logic [12:0] b;

    c_arrived++;
    last_progress = now;
    if (id >= context_count) begin
      fail($sformatf("arrival port %0d buffered an unknown context %s", port, show(c)));
      return;
    end
    if (state[id] != ST_NONE) begin
      fail($sformatf("context %0d buffered twice", id));
      return;
    end
    if (c !== arrival_content[id]) begin
      fail($sformatf("context %0d buffered as %s, sent as %s", id, show(c), show(arrival_content[id])));
    end
    if (expected_info[id][INFO_DISCARDED]) begin
      fail($sformatf("context %0d, sent with a tlast before its fourth beat, was kept", id));
    end
    if (reload_pending && pending_contexts() == 0) begin
      start_session();
      reload_pending = 0;
    end
    b = bucket_of(c[0][127:96], session_seed[session]);
    if (b != expected_info[id][76:64]) begin
      fail($sformatf("context %0d arrived under hash seed %08h, the case expects another", id, session_seed[session]));
    end
    state[id] = ST_BUFFERED;
    current[id] = c;
    undefined_beats[id] = 4'b0;
    session_of[id] = session;
    bucket_at[id] = b;
    t_buffered[id] = now;
    buffered_total++;
    if (measuring) window_buffered++;
  endfunction

  function automatic void on_first_transfer(int id, string where);
    int b = int'(bucket_at[id]);

    in_flight[id] = 1;
    port_held[int'(expected_info[id][81:80])]--;
    t_first[id] = now;
    if (bucket_owner[b] >= 0 && bucket_owner[b] != id) begin
      fail($sformatf("%s of context %0d while context %0d of bucket %0h is in flight", where, id, bucket_owner[b], b));
    end
    bucket_owner[b] = id;
  endfunction

  // after a long gap a context can leave before the last beats of its return arrive
  function automatic void settle_return(int id);
    for (int p = 0; p < PROCS; p++) begin
      if (ret_beat[p] > 0 && !ret_dropped[p] && !ret_settled[p] && int'(id_of(ret_context[p][0])) == id) begin
        logic [3:0] late = ret_late[p];
        for (int k = ret_beat[p]; k < 4; k++) late[k] = 1'b1;
        on_return(p, ret_context[p], late);
        ret_settled[p] = 1;
      end
    end
  endfunction

  function automatic void on_dispatch_start(int p, beat_t beat0);
    int id = int'(id_of(beat0));
    int g;
    logic [2:0] slot;
    int limit;

    last_progress = now;
    last_event = now;
    if (id >= context_count || state[id] != ST_BUFFERED) begin
      fail($sformatf("dispatch on link %0d of context %0h that is not held", p, id));
      return;
    end
    if (at_processor[id]) settle_return(id);
    if (at_processor[id]) fail($sformatf("context %0d dispatched to %0d while still at a processor", id, p));
    if (beat0[3]) fail($sformatf("finished context %0d dispatched to %0d", id, p));

    // schedule: grant five cycles before beat 0, in a cycle with cycle[0] = 0
    g = (int'(cycle_count) - 5) & 31;
    slot = 3'(((g >> 2) + int'(offset_of(session_offsets[session_of[id]], p))) & 7);
    if (g[0]) fail($sformatf("dispatch on link %0d: beat 0 in cycle %0d, so the grant was in odd cycle %0d", p, cycle_count, g));
    if (slot != beat0[2:0]) begin
      fail($sformatf("dispatch of context %0d on link %0d: phase %0d, slot %0d (grant cycle %0d, offset %0d)",
                     id, p, beat0[2:0], slot, g, offset_of(session_offsets[session_of[id]], p)));
    end

    // credits as counted at the grant, which missed a credit taken in the last cycle
    outstanding[p]++;
    limit = limit_of(session_limits[session_of[id]], p);
    if (outstanding[p] + int'(credit_late[p]) > limit) begin
      fail($sformatf("link %0d: %0d contexts outstanding, limit %0d", p, outstanding[p] + int'(credit_late[p]), limit));
    end

    // a dispatch reserves a slot in return lane p, checked once the cycle's other dispatches have freed theirs
    if (visits[id] > 0) lane_used[lane_of[id]]--;
    lane_used[p]++;
    lane_check_link.push_back(p);
    lane_check_context.push_back(id);

    if (visits[id] == 0) on_first_transfer(id, $sformatf("dispatch on link %0d", p));
    else begin
      c_recirculated++;
      if (measuring) window_recirculations++;
      if (measure_latency && t_returned[id] > 0) begin
        int lat = int'(now - t_returned[id]);
        int expect_lat = ((int'(cycle_count) - lat + 3) & 1) == 0 ? 8 : 9;
        latency_count++;
        if (lat > latency_max) latency_max = lat;
        if (errors == 0) $display("recirculation of context %0d: %0d cycles from return to dispatch (specification %0d)", id, lat, expect_lat);
        if (lat != expect_lat) fail($sformatf("recirculation of context %0d took %0d cycles, not %0d", id, lat, expect_lat));
      end
    end
    if (visits[id] > 0) returned_waiting--;
    visits[id]++;
    lane_of[id] = p;
    at_processor[id] = 1;
    c_dispatched++;
    if (measuring) window_dispatches++;
  endfunction

  function automatic void on_dispatch_done(int p, ctx_t c);
    int id = int'(id_of(c[0]));
    if (id >= context_count) return;
    if (!same(c, current[id], undefined_beats[id])) begin
      fail($sformatf("context %0d dispatched on link %0d as %s, expected %s", id, p, show(c), show(current[id])));
    end
  endfunction

  function automatic void on_return(int p, ctx_t c, logic [3:0] late);
    int id = int'(id_of(c[0]));

    if (id >= context_count || state[id] != ST_BUFFERED || !at_processor[id]) begin
      fail($sformatf("processor %0d returned context %0h that it does not hold", p, id));
      return;
    end
    at_processor[id] = 0;
    returned_waiting++;
    if (lane_of[id] != p) fail($sformatf("context %0d dispatched to %0d returned on link %0d", id, lane_of[id], p));

    // a finished context leaves its lane at an egress grant that is not seen, so its slot is given back here
    if (c[0][3]) begin
      lane_used[p]--;
      lane_of[id] = -1;
    end
    current[id] = c;
    undefined_beats[id] |= late;
    t_returned[id] = ret_start[p];
  endfunction

  function automatic void on_egress(int e, ctx_t c);
    int id = int'(id_of(c[0]));
    logic [31:0] flow;
    int seq;
    logic [3:0] skip;

    last_progress = now;
    c_egressed++;
    if (id >= context_count) begin
      fail($sformatf("egress %0d sent an unknown context %s", e, show(c)));
      return;
    end
    if (state[id] == ST_OUT) begin
      fail($sformatf("context %0d left egress twice", id));
      return;
    end
    if (state[id] != ST_BUFFERED) begin
      fail($sformatf("egress %0d sent context %0d, which is %s", e, id, state[id] == ST_CANCELLED ? "cancelled by a reset" : "not buffered"));
      return;
    end
    if (at_processor[id]) settle_return(id);
    if (at_processor[id]) fail($sformatf("context %0d left egress while at a processor", id));
    if (!c[0][3]) fail($sformatf("context %0d left egress %0d without done", id, e));
    skip = undefined_beats[id] | (expected_info[id][INFO_BEAT3_UNDEFINED] ? 4'b1000 : 4'b0000);
    if (!same(c, current[id], skip)) begin
      fail($sformatf("context %0d left egress %0d as %s, expected %s", id, e, show(c), show(current[id])));
    end else if (!same(c, expected_final[id], skip)) begin
      fail($sformatf("context %0d final content %s differs from the model's %s", id, show(c), show(expected_final[id])));
    end
    if (visits[id] != int'(expected_info[id][7:0])) begin
      fail($sformatf("context %0d made %0d visits, the model %0d", id, visits[id], expected_info[id][7:0]));
    end

    // order within the flow as it arrived
    flow = expected_info[id][63:32];
    seq = int'(expected_info[id][31:16]);
    if (last_seq.exists(flow) && seq <= last_seq[flow]) begin
      fail($sformatf("context %0d, number %0d of flow %08h, left after number %0d", id, seq, flow, last_seq[flow]));
    end
    last_seq[flow] = seq;

    if (visits[id] > 0) returned_waiting--;

    // a changed flow hash decrements a bucket whose count is 0
    if (expected_info[id][INFO_FLOW_CHANGED]) c_order++;
    if (bucket_owner[bucket_at[id]] == id) bucket_owner[bucket_at[id]] = -1;
    in_flight[id] = 0;
    state[id] = ST_OUT;
    t_out[id] = now;
    out_total++;
  endfunction

  function automatic void lose(int id);
    if (id < context_count && state[id] == ST_NONE) state[id] = ST_LOST;
  endfunction

  function automatic void on_core_reset();
    for (int id = 0; id < context_count; id++) begin
      if (state[id] == ST_BUFFERED) begin
        state[id] = ST_CANCELLED;
        cancelled_total++;
      end
      at_processor[id] = 0;
      in_flight[id] = 0;
    end
    foreach (bucket_owner[b]) bucket_owner[b] = -1;
    returned_waiting = 0;
    for (int p = 0; p < PROCS; p++) begin
      lane_used[p] = 0;
      outstanding[p] = 0;
      credit_delay[p] = '0;
      credit_late[p] = 0;
      return_credits[p] = 0;
      dsp_beat[p] = 0;
      ret_beat[p] = 0;
      processor[p].reset();
    end
    for (int e = 0; e < 2; e++) begin
      egr_beat[e] = 0;
      egr_started[e] = 0;
      egr_stalled[e] = 0;
      frame_count[e] = 0;
      frame_discard[e] = 0;
      port_held[e] = 0;
    end
    c_arrived = 0;
    c_dispatched = 0;
    c_recirculated = 0;
    c_egressed = 0;
    c_protocol = 0;
    c_order = 0;
  endfunction

  // monitor and models, one block so that every event of a cycle is taken in a fixed order
  always @(posedge core_clk) begin
    logic [127:0] a_data[2];
    logic         a_valid[2];
    logic         a_last[2];
    logic         a_ready[2];
    logic [127:0] e_data[2];
    logic         e_valid[2];
    logic         e_last[2];
    logic         e_ready[2];
    bit           zero_window;

    now++;
    a_data[0] = arr0_tdata; a_valid[0] = arr0_tvalid; a_last[0] = arr0_tlast; a_ready[0] = arr0_tready;
    a_data[1] = arr1_tdata; a_valid[1] = arr1_tvalid; a_last[1] = arr1_tlast; a_ready[1] = arr1_tready;
    e_data[0] = egr0_tdata; e_valid[0] = egr0_tvalid; e_last[0] = egr0_tlast; e_ready[0] = egr0_tready;
    e_data[1] = egr1_tdata; e_valid[1] = egr1_tvalid; e_last[1] = egr1_tlast; e_ready[1] = egr1_tready;

    // reset rule and cycle count
    if (core_rst_n !== 1'b1) begin
      high_edges = 0;
      low_edges++;
      if (!core_in_reset) begin
        core_in_reset = 1;
        on_core_reset();
      end
      for (int a = 0; a < 2; a++) begin
        if (frame_count[a] > 0) lose(int'(id_of(frame_context[a][0])));
        if (arrival[a].index < arrival[a].contexts.size()
            && (arrival[a].beat > 0 || (a_valid[a] && a_ready[a] === 1'b1))) begin
          lose(int'(arrival[a].controls[arrival[a].index][55:32]));
        end
      end
      for (int e = 0; e < 2; e++) begin
        frame_count[e] = 0;
        frame_discard[e] = 0;
        egr_beat[e] = 0;
        egr_started[e] = 0;
        egr_stalled[e] = 0;
      end
    end else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        if (reg_enable) begin
          start_session();
          reload_pending = 0;
        end
      end
      low_edges = 0;
      if (high_edges < 1000000) high_edges++;
      // in test mode the reset comes straight from the pin, two edges earlier
      if (high_edges == (scan_mode ? 1 : 3)) cycle_count = 5'd0;
      else cycle_count = cycle_count + 5'd1;
    end
    zero_window = (core_in_reset && low_edges >= 4) || (!core_in_reset && high_edges <= 3 + 120);

    if (checks_on && zero_window) begin
      if (arr0_tready !== 1'b0 || arr1_tready !== 1'b0 || dsp_valid !== '0 || ret_credit !== '0
          || egr0_tvalid !== 1'b0 || egr1_tvalid !== 1'b0) begin
        fail($sformatf("ready or valid not 0 during a core reset or its sweep (tready %b%b dsp_valid %b ret_credit %b tvalid %b%b)",
                       arr1_tready, arr0_tready, dsp_valid, ret_credit, egr1_tvalid, egr0_tvalid));
      end
    end

    if (checks_on && !core_in_reset) begin
      // arrivals
      for (int a = 0; a < 2; a++) begin
        if (a_ready[a] === 1'bx) fail($sformatf("arr%0d_tready unknown", a));
        if (arrivals_blocked && a_ready[a] === 1'b1) begin
          fail($sformatf("arr%0d_tready 1 while the core is not running or still draining (%0d contexts held, %0d at processors)",
                         a, pending_contexts(), held_at_processors()));
        end
        if (a_valid[a] && a_ready[a] === 1'b1) begin
          last_event = now;
          if (frame_discard[a]) begin
            if (a_last[a]) frame_discard[a] = 0;
          end else begin
            frame_context[a][frame_count[a]] = a_data[a];
            if (frame_count[a] == 0) port_held[a]++;
            frame_count[a]++;
            if (a_last[a] && frame_count[a] < 4) begin
              c_protocol++;
              port_held[a]--;
              frame_count[a] = 0;
            end else if (frame_count[a] == 4) begin
              on_buffered(a, frame_context[a]);
              frame_count[a] = 0;
              if (!a_last[a]) begin
                c_protocol++;
                frame_discard[a] = 1;
              end
            end
          end
        end
      end

      // dispatch links
      for (int p = 0; p < PROCS; p++) begin
        if (dsp_valid[p] === 1'bx || ret_credit[p] === 1'bx) fail($sformatf("dsp_valid or ret_credit of link %0d unknown", p));
        if (dsp_beat[p] == 0) begin
          if (dsp_valid[p] === 1'b1) begin
            if (ret_credit[p] !== 1'b1) fail($sformatf("link %0d: beat 0 without ret_credit", p));
            if (dsp_last[p] !== 1'b0) fail($sformatf("link %0d: dsp_last on beat 0", p));
            dsp_context[p][0] = dsp_data[p];
            on_dispatch_start(p, dsp_data[p]);
            return_credits[p]++;
            dsp_beat[p] = 1;
          end else if (ret_credit[p] === 1'b1) begin
            fail($sformatf("link %0d: ret_credit without a dispatch", p));
          end
        end else begin
          if (ret_credit[p] !== 1'b0) fail($sformatf("link %0d: ret_credit on beat %0d", p, dsp_beat[p]));
          if (dsp_valid[p] !== 1'b1) begin
            fail($sformatf("link %0d: dsp_valid low on beat %0d", p, dsp_beat[p]));
            dsp_beat[p] = 0;
          end else begin
            if (dsp_last[p] !== (dsp_beat[p] == 3)) fail($sformatf("link %0d: dsp_last %b on beat %0d", p, dsp_last[p], dsp_beat[p]));
            dsp_context[p][dsp_beat[p]] = dsp_data[p];
            dsp_beat[p]++;
            if (dsp_beat[p] == 4) begin
              on_dispatch_done(p, dsp_context[p]);
              dsp_beat[p] = 0;
            end
          end
        end
      end

      // dispatch credits, each taken against the dispatches granted up to its cycle, five cycles before their beat 0
      for (int p = 0; p < PROCS; p++) begin
        automatic bit pulse = credit_delay[p][4];
        credit_delay[p] = {credit_delay[p][3:0], dsp_credit[p] === 1'b1};
        credit_late[p] = 0;
        if (pulse) begin
          if (outstanding[p] == 0) begin
            // the pulse is judged five cycles late, and one from before an ERROR_CLEAR was cleared with the count
            if (now - 5 > cleared_through) c_protocol++;
          end else begin
            outstanding[p]--;
            credit_late[p] = 1;
          end
        end
      end

      // return links, framed by counting beats
      for (int p = 0; p < PROCS; p++) begin
        if (ret_beat[p] == 0) begin
          if (ret_valid[p]) begin
            ret_error[p] = 0;
            ret_settled[p] = 0;
            ret_late[p] = '0;
            ret_start[p] = now;
            if (return_credits[p] == 0) begin
              ret_dropped[p] = 1;
              c_protocol++;
            end else begin
              ret_dropped[p] = 0;
              return_credits[p]--;
            end
          end
        end
        if (ret_beat[p] > 0 && !ret_valid[p] && !ret_error[p] && !ret_dropped[p]) begin
          ret_error[p] = 1;
          c_protocol++;
        end
        if (ret_beat[p] > 0 && !ret_valid[p]) begin
          for (int k = ret_beat[p]; k < 4; k++) ret_late[p][k] = 1'b1;
        end
        if (ret_valid[p]) begin
          if (ret_last[p] != (ret_beat[p] == 3) && !ret_error[p] && !ret_dropped[p]) begin
            ret_error[p] = 1;
            c_protocol++;
          end
          ret_context[p][ret_beat[p]] = ret_data[p];
          ret_beat[p]++;
          if (ret_beat[p] == 4) begin
            if (!ret_dropped[p] && !ret_settled[p]) on_return(p, ret_context[p], ret_late[p]);
            ret_beat[p] = 0;
          end
        end
      end

      // egress ports
      for (int e = 0; e < 2; e++) begin
        if (e_valid[e] === 1'bx) fail($sformatf("egr%0d_tvalid unknown", e));
        if (egr_stalled[e] && (e_valid[e] !== 1'b1 || e_data[e] !== egr_held_data[e] || e_last[e] !== egr_held_last[e])) begin
          fail($sformatf("egress %0d changed a beat before tready", e));
        end
        egr_stalled[e] = e_valid[e] === 1'b1 && !e_ready[e];
        egr_held_data[e] = e_data[e];
        egr_held_last[e] = e_last[e];
        if (e_valid[e] === 1'b1 && egr_beat[e] == 0 && !egr_started[e]) begin
          automatic int id = int'(id_of(e_data[e]));
          egr_started[e] = 1;
          if (id < context_count && state[id] == ST_BUFFERED && visits[id] == 0 && !in_flight[id]) begin
            on_first_transfer(id, $sformatf("egress %0d", e));
          end
          if (id < context_count && at_processor[id]) settle_return(id);

        end
        if (e_valid[e] === 1'b1 && e_ready[e]) begin
          if (e_last[e] !== (egr_beat[e] == 3)) fail($sformatf("egress %0d: tlast %b on beat %0d", e, e_last[e], egr_beat[e]));
          egr_context[e][egr_beat[e]] = e_data[e];
          egr_beat[e]++;
          if (measuring) window_egress_beats[e]++;
          if (egr_beat[e] == 4) begin
            on_egress(e, egr_context[e]);
            egr_beat[e] = 0;
            egr_started[e] = 0;
          end
        end
      end
    end

    count_history[0][now % 256] = c_arrived;
    count_history[1][now % 256] = c_dispatched;
    count_history[2][now % 256] = c_recirculated;
    count_history[3][now % 256] = c_egressed;

    // return lane reserve, as seen at the grant five cycles ago
    while (lane_check_link.size() > 0) begin
      automatic int p = lane_check_link.pop_front();
      automatic int id = lane_check_context.pop_front();
      if (lane_used[p] > lane_used_max) lane_used_max = lane_used[p];
      if (lane_used[p] > RET_SLOTS) fail($sformatf("return lane %0d: %0d slots in use", p, lane_used[p]));
      if (visits[id] == 1 && lane_used[p] > RET_SLOTS - RET_RESERVE) begin
        fail($sformatf("arrival dispatch of context %0d left return lane %0d with %0d free slots", id, p, RET_SLOTS - lane_used[p]));
      end
    end

    if (measuring) begin
      window_cycles++;
      window_waiting += longint'(returned_waiting);
      for (int a = 0; a < 2; a++) if (a_ready[a] === 1'b1) window_arrival_ready[a]++;
    end
    if (block_until_empty && pending_contexts() == 0) begin
      block_until_empty = 0;
      arrivals_blocked = 0;
    end

    // watchdog
    if (now > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      $display("BENCH FAIL %s", test_name);
      $finish;
    end
    if (checks_on && !watchdog_paused && pending_contexts() > 0 && now - last_progress > 20000) begin
      fail($sformatf("watchdog: no progress for 20000 cycles with %0d contexts held (%0d at processors, %0d returned and waiting)",
                     pending_contexts(), held_at_processors(), returned_waiting));
      $display("BENCH FAIL %s", test_name);
      $finish;
    end

    // models
    if (core_rst_n !== 1'b1) begin
      for (int p = 0; p < PROCS; p++) processor[p].reset();
      egress[0].tready = 0;
      egress[1].tready = 0;
    end else begin
      for (int p = 0; p < PROCS; p++) processor[p].step(now, dsp_valid[p] === 1'b1, dsp_data[p], ret_credit[p] === 1'b1);
      for (int e = 0; e < 2; e++) egress[e].step(egr_beat[e]);
    end
    arrival[0].step(arr0_tready === 1'b1);
    arrival[1].step(arr1_tready === 1'b1);

    arr0_tdata <= arrival[0].tdata;
    arr0_tvalid <= arrival[0].tvalid;
    arr0_tlast <= arrival[0].tlast;
    arr1_tdata <= arrival[1].tdata;
    arr1_tvalid <= arrival[1].tvalid;
    arr1_tlast <= arrival[1].tlast;
    for (int p = 0; p < PROCS; p++) begin
      dsp_credit[p] <= processor[p].credit;
      ret_data[p] <= processor[p].rdata;
      ret_valid[p] <= processor[p].rvalid;
      ret_last[p] <= processor[p].rlast;
    end
    egr0_tready <= egress[0].tready;
    egr1_tready <= egress[1].tready;
  end

  // apb
  logic [31:0] apb_rdata;
  bit          apb_err;
  int          apb_waits;

  // inputs change at the falling edge, and the registered outputs are read there
  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata);
    // CTRL writes are always accepted, and the core may start before the access ends
    if (write && addr[11:2] == A_CTRL[11:2]) begin
      if (wdata[0] && !reg_enable && stopping) begin
        reload_pending = 1;
        stopping = 0;
      end
      if (!wdata[0] && reg_enable) stopping = 1;
      reg_enable = wdata[0];
    end
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_waits = 0;
    #0.05;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      #0.05;
      apb_waits++;
      if (apb_waits > 200) begin
        fail($sformatf("apb access to %03h never completes", addr));
        break;
      end
    end
    apb_rdata = apb_prdata;
    apb_err = apb_pslverr === 1'b1;

    // An accepted ERROR_CLEAR also restarts both error counters at the edge that completes the write. The model
    // waits 1 ps so that a core edge at the same time counts as before the clear.
    @(posedge pclk);
    #0.001;
    if (write && !apb_err && addr[11:2] == A_CMD[11:2] && wdata[1]) begin
      cleared_through = now;
      c_protocol = 0;
      c_order = 0;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (write && !apb_err) begin
      if (addr[11:2] == A_HASH_SEED[11:2]) reg_seed = wdata;
      if (addr[11:2] == A_PHASE_OFFSET[11:2]) reg_offsets = wdata[23:0];
      for (int p = 0; p < PROCS; p++) begin
        if (addr[11:2] == 10'(8 + p)) reg_limit[p] = wdata[5:0];
      end
    end
  endtask

  function automatic bit is_counter(logic [11:0] addr);
    return addr[11:2] >= A_ARRIVED[11:2] && addr[11:2] <= A_ORDER_ERRORS[11:2];
  endfunction

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    apb_access(1, addr, data);
    if (apb_err != expect_error) begin
      fail($sformatf("apb write %08h to %03h: pslverr %0d, expected %0d", data, addr, apb_err, expect_error));
    end
    if (apb_waits != 0) fail($sformatf("apb write to %03h took %0d wait states", addr, apb_waits));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    apb_access(0, addr, 32'h0);
    data = apb_rdata;
    if (apb_err != expect_error) fail($sformatf("apb read of %03h: pslverr %0d, expected %0d", addr, apb_err, expect_error));
    if (apb_err && apb_rdata !== 32'h0) fail($sformatf("apb read of %03h with pslverr returned %08h", addr, apb_rdata));
    if (is_counter(addr) && !apb_err) begin
      if (apb_waits > 12) fail($sformatf("counter read of %03h took %0d wait states", addr, apb_waits));
    end else if (apb_waits != 0) begin
      fail($sformatf("apb read of %03h took %0d wait states", addr, apb_waits));
    end
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("register %03h reads %08h, expected %08h", addr, data, value & mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(A_STATUS, status);
  endtask

  task automatic wait_status(int bit_index, bit value, int timeout_us = 200);
    logic [31:0] status;
    realtime start = $realtime;
    forever begin
      read_status(status);
      if (status[bit_index] === value) break;
      if ($realtime - start > timeout_us * 1000.0) begin
        fail($sformatf("STATUS bit %0d did not become %0d (STATUS %08h, %0d contexts held, %0d at processors, port beats %0d %0d)",
                       bit_index, value, status, pending_contexts(), held_at_processors(), frame_count[0], frame_count[1]));
        break;
      end
    end
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic configure(logic [31:0] hash_seed, logic [23:0] offsets, int limits[PROCS]);
    apb_write(A_HASH_SEED, hash_seed);
    apb_write(A_PHASE_OFFSET, {8'h0, offsets});
    for (int p = 0; p < PROCS; p++) apb_write(A_CREDIT_LIMIT + 12'(4 * p), 32'(limits[p]));
    apb_expect(A_HASH_SEED, hash_seed);
    apb_expect(A_PHASE_OFFSET, {8'h0, offsets}, 32'h00FFFFFF);
    for (int p = 0; p < PROCS; p++) apb_expect(A_CREDIT_LIMIT + 12'(4 * p), 32'(limits[p]), 32'h3F);
  endtask

  task automatic enable_core();
    arrivals_blocked = 0;
    apb_write(A_CTRL, 32'h1);
    wait_status(S_RUNNING, 1);
  endtask

  task automatic disable_core();
    apb_write(A_CTRL, 32'h0);
    core_cycles(12);
    arrivals_blocked = 1;
  endtask

  task automatic wait_all_out(int timeout_cycles = 200000);
    longint start = now;
    forever begin
      core_cycles(16);
      if (arrival[0].idle() && arrival[1].idle() && frame_count[0] == 0 && frame_count[1] == 0
          && pending_contexts() == 0) break;
      if (now - start > timeout_cycles) begin
        fail($sformatf("%0d contexts still held after %0d cycles (parsers at %0d of %0d and %0d of %0d, beats %0d %0d, tready %b%b)",
                       pending_contexts(), timeout_cycles, arrival[0].index, arrival[0].contexts.size(),
                       arrival[1].index, arrival[1].contexts.size(), frame_count[0], frame_count[1], arr1_tready, arr0_tready));
        break;
      end
    end
  endtask

  task automatic wait_out(int id, int timeout_cycles = 50000);
    longint start = now;
    while (state[id] == ST_NONE || state[id] == ST_BUFFERED) begin
      core_cycles(1);
      if (now - start > timeout_cycles) begin
        fail($sformatf("context %0d did not leave within %0d cycles", id, timeout_cycles));
        break;
      end
    end
  endtask

  // the six counters read back to back, each setup phase right after the previous transfer
  task automatic check_counters();
    longint expected[6];

    core_cycles(40);
    expected = '{c_arrived, c_dispatched, c_recirculated, c_egressed, c_protocol, c_order};
    @(negedge pclk);
    for (int k = 0; k < 6; k++) begin
      logic [11:0] addr = A_ARRIVED + 12'(4 * k);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = addr;
      @(negedge pclk);
      apb_penable = 1'b1;
      apb_waits = 0;
      #0.05;
      while (apb_pready !== 1'b1 && apb_waits <= 200) begin
        @(negedge pclk);
        #0.05;
        apb_waits++;
      end
      if (apb_pslverr !== 1'b0 || apb_waits > 12) begin
        fail($sformatf("counter read of %03h: pslverr %b after %0d wait states", addr, apb_pslverr, apb_waits));
      end
      if (apb_prdata !== 32'(expected[k])) fail($sformatf("register %03h reads %08h, expected %08h", addr, apb_prdata, 32'(expected[k])));
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // a counter read while it counts, against the events seen at the ports from first to last cycles after the
  // core cycle in which its setup phase ends
  task automatic read_counting(int k, int first, int last);
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    longint setup;

    fork
      apb_read(A_ARRIVED + 12'(4 * k), value);
      begin
        @(posedge pclk iff apb_psel);
        setup = now;
      end
    join
    low = 32'(count_history[k][(setup + first) % 256]);
    high = 32'(count_history[k][(setup + last) % 256]);
    if (value < low || value > high) begin
      fail($sformatf("counter %03h read %0d while it counted, not %0d to %0d", A_ARRIVED + 12'(4 * k), value, low, high));
    end
  endtask

  // an ERROR_CLEAR against a credit error of processor 6, seen in the last core cycle that ends before the write
  // completes, or in the first one after it
  task automatic clear_against_error(bit after);
    realtime completion;

    fork
      apb_write(A_CMD, 32'h2);
      begin
        @(posedge pclk iff apb_psel);
        completion = $realtime + 10.0;
        forever begin
          @(negedge core_clk);
          if ($realtime + period_ns / 2.0 + (after ? 1.0 : 2.0) * period_ns > completion) break;
        end
        processor[6].inject_spurious_credit = 1;
      end
    join
    core_cycles(60);
    apb_expect(A_STATUS, after ? 32'h20 : 32'h0, 32'h20);
  endtask

  task automatic check_every_context_out();
    for (int id = 0; id < context_count; id++) begin
      if (state[id] == ST_BUFFERED) fail($sformatf("context %0d never left", id));
      if (state[id] == ST_NONE && !expected_info[id][INFO_DISCARDED]) begin
        fail($sformatf("context %0d never arrived", id));
      end
    end
  endtask


  task automatic check_reset_values();
    apb_expect(A_CTRL, 32'h0);
    apb_expect(A_HASH_SEED, 32'h0);
    apb_expect(A_PHASE_OFFSET, {8'h0, DEFAULT_OFFSETS}, 32'h00FFFFFF);
    for (int p = 0; p < PROCS; p++) apb_expect(A_CREDIT_LIMIT + 12'(4 * p), 32'd8, 32'h3F);
    apb_expect(A_CMD, 32'h0);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    presetn = 1'b0;
    core_cycles(20);
    @(negedge pclk) presetn = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    wait_status(S_CORE_READY, 1);
    check_reset_values();
    apb_expect(A_STATUS, 32'h0000000D, 32'h0000007F);
  endtask

  task automatic core_reset(int cycles);
    @(negedge core_clk) core_rst_n = 1'b0;
    core_cycles(cycles);
    @(negedge core_clk) core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles);
    @(negedge pclk) presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    @(negedge pclk) presetn = 1'b1;
    reg_enable = 0;
    reg_seed = 32'h0;
    reg_offsets = DEFAULT_OFFSETS;
    for (int p = 0; p < PROCS; p++) reg_limit[p] = 6'd8;
    stopping = 1;
  endtask

  task automatic finish_run();
    check_every_context_out();
    if (errors == 0) begin
      $display("run %s: %0d contexts out, %0d cancelled, %0d dispatches", test_name, out_total, cancelled_total, c_dispatched);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  task automatic set_processors(int service, int latency_min, int latency_max, int spread);
    for (int p = 0; p < PROCS; p++) begin
      processor[p].service = service;
      processor[p].latency_min = latency_min + spread * p;
      processor[p].latency_max = latency_max + spread * p;
    end
  endtask

  task automatic set_egress(int ready_percent);
    egress[0].ready_percent = ready_percent;
    egress[1].ready_percent = ready_percent;
  endtask

  function automatic logic [23:0] rotated_offsets(int shift);
    logic [23:0] o;
    for (int p = 0; p < PROCS; p++) o[3*p +: 3] = 3'((p + shift) % 8);
    return o;
  endfunction

  // runs
  task automatic wait_barrier_done(int level, int timeout_cycles = 200000);
    longint start = now;
    forever begin
      bit sent = 1;
      core_cycles(16);
      for (int a = 0; a < 2; a++) begin
        if (arrival[a].tvalid) sent = 0;
        if (arrival[a].index < arrival[a].contexts.size()
            && arrival[a].barrier_of(arrival[a].index) <= level) sent = 0;
        if (frame_count[a] != 0) sent = 0;
      end
      if (sent && pending_contexts() == 0) break;
      if (now - start > timeout_cycles) begin
        fail($sformatf("contexts up to barrier %0d still held after %0d cycles", level, timeout_cycles));
        break;
      end
    end
  endtask

  task automatic set_barrier(int level);
    arrival[0].barrier = level;
    arrival[1].barrier = level;
  endtask

  task automatic all_limits(output int limits[PROCS], input int value);
    for (int p = 0; p < PROCS; p++) limits[p] = value;
  endtask

  task automatic run_workload();
    int limits[PROCS];

    int limit = 16;
    int latency_min = 12;
    int latency_max = 36;

    // other settings for exploration, the committed run uses the defaults
    void'($value$plusargs("credit_limit=%d", limit));
    void'($value$plusargs("latency_min=%d", latency_min));
    void'($value$plusargs("latency_max=%d", latency_max));
    all_limits(limits, limit);
    configure(32'h0, DEFAULT_OFFSETS, limits);
    set_processors(4, latency_min, latency_max, 3);
    set_egress(97);
    enable_core();
    core_cycles(1000);
    window_start_ns = $realtime;
    measuring = 1;
    core_cycles(2500);

    // counter reads while they count
    read_counting(0, -3, 0);
    read_counting(1, 4, 6);
    read_counting(2, 4, 6);
    read_counting(3, -1, 1);
    core_cycles(2500 - int'(window_cycles - 2500));
    measuring = 0;
    window_end_ns = $realtime;
    wait_all_out();
    check_counters();
    $display("window of %0d cycles: %0d dispatches, %0d recirculated, egress beats %0d and %0d",
             window_cycles, window_dispatches, window_recirculations, window_egress_beats[0], window_egress_beats[1]);
    $display("window: arrival ports ready in %0d and %0d cycles, %0d contexts buffered, mean %0.1f returned contexts waiting",
             window_arrival_ready[0], window_arrival_ready[1], window_buffered, real'(window_waiting) / real'(window_cycles));
    $display("FIGURE dispatch_rate %0.4f", real'(window_dispatches) / real'(window_cycles));
    $display("FIGURE recirculated_share %0.4f", real'(window_recirculations) / real'(window_dispatches));
    $display("FIGURE egress0_busy %0.4f", real'(window_egress_beats[0]) / real'(window_cycles));
    $display("FIGURE egress1_busy %0.4f", real'(window_egress_beats[1]) / real'(window_cycles));
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
  endtask

  task automatic run_recirc_latency();
    int limits[PROCS];

    all_limits(limits, 8);
    configure(32'h0, DEFAULT_OFFSETS, limits);
    set_processors(1, 2, 9, 0);
    set_egress(100);
    enable_core();
    measure_latency = 1;
    for (int level = 1; level <= 24; level++) begin
      set_barrier(level);
      wait_out(id_with_barrier((level - 1) % 2, level, 0));
    end
    measure_latency = 0;
    wait_all_out();
    check_counters();
    if (latency_count < 40) fail($sformatf("only %0d recirculations measured", latency_count));
    $display("FIGURE uncontended_recirc_cycles %0d", latency_max);
  endtask

  task automatic run_core_reset();
    int limits[PROCS];
    longint egressed_before;
    logic [31:0] data;

    all_limits(limits, 12);
    configure(32'h2468ACE1, rotated_offsets(3), limits);
    set_processors(4, 10, 40, 2);
    set_egress(90);
    arrival[0].gap_percent = 10;
    arrival[1].gap_percent = 10;
    enable_core();
    core_cycles(2500);
    for (int k = 0; k < 2000 && !arrival[0].mid_context(); k++) core_cycles(1);
    if (!arrival[0].mid_context()) fail("arrival port 0 never between beats");

    // reset in mid-traffic, with a processor that never returns and accesses while it is held
    processor[3].hold_return = 1;
    core_cycles(200);
    @(negedge core_clk) core_rst_n = 1'b0;
    apb_access(0, A_DISPATCHED, 32'h0);
    if (!apb_err || apb_rdata !== 32'h0 || apb_waits == 0 || apb_waits > 12) begin
      fail($sformatf("counter read as a core reset starts: pslverr %0d data %08h waits %0d", apb_err, apb_rdata, apb_waits));
    end
    repeat (5) @(posedge pclk);
    apb_read(A_ARRIVED, data, 1);
    apb_write(A_CMD, 32'h2, 1);
    apb_write(A_HASH_SEED, 32'h1, 1);
    processor[3].hold_return = 0;
    @(negedge core_clk) core_rst_n = 1'b1;

    // first cycle after the reset: an APB access, and the held arrival beat
    apb_access(0, A_DISPATCHED, 32'h0);
    if (!apb_err || apb_rdata !== 32'h0 || apb_waits != 0) begin
      fail($sformatf("counter read just after a core reset: pslverr %0d data %08h waits %0d", apb_err, apb_rdata, apb_waits));
    end
    apb_expect(A_STATUS, 32'h0, 32'h7F);
    egressed_before = out_total;
    wait_status(S_CORE_READY, 1);
    wait_status(S_RUNNING, 1);
    wait_barrier_done(0);
    check_counters();
    if (out_total - egressed_before < 200) fail($sformatf("only %0d contexts left after the reset", out_total - egressed_before));

    // resets of two cycles while return lane 7 reads, the only lane that holds returned contexts
    note("short core resets");
    for (int p = 0; p < PROCS - 1; p++) processor[p].hold_return = 1;
    arrival[0].gap_percent = 50;
    arrival[1].gap_percent = 50;
    set_barrier(1);
    for (int k = 0; k < 12; k++) begin
      core_cycles(100 + 13 * k);
      if (arrival[0].idle() && arrival[1].idle()) fail("short core resets: no arrivals left");
      @(negedge core_clk) core_rst_n = 1'b0;
      core_cycles(2);
      @(negedge core_clk) core_rst_n = 1'b1;
      core_cycles(160);
      wait_status(S_RUNNING, 1);
    end
    for (int p = 0; p < PROCS; p++) processor[p].hold_return = 0;
    wait_all_out();
    check_counters();
  endtask

  task automatic run_apb_reset();
    int limits[PROCS];

    all_limits(limits, 10);
    configure(32'h0, rotated_offsets(5), limits);
    set_processors(4, 10, 40, 2);
    set_egress(95);
    enable_core();
    set_barrier(1);
    core_cycles(600);

    // reset alone while contexts are held and port 1 has part of a context
    for (int k = 0; k < 2000 && !arrival[1].mid_context(); k++) core_cycles(1);
    if (!arrival[1].mid_context()) fail("arrival port 1 never between beats");
    arrival[1].gap_percent = 100;
    for (int p = 0; p < 4; p++) processor[p].hold_return = 1;
    core_cycles(100);
    note($sformatf("APB reset with %0d beats of a context on port 1, then drain and hold", arrival[1].beat));
    apb_reset(3);
    apb_access(0, A_CTRL, 32'h0);
    if (apb_err || apb_rdata !== 32'h0 || apb_waits > 6) begin
      fail($sformatf("CTRL read just after an APB reset: pslverr %0d data %08h waits %0d", apb_err, apb_rdata, apb_waits));
    end
    arrivals_blocked = 1;
    check_reset_values();
    apb_expect(A_ARRIVED, 32'(c_arrived));
    core_cycles(400);
    for (int p = 0; p < 4; p++) processor[p].hold_return = 0;
    wait_status(S_DRAINED, 1);
    apb_expect(A_STATUS, 32'h0000000D, 32'h1F);
    core_cycles(1000);
    check_counters();

    // enable again under a new configuration, and port 1 finishes its context
    note("enable under a new configuration");
    all_limits(limits, 6);
    configure(32'h0, rotated_offsets(2), limits);
    enable_core();
    arrival[1].gap_percent = 0;
    set_barrier(2);
    wait_all_out();
    check_counters();

    // a counter read cut by an APB reset is held through it and answered after it
    fork
      apb_access(0, A_ARRIVED, 32'h0);
      apb_reset(3);
    join
    if (apb_err || apb_rdata !== 32'(c_arrived)) begin
      fail($sformatf("counter read across an APB reset: pslverr %0d data %08h, expected %08h", apb_err, apb_rdata, 32'(c_arrived)));
    end
  endtask

  task automatic run_apb_reset_enable();
    int limits[PROCS];

    all_limits(limits, 10);
    configure(32'h0, rotated_offsets(5), limits);
    set_processors(4, 10, 40, 2);
    set_egress(95);
    enable_core();
    set_barrier(1);
    core_cycles(900);

    // reset alone with the enable written at once, while contexts are in flight
    for (int p = 4; p < PROCS; p++) processor[p].hold_return = 1;
    core_cycles(100);
    note("APB reset, then ENABLE at once while contexts are in flight");
    apb_reset(2);

    // the drain starts once the cleared ENABLE has crossed, while the write below waits
    fork
      apb_access(1, A_CTRL, 32'h1);
      begin
        core_cycles(12);
        arrivals_blocked = 1;
        block_until_empty = 1;
      end
    join
    if (apb_err || apb_waits > 6) fail($sformatf("CTRL write just after an APB reset: pslverr %0d waits %0d", apb_err, apb_waits));
    apb_write(A_HASH_SEED, 32'h5, 1);
    core_cycles(300);
    note("processors 4 to 7 return");
    for (int p = 4; p < PROCS; p++) processor[p].hold_return = 0;
    wait_status(S_RUNNING, 1);
    set_barrier(2);
    wait_all_out();
    check_counters();
  endtask

  task automatic run_backpressure();
    int limits[PROCS];

    all_limits(limits, 8);
    configure(32'h0BADF00D, DEFAULT_OFFSETS, limits);
    set_processors(3, 8, 30, 4);
    set_egress(60);
    arrival[0].gap_percent = 30;
    arrival[1].gap_percent = 30;
    enable_core();
    core_cycles(3000);
    set_egress(85);
    wait_all_out();
    check_counters();
  endtask

  task automatic run_flow_order();
    int limits[PROCS];
    int aligned = 0;

    all_limits(limits, 8);
    configure(32'h5A5A0F0F, DEFAULT_OFFSETS, limits);
    set_processors(2, 4, 12, 0);
    set_egress(100);
    enable_core();

    // one flow back to back
    set_barrier(1);
    wait_barrier_done(1);

    // one bucket at the heads of both ports in one cycle
    for (int level = 2; level <= 25; level++) begin
      int first = id_with_barrier(0, level, 0);
      int second = id_with_barrier(1, level, 0);
      set_barrier(level);
      wait_out(first);
      wait_out(second);
      if (t_buffered[first] == t_buffered[second]) begin
        aligned++;
        if (t_first[second] < t_first[first]) begin
          fail($sformatf("contexts %0d and %0d of bucket %0h buffered together, port 1 granted first",
                         first, second, bucket_at[first]));
        end
      end
    end
    if (aligned < 12) fail($sformatf("only %0d of 24 same-bucket pairs arrived in one cycle", aligned));

    // a lookup racing the decrement of the previous context of its flow
    for (int level = 26; level <= 59; level++) begin
      int port = (level - 26) % 2;
      int older = id_with_barrier(port, level, 0);
      int younger = id_with_barrier(port, level, 1);
      int offset = ((level - 26) % 17) - 8;
      bit ready;
      longint start = now;

      egress[0].hold_last = 1;
      egress[1].hold_last = 1;
      set_barrier(level);
      do begin
        core_cycles(1);
        ready = arrival[port].waiting_release;
        ready &= (egr_beat[0] == 3 && int'(id_of(egr_context[0][0])) == older)
                 || (egr_beat[1] == 3 && int'(id_of(egr_context[1][0])) == older);
      end while (!ready && now - start < 5000);
      if (!ready) fail($sformatf("race %0d: context %0d never reached its last egress beat", level, older));
      if (offset >= 0) begin
        arrival[port].release_level = level;
        core_cycles(offset);
        egress[0].hold_last = 0;
        egress[1].hold_last = 0;
      end else begin
        egress[0].hold_last = 0;
        egress[1].hold_last = 0;
        core_cycles(-offset);
        arrival[port].release_level = level;
      end
      wait_out(younger);
    end

    // lookups racing increments
    set_barrier(60);
    wait_barrier_done(60);

    // one table bank at full load
    set_barrier(61);
    wait_barrier_done(61);

    // two counts of one table word, one from each port in the same cycle
    for (int level = 62; level <= 77; level++) begin
      set_barrier(level);
      wait_barrier_done(level);
    end
    wait_all_out();
    check_counters();
  endtask

  task automatic run_reconfig();
    int limits[PROCS];
    logic [23:0] paired;
    longint start;

    limits = '{8, 4, 2, 1, 8, 8, 3, 8};
    configure(32'h13579BDF, rotated_offsets(3), limits);
    set_processors(3, 10, 40, 2);
    processor[5].hold_credit = 1;
    set_egress(90);
    enable_core();

    // refused and accepted writes while running
    apb_write(A_HASH_SEED, 32'h1, 1);
    apb_write(A_PHASE_OFFSET, 32'h0, 1);
    apb_write(A_CREDIT_LIMIT + 12'h4, 32'h3, 1);
    apb_expect(A_HASH_SEED, 32'h13579BDF);
    apb_expect(A_CREDIT_LIMIT + 12'h4, 32'h4, 32'h3F);
    apb_write(A_CMD, 32'h1, 1);
    apb_write(A_CMD, 32'h2, 0);
    apb_write(A_CMD, 32'h0, 0);
    apb_expect(A_CMD, 32'h0);

    // every context of the first configuration in, then disable while some are held
    note("first configuration running");
    while (arrival[0].index < count_with_barrier(0, 0) || arrival[1].index < count_with_barrier(1, 0)) core_cycles(8);
    for (int p = 0; p < PROCS; p++) processor[p].hold_return = 1;
    core_cycles(50);
    note("disable with contexts held at every processor");
    disable_core();
    apb_write(A_HASH_SEED, 32'h7E57AB1E, 1);
    apb_write(A_CMD, 32'h1, 0);
    apb_expect(A_STATUS, 32'h00000011, 32'h11);
    core_cycles(60);
    apb_expect(A_STATUS, 32'h00000011, 32'h1B);
    apb_write(A_CMD, 32'h1, 1);
    apb_write(A_CMD, 32'h2, 1);
    note("processors return");
    for (int p = 0; p < PROCS; p++) processor[p].hold_return = 0;
    wait_status(S_CMD_BUSY, 0);
    wait_status(S_DRAINED, 1);
    if (outstanding[5] != 8) fail($sformatf("processor 5 holds %0d credits, not its limit of 8", outstanding[5]));

    // second configuration: a lower limit at the processor that is at its limit, and a limit of 0
    limits = '{8, 8, 0, 8, 8, 3, 8, 8};
    for (int p = 0; p < PROCS; p++) paired[3*p +: 3] = 3'(2 * (p / 2));
    configure(32'h7E57AB1E, paired, limits);
    note("second configuration, enabled while a table clear runs");
    set_barrier(1);
    apb_write(A_CMD, 32'h1);
    arrivals_blocked = 1;
    apb_write(A_CTRL, 32'h1);
    start = now;
    core_cycles(40);
    apb_expect(A_STATUS, 32'h00000013, 32'h1B);
    while (now - start < 96) core_cycles(1);
    arrivals_blocked = 0;
    wait_status(S_CMD_BUSY, 0);
    core_cycles(1500);
    note("processor 5 returns its credits");
    processor[5].credit_gap = 60;
    processor[5].hold_credit = 0;
    wait_all_out();
    check_counters();
  endtask

  // two contexts whose processors change the flow hash, so that each decrement at egress finds a count of 0 in
  // its own bank, released on both egress ports in one cycle
  task automatic hold_order_errors(int level, int bank0, int bank1, ref bit [8191:0] used, output int ids[2]);
    int banks[2] = '{bank0, bank1};
    bit held;
    longint start;

    for (int port = 0; port < 2; port++) begin
      logic [31:0] flow;
      logic [12:0] home;
      logic [12:0] target;
      do begin
        flow = case_rng.next();
        home = bucket_of(flow, session_seed[session]);
        target = bucket_of(flow ^ 32'h1, session_seed[session]);
      end while (int'(target[1:0]) != banks[port] || used[home] || used[target] || last_seq.exists(flow));
      used[home] = 1;
      used[target] = 1;
      ids[port] = add_context(port, flow, 8'h0A, level);
    end
    note($sformatf("changed flow hashes of contexts %0d and %0d decrement table banks %0d and %0d", ids[0], ids[1], bank0, bank1));

    // Returns are held until both contexts are at their processors, so that both come back together and are
    // granted one egress port each. A later return could follow the first context into the same port.
    for (int p = 0; p < PROCS; p++) processor[p].hold_return = 1;
    egress[0].hold_last = 1;
    egress[1].hold_last = 1;
    set_barrier(level);
    start = now;
    while (!(at_processor[ids[0]] && at_processor[ids[1]]) && now - start < 5000) core_cycles(1);
    if (!(at_processor[ids[0]] && at_processor[ids[1]])) fail($sformatf("contexts %0d and %0d never reached the processors", ids[0], ids[1]));
    core_cycles(100);
    for (int p = 0; p < PROCS; p++) processor[p].hold_return = 0;

    // both last beats waiting, one on each port
    start = now;
    do begin
      core_cycles(1);
      held = 1;
      for (int e = 0; e < 2; e++) begin
        if (!(egr_beat[e] == 3 && egr_stalled[e] && int'(id_of(egr_context[e][0])) inside {ids[0], ids[1]})) held = 0;
      end
    end while (!held && now - start < 5000);
    if (!held) fail($sformatf("contexts %0d and %0d never waited at their last beats on both egress ports", ids[0], ids[1]));
  endtask

  task automatic order_errors_in_one_cycle(int level, int bank0, int bank1, ref bit [8191:0] used);
    int ids[2];
    logic [31:0] count_first;
    logic [31:0] count_last;

    apb_read(A_ORDER_ERRORS, count_first);
    hold_order_errors(level, bank0, bank1, used, ids);
    egress[0].hold_last = 0;
    egress[1].hold_last = 0;
    wait_out(ids[0]);
    wait_out(ids[1]);
    if (t_out[ids[0]] != t_out[ids[1]]) begin
      fail($sformatf("contexts %0d and %0d left egress in cycles %0d and %0d", ids[0], ids[1], t_out[ids[0]], t_out[ids[1]]));
    end

    core_cycles(40);
    apb_read(A_ORDER_ERRORS, count_last);
    if (count_last - count_first != 32'd2) begin
      fail($sformatf("ORDER_ERRORS rose by %0d, not 2, for ordering errors in table banks %0d and %0d in one cycle",
                     count_last - count_first, bank0, bank1));
    end
    apb_expect(A_STATUS, 32'h40, 32'h40);
  endtask

  task automatic expect_error_counts(logic [31:0] protocol, logic [31:0] order, string when);
    logic [31:0] count;

    apb_read(A_PROTOCOL_ERRORS, count);
    if (count !== protocol) fail($sformatf("%s: PROTOCOL_ERRORS reads %0d, not %0d", when, count, protocol));
    apb_read(A_ORDER_ERRORS, count);
    if (count !== order) fail($sformatf("%s: ORDER_ERRORS reads %0d, not %0d", when, count, order));
  endtask

  task automatic measure_core_period(output realtime period);
    realtime first;

    @(negedge core_clk);
    first = $realtime;
    @(negedge core_clk);
    period = $realtime - first;
  endtask

  // a pulse set at this falling edge shows at the ports in the first cycle that ends after the given time
  task automatic wait_port_cycle_after(realtime at, realtime period);
    do @(negedge core_clk); while ($realtime + 1.5 * period <= at);
  endtask

  // Credit errors of processors 6 and 7 in each of eight cycles, four of them ending at or before the edge that
  // completes the ERROR_CLEAR. The clear's own cycle counts as one, so PROTOCOL_ERRORS must read 7, or 5 or 9
  // with the crossing one cycle either way. Counting every error of that cycle would give an even number.
  task automatic clear_among_credit_errors();
    realtime completion;
    realtime period;
    logic [31:0] count;

    fork
      apb_write(A_CMD, 32'h2);
      begin
        @(posedge pclk iff apb_psel);
        completion = $realtime + 10.0;
        measure_core_period(period);
        wait_port_cycle_after(completion - 4.0 * period, period);
        repeat (8) begin
          processor[6].inject_spurious_credit = 1;
          processor[7].inject_spurious_credit = 1;
          @(negedge core_clk);
        end
      end
    join
    core_cycles(60);
    apb_read(A_PROTOCOL_ERRORS, count);
    note($sformatf("PROTOCOL_ERRORS after an ERROR_CLEAR among 16 credit errors: %0d", count));
    if (!(count inside {32'd5, 32'd7, 32'd9})) begin
      fail($sformatf("ERROR_CLEAR among two credit errors a cycle: PROTOCOL_ERRORS reads %0d, not 7 (5 or 9 across the crossing)", count));
    end
    apb_expect(A_STATUS, 32'h20, 32'h60);
    apb_expect(A_ORDER_ERRORS, 32'h0);

    // the model cannot tell the clear's cycle, so it takes the count once checked
    c_protocol = count;
  endtask

  // Ordering errors of two table banks in one cycle against an ERROR_CLEAR, their last egress beats accepted one
  // core cycle later at each step, from first_offset cycles after the edge that completes the write. A step reads 0
  // with ORDER_ERROR clear or 2 with it set, except where the errors fall in the clear's own cycle, which reads 1
  // with ORDER_ERROR set. The steps must rise through such a 1, twice at most in case the crossing moves.
  task automatic clear_among_order_errors(int first_level, int steps, int first_offset, ref bit [8191:0] used);
    string outcomes = "";
    int ones = 0;
    bit bad = 0;
    logic [31:0] previous = 0;

    for (int step = 0; step < steps; step++) begin
      int ids[2];
      realtime completion;
      realtime period;
      logic [31:0] count;
      logic [31:0] status;

      hold_order_errors(first_level + step, 2 * (step % 2), 2 * (step % 2) + 1, used, ids);
      fork
        apb_write(A_CMD, 32'h2);
        begin
          @(posedge pclk iff apb_psel);
          completion = $realtime + 10.0;
          measure_core_period(period);
          wait_port_cycle_after(completion + real'(first_offset + step - 1) * period, period);
          egress[0].hold_last = 0;
          egress[1].hold_last = 0;
        end
      join
      wait_out(ids[0]);
      wait_out(ids[1]);
      if (t_out[ids[0]] != t_out[ids[1]]) begin
        fail($sformatf("contexts %0d and %0d left egress in cycles %0d and %0d", ids[0], ids[1], t_out[ids[0]], t_out[ids[1]]));
      end
      core_cycles(60);
      apb_read(A_ORDER_ERRORS, count);
      read_status(status);
      outcomes = {outcomes, $sformatf(" %0d%s", count, status[S_ORDER_ERROR] ? "+" : "")};
      if (count > 2 || status[S_ORDER_ERROR] !== (count != 0) || count < previous) bad = 1;
      if (count == 1) ones++;
      previous = count;
      c_order = count;
    end
    note($sformatf("ORDER_ERRORS after each ERROR_CLEAR, + for ORDER_ERROR set:%s", outcomes));
    if (bad || ones == 0 || ones > 2) begin
      fail($sformatf("ERROR_CLEAR against two ordering errors in one cycle: ORDER_ERRORS read%s, not 0, then 1+, then 2+", outcomes));
    end
  endtask

  // release 1.3: ERROR_CLEAR restarts PROTOCOL_ERRORS and ORDER_ERRORS in the cycle in which it clears their bits
  task automatic error_clear_restarts_counters(ref bit [8191:0] used);
    note("ERROR_CLEAR with both error counters above 0");
    if (c_protocol == 0 || c_order == 0) fail($sformatf("error counters at %0d and %0d before the clear", c_protocol, c_order));
    check_counters();
    apb_expect(A_STATUS, 32'h60, 32'h60);
    apb_write(A_CMD, 32'h2);
    core_cycles(60);
    apb_expect(A_STATUS, 32'h0, 32'h60);
    expect_error_counts(0, 0, "after ERROR_CLEAR");
    check_counters();

    // new errors count from 0
    for (int p = 5; p < PROCS; p++) processor[p].inject_spurious_credit = 1;
    order_errors_in_one_cycle(7, 1, 2, used);
    expect_error_counts(3, 2, "new errors after ERROR_CLEAR");
    check_counters();

    // errors in the clear's own cycle
    note("ERROR_CLEAR among errors");
    clear_among_credit_errors();
    check_counters();
    set_egress(100);
    clear_among_order_errors(8, 7, -5, used);
    check_counters();
  endtask

  task automatic run_errors();
    int limits[PROCS];
    int waiting;
    longint cleared_at;
    bit [8191:0] buckets_used = '0;

    all_limits(limits, 8);
    configure(32'h00C0FFEE, DEFAULT_OFFSETS, limits);
    set_processors(3, 8, 24, 1);
    set_egress(95);
    enable_core();
    core_cycles(300);
    processor[2].inject_bad_last = 1;

    // runts, long contexts and a return without ret_last
    wait_barrier_done(0);
    check_counters();
    wait_status(S_PROTOCOL_ERROR, 1);
    apb_write(A_CMD, 32'h3, 1);
    core_cycles(60);
    apb_expect(A_STATUS, 32'h20, 32'h20);
    apb_write(A_CMD, 32'h2);
    core_cycles(60);
    apb_expect(A_STATUS, 32'h0, 32'h60);
    check_counters();

    // credit pulses at a count of 0 on either side of an ERROR_CLEAR, and a return without a credit
    clear_against_error(0);
    clear_against_error(1);
    check_counters();
    processor[1].inject_uncredited_return = 1;
    core_cycles(50);
    check_counters();

    // a gap inside a return, with returns back to back behind it on its link
    for (int p = 0; p < PROCS; p++) processor[p].hold_return = 1;
    set_barrier(1);
    core_cycles(400);
    for (int p = 0; p < PROCS; p++) processor[p].hold_return = 0;
    wait_barrier_done(1);
    check_counters();

    // a processor changes the flow hash, and the bucket stalls
    set_barrier(2);
    wait_barrier_done(2);
    check_counters();
    wait_status(S_ORDER_ERROR, 1);
    waiting = id_with_barrier(0, 3, 0);
    watchdog_paused = 1;
    set_barrier(3);
    while (arrival[1].index < arrival[1].contexts.size() && arrival[1].barrier_of(arrival[1].index) <= 3) core_cycles(16);
    while (state[waiting] == ST_NONE) core_cycles(16);
    core_cycles(3000);
    if (visits[waiting] != 0 || state[waiting] != ST_BUFFERED) fail($sformatf("context %0d of the stalled bucket was let through", waiting));
    if (pending_contexts() != 1) fail($sformatf("%0d contexts held beside the stalled one", pending_contexts() - 1));

    // recovery
    disable_core();
    core_cycles(100);
    apb_expect(A_STATUS, 32'h00000001, 32'h1B);
    apb_write(A_CMD, 32'h1);
    cleared_at = now;
    apb_reset(2);
    repeat (3) @(posedge pclk);
    apb_expect(A_STATUS, 32'h11, 32'h11);
    wait_status(S_CMD_BUSY, 0);
    wait_status(S_DRAINED, 1);
    if (state[waiting] != ST_OUT) fail($sformatf("context %0d still held after the table clear", waiting));
    else if (t_first[waiting] < cleared_at) fail($sformatf("context %0d left count_before the table clear", waiting));
    watchdog_paused = 0;
    configure(32'h00C0FFEE, DEFAULT_OFFSETS, limits);
    enable_core();
    set_barrier(4);
    wait_all_out();
    check_counters();
    apb_write(A_CMD, 32'h2);
    core_cycles(60);
    apb_expect(A_STATUS, 32'h0, 32'h60);

    // ordering errors of two table banks in one cycle are two ordering errors, over all four banks
    order_errors_in_one_cycle(5, 0, 1, buckets_used);
    order_errors_in_one_cycle(6, 2, 3, buckets_used);
    check_counters();

    // credit errors of two processors in one cycle are two protocol errors
    processor[6].inject_spurious_credit = 1;
    processor[7].inject_spurious_credit = 1;
    check_counters();

    error_clear_restarts_counters(buckets_used);
  endtask

  task automatic run_deadlock();
    int limits[PROCS];

    limits = '{2, 3, 2, 4, 2, 3, 2, 4};
    configure(32'h0DEAD10C, DEFAULT_OFFSETS, limits);
    for (int p = 0; p < PROCS; p++) begin
      processor[p].service = 6 + p % 5;
      processor[p].latency_min = 40 + 10 * p;
      processor[p].latency_max = 160 + 10 * p;
    end
    set_egress(75);
    enable_core();
    for (int round = 0; !(arrival[0].idle() && arrival[1].idle() && pending_contexts() == 0); round++) begin
      // fill the return lanes: returns held, take-outs fast
      for (int p = 0; p < PROCS; p++) begin
        processor[p].hold_return = 1;
        processor[p].service = 1;
      end
      core_cycles(600);

      // returns come back into full lanes while no processor takes a context
      for (int p = 0; p < PROCS; p++) begin
        processor[p].hold_return = 0;
        processor[p].hold_take = 1;
      end
      core_cycles(300);

      // slow processors
      for (int p = 0; p < PROCS; p++) begin
        processor[p].hold_take = 0;
        processor[p].service = 6 + p % 5;
      end
      core_cycles(600);
    end
    wait_all_out();
    check_counters();
    $display("return lanes held at most %0d of %0d slots", lane_used_max, RET_SLOTS);
  endtask

  task automatic run_registers();
    int limits[PROCS];
    logic [11:0] unlisted[8] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h118, 12'h200, 12'hFFC};
    logic [31:0] data;

    // decode
    foreach (unlisted[k]) begin
      apb_read(unlisted[k], data, 1);
      apb_write(unlisted[k], 32'hFFFFFFFF, 1);
    end
    apb_write(A_STATUS, 32'h1, 1);
    apb_write(A_ARRIVED, 32'h1, 1);
    apb_write(A_ORDER_ERRORS, 32'h1, 1);
    apb_write(A_HASH_SEED | 12'h3, 32'hA5A5_5A5A);
    apb_expect(A_HASH_SEED | 12'h1, 32'hA5A5_5A5A);
    apb_write(A_PHASE_OFFSET, 32'hFFFFFFFF);
    apb_expect(A_PHASE_OFFSET, 32'h00FFFFFF, 32'h00FFFFFF);
    apb_write(A_CREDIT_LIMIT + 12'h1C, 32'hFFFFFFFF);
    apb_expect(A_CREDIT_LIMIT + 12'h1C, 32'h3F, 32'h3F);
    apb_write(A_CTRL, 32'h0);
    apb_expect(A_CMD, 32'h0);
    for (int a = A_ARRIVED; a <= A_ORDER_ERRORS; a += 4) apb_expect(12'(a), 32'h0);

    // traffic, counters
    for (int p = 0; p < PROCS; p++) limits[p] = 3 + p;
    configure(32'h600DCAFE, rotated_offsets(1), limits);
    set_processors(2, 6, 20, 1);
    set_egress(80);
    enable_core();
    apb_write(A_CTRL, 32'h1);
    wait_barrier_done(0);
    check_counters();
    disable_core();
    wait_status(S_DRAINED, 1);

    // a start cut short: the next configuration write waits for the drain
    arrivals_blocked = 0;
    apb_write(A_CTRL, 32'h1);
    apb_write(A_CTRL, 32'h0);
    apb_write(A_HASH_SEED, 32'h1, 1);
    arrivals_blocked = 1;
    wait_status(S_DRAINED, 1);

    // accesses during a core reset, the first one before CORE_READY has fallen, whose TABLE_CLEAR is dropped
    @(negedge core_clk) core_rst_n = 1'b0;
    apb_write(A_CMD, 32'h1);
    repeat (5) @(posedge pclk);
    apb_read(A_EGRESSED, data, 1);
    apb_write(A_CMD, 32'h1, 1);
    apb_write(A_HASH_SEED, 32'h1, 1);
    apb_write(A_CTRL, 32'h0);
    apb_expect(A_STATUS, 32'h0, 32'h7F);
    @(negedge core_clk) core_rst_n = 1'b1;
    wait_status(S_CORE_READY, 1);
    apb_expect(A_STATUS, 32'h0000000D, 32'h7F);
    apb_expect(A_HASH_SEED, 32'h600DCAFE);
    check_counters();

    // more traffic, so that the counters hold values before the resets in test mode
    enable_core();
    set_barrier(1);
    wait_all_out();
    check_counters();
    disable_core();
    wait_status(S_DRAINED, 1);

    // in test mode each reset comes straight from its pin
    note("core reset in test mode");
    scan_mode = 1'b1;
    core_cycles(4);
    core_reset(6);
    core_cycles(200);
    wait_status(S_CORE_READY, 1);
    apb_expect(A_STATUS, 32'h0000000D, 32'h7F);
    check_counters();
    note("APB reset in test mode");
    apb_write(A_HASH_SEED, 32'h0BADCAFE);
    apb_write(A_CREDIT_LIMIT + 12'h8, 32'h11);
    apb_write(A_CTRL, 32'h0);
    apb_reset(2);
    repeat (3) @(posedge pclk);
    check_reset_values();
    scan_mode = 1'b0;
    core_cycles(4);
    apb_expect(A_STATUS, 32'h0000000D, 32'h7F);
  endtask

  task automatic run_capacity();
    int limits[PROCS];
    int gap_beats[3] = '{1, 3, 2};
    bit gaps_done;
    longint start;

    // limits above the lane size, so that only the return slots bound the dispatches
    all_limits(limits, 40);
    configure(32'h0, DEFAULT_OFFSETS, limits);
    set_processors(1, 4, 10, 1);
    set_egress(100);
    enable_core();

    // every processor returns three contexts with a gap of 40 cycles, before beat 1, beat 3 and beat 2 in turn
    note("returns with long gaps");
    set_barrier(1);
    start = now;
    do begin
      core_cycles(1);
      gaps_done = 1;
      for (int p = 0; p < PROCS; p++) begin
        automatic int sent = processor[p].long_gaps_sent;
        if (sent < 3 && processor[p].long_gap == 0) begin
          processor[p].long_gap = 40;
          processor[p].long_gap_beat = gap_beats[sent];
        end
        if (sent < 3) gaps_done = 0;
      end
    end while (!gaps_done && now - start < 5000);
    wait_barrier_done(1);
    for (int p = 0; p < PROCS; p++) begin
      if (processor[p].long_gaps_sent != 3) fail($sformatf("processor %0d sent %0d returns with a long gap", p, processor[p].long_gaps_sent));
      if (lane_used[p] != 0) fail($sformatf("return lane %0d holds %0d slots with no context in flight", p, lane_used[p]));
    end
    check_counters();

    // processors take nothing out: arrival dispatches fill every return lane but its reserve, then both buffers fill
    note("fill the return lanes and the arrival buffers");
    for (int p = 0; p < PROCS; p++) processor[p].hold_take = 1;
    set_barrier(2);
    start = now;
    do core_cycles(16); while (now - last_event < 400 && now - start < 20000);
    for (int p = 0; p < PROCS; p++) begin
      if (lane_used[p] != RET_SLOTS - RET_RESERVE) begin
        fail($sformatf("arrival dispatches stopped with %0d of %0d slots of return lane %0d reserved", lane_used[p], RET_SLOTS, p));
      end
    end
    for (int a = 0; a < 2; a++) begin
      if (port_held[a] != ARR_SLOTS) fail($sformatf("arrival port %0d stopped with %0d contexts buffered", a, port_held[a]));
      if (!arrival[a].tvalid || arrival[a].beat != 0) fail($sformatf("arrival port %0d has no context waiting at a boundary", a));
    end
    if (arr0_tready !== 1'b0 || arr1_tready !== 1'b0) fail("tready 1 with both arrival buffers full");
    apb_expect(A_STATUS, 32'h00000003, 32'h1F);
    if (errors > 0) return;

    // release: recirculation runs until RECIRCULATED has passed 2^16
    note("processors take contexts again");
    for (int p = 0; p < PROCS; p++) processor[p].hold_take = 0;
    wait_all_out();
    check_counters();
    if (c_recirculated < 65536) fail($sformatf("only %0d recirculations, fewer than 2^16", c_recirculated));
  endtask

  initial begin
    errors = 0;
    now = 0;
    seed = 1;
    max_cycles = 300000;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    for (int a = 0; a < 2; a++) arrival[a] = new(64'(seed) * 64'd1000 + 64'(a));
    for (int p = 0; p < PROCS; p++) processor[p] = new(64'(seed) * 64'd1000 + 64'(10 + p));
    for (int e = 0; e < 2; e++) egress[e] = new(64'(seed) * 64'd1000 + 64'(20 + e));
    case_rng = new(64'(seed) * 64'd1000 + 64'd30);

    for (int id = 0; id < MAX_CONTEXTS; id++) begin
      state[id] = ST_NONE;
      visits[id] = 0;
      at_processor[id] = 0;
      in_flight[id] = 0;
      t_returned[id] = 0;
      lane_of[id] = -1;
      undefined_beats[id] = '0;
    end
    foreach (bucket_owner[b]) bucket_owner[b] = -1;
    lane_used_max = 0;
    for (int p = 0; p < PROCS; p++) begin
      lane_used[p] = 0;
      outstanding[p] = 0;
      credit_delay[p] = '0;
      credit_late[p] = 0;
      return_credits[p] = 0;
      dsp_beat[p] = 0;
      ret_beat[p] = 0;
      ret_settled[p] = 0;
      reg_limit[p] = 6'd8;
    end
    for (int e = 0; e < 2; e++) begin
      egr_beat[e] = 0;
      egr_started[e] = 0;
      egr_stalled[e] = 0;
      frame_count[e] = 0;
      frame_discard[e] = 0;
      port_held[e] = 0;
      window_egress_beats[e] = 0;
      window_arrival_ready[e] = 0;
    end
    window_cycles = 0;
    window_dispatches = 0;
    window_recirculations = 0;
    window_buffered = 0;
    window_waiting = 0;
    returned_waiting = 0;
    reg_enable = 0;
    reg_seed = 0;
    reg_offsets = DEFAULT_OFFSETS;
    session = 0;
    reload_pending = 0;
    stopping = 1;
    start_session();
    buffered_total = 0;
    out_total = 0;
    cancelled_total = 0;
    high_edges = 0;
    low_edges = 0;
    cycle_count = 0;
    core_in_reset = 1;
    checks_on = 0;
    arrivals_blocked = 0;
    watchdog_paused = 0;
    block_until_empty = 0;
    last_progress = 0;
    last_event = 0;
    measuring = 0;
    measure_latency = 0;
    latency_max = 0;
    latency_count = 0;
    c_arrived = 0;
    c_dispatched = 0;
    c_recirculated = 0;
    c_egressed = 0;
    c_protocol = 0;
    c_order = 0;
    cleared_through = -1;

    case (test_name)
      "apb_reset_enable": load_case("apb_reset");
      default:            load_case(test_name);
    endcase
    checks_on = 1;
    power_up();

    case (test_name)
      "workload":       run_workload();
      "recirc_latency": run_recirc_latency();
      "core_reset":     run_core_reset();
      "apb_reset":      run_apb_reset();
      "apb_reset_enable": run_apb_reset_enable();
      "backpressure":   run_backpressure();
      "flow_order":     run_flow_order();
      "reconfig":       run_reconfig();
      "errors":         run_errors();
      "deadlock":       run_deadlock();
      "registers":      run_registers();
      "capacity":       run_capacity();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
