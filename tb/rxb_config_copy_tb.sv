`timescale 1ns / 1ps

module rxb_config_copy_tb;

  localparam int PROCS = 8;
  localparam int LAST_K = 10;
  localparam int READY_OFF = 5;
  localparam int QUIET_CYCLES = 20;
  localparam int SWEEP_CYCLES = 128;
  localparam int SHOWN_ERRORS = 20;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_HASH_SEED = 12'h00C;
  localparam logic [11:0] A_PHASE_OFFSET = 12'h010;
  localparam logic [11:0] A_CREDIT_LIMIT = 12'h020;

  localparam logic [31:0] SEED_RESET = 32'h0;
  localparam logic [23:0] PHASE_RESET = 24'hFAC688;
  localparam logic [31:0] LIMIT_RESET = 32'd8;

  // configuration x
  localparam logic [31:0] SEED_X = 32'h6D2B_79F5;
  localparam int          LIMIT_X = 1;

  function automatic logic [23:0] shifted_offsets();
    logic [23:0] offsets;
    for (int p = 0; p < PROCS; p++) offsets[3*p +: 3] = 3'((p + 4) % 8);
    return offsets;
  endfunction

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
  logic                    core_rst_n = 1'b0;
  logic                    presetn = 1'b0;
  logic [1:0][127:0]       arr_tdata = '0;
  logic [1:0]              arr_tvalid = '0;
  logic [1:0]              arr_tlast = '0;
  logic [1:0]              arr_tready;
  logic [PROCS-1:0][127:0] dsp_data;
  logic [PROCS-1:0]        dsp_valid;
  logic [PROCS-1:0]        dsp_last;
  logic [PROCS-1:0][127:0] ret_data = '0;
  logic [PROCS-1:0]        ret_valid = '0;
  logic [PROCS-1:0]        ret_last = '0;
  logic [PROCS-1:0]        ret_credit;
  logic [1:0][127:0]       egr_tdata;
  logic [1:0]              egr_tvalid;
  logic [1:0]              egr_tlast;
  logic [1:0]              egr_tready = '0;
  logic [11:0]             apb_paddr = '0;
  logic                    apb_psel = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite = 1'b0;
  logic [31:0]             apb_pwdata = '0;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic [23:0]             scan_out;

  // the processors never pulse dsp_credit
  rxb dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .arr0_tdata (arr_tdata[0]),
    .arr0_tvalid(arr_tvalid[0]),
    .arr0_tlast (arr_tlast[0]),
    .arr0_tready(arr_tready[0]),
    .arr1_tdata (arr_tdata[1]),
    .arr1_tvalid(arr_tvalid[1]),
    .arr1_tlast (arr_tlast[1]),
    .arr1_tready(arr_tready[1]),
    .dsp_data   (dsp_data),
    .dsp_valid  (dsp_valid),
    .dsp_last   (dsp_last),
    .dsp_credit (8'h0),
    .ret_data   (ret_data),
    .ret_valid  (ret_valid),
    .ret_last   (ret_last),
    .ret_credit (ret_credit),
    .egr0_tdata (egr_tdata[0]),
    .egr0_tvalid(egr_tvalid[0]),
    .egr0_tlast (egr_tlast[0]),
    .egr0_tready(egr_tready[0]),
    .egr1_tdata (egr_tdata[1]),
    .egr1_tvalid(egr_tvalid[1]),
    .egr1_tlast (egr_tlast[1]),
    .egr1_tready(egr_tready[1]),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (24'h0),
    .scan_out   (scan_out)
  );

  // run state
  longint cycle = 0;
  int     errors = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL config_copy: %0d errors", errors);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  initial begin
    #200000;
    fail("watchdog: the run did not end");
    finish_run();
  end

  // core edge record
  // these update after every block at the edge has run, so a block at edge n sees rises at n - 1
  longint  rises = 0;
  realtime last_rise = 0.0;
  realtime core_period = 1.0;
  int      high_edges = 0;

  always @(posedge core_clk) begin
    if (rises > 0) core_period <= $realtime - last_rise;
    last_rise <= $realtime;
    rises <= rises + 1;
    high_edges <= core_rst_n ? high_edges + 1 : 0;
  end

  // contexts
  typedef logic [3:0][127:0] context_t;

  function automatic context_t make_context(int tag, logic [31:0] hash, bit done, logic [2:0] phase);
    context_t c;
    for (int k = 1; k < 4; k++) c[k] = {4{32'(tag) * 32'h9E37_79B9 ^ (32'(k) << 24)}};
    c[0] = {hash, 32'(tag) * 32'h0101_5A3B, 60'(tag) * 60'h1234_5678_9AB, done, phase};
    return c;
  endfunction

  // arrival drivers
  context_t to_send[2][$];
  int       beat_index[2] = '{0, 0};
  bit       hold_last[2] = '{0, 0};
  logic     took[2] = '{0, 0};
  int       beats_taken[2] = '{0, 0};
  realtime  held_taken_at = -1.0;

  always @(posedge core_clk) begin
    for (int a = 0; a < 2; a++) begin
      took[a] <= arr_tvalid[a] & arr_tready[a];
      if (arr_tvalid[a] && arr_tready[a]) beats_taken[a]++;
    end
    if (arr_tvalid[1] && arr_tready[1] && arr_tlast[1]) held_taken_at = $realtime;
  end

  always @(negedge core_clk) begin
    for (int a = 0; a < 2; a++) begin
      if (took[a]) begin
        if (beat_index[a] == 3) begin
          beat_index[a] = 0;
          void'(to_send[a].pop_front());
        end else begin
          beat_index[a]++;
        end
      end
      arr_tvalid[a] = to_send[a].size() > 0 && !(hold_last[a] && beat_index[a] == 3);
      arr_tdata[a] = to_send[a].size() > 0 ? to_send[a][0][beat_index[a]] : '0;
      arr_tlast[a] = beat_index[a] == 3;
    end
  end

  // processors, reset with the core
  // each returns every context it receives with done set and never pulses dsp_credit, so the count of a link
  // stays at its dispatches while the context still leaves egress
  context_t receiving[PROCS];
  int       receive_beat[PROCS];
  context_t stored[PROCS][$];
  int       return_credits[PROCS];
  context_t returning[PROCS];
  int       return_beat[PROCS];
  bit       processors_reset = 1;

  task automatic clear_processor(int p);
    receive_beat[p] = 0;
    stored[p].delete();
    return_credits[p] = 0;
    return_beat[p] = -1;
  endtask

  initial begin
    for (int p = 0; p < PROCS; p++) clear_processor(p);
  end

  always @(posedge core_clk) begin
    processors_reset = !core_rst_n;
    for (int p = 0; p < PROCS; p++) begin
      if (processors_reset) begin
        clear_processor(p);
      end else begin
        if (dsp_valid[p]) begin
          receiving[p][receive_beat[p]] = dsp_data[p];
          if (receive_beat[p] == 3) begin
            stored[p].push_back(receiving[p]);
            receive_beat[p] = 0;
          end else begin
            receive_beat[p]++;
          end
        end
        if (ret_credit[p]) return_credits[p]++;
      end
    end
  end

  always @(negedge core_clk) begin
    for (int p = 0; p < PROCS; p++) begin
      ret_valid[p] = 1'b0;
      ret_last[p] = 1'b0;
      ret_data[p] = '0;
      if (processors_reset) continue;
      if (return_beat[p] < 0 && stored[p].size() > 0 && return_credits[p] > 0) begin
        returning[p] = stored[p].pop_front();
        returning[p][0][3] = 1'b1;
        return_credits[p]--;
        return_beat[p] = 0;
      end
      if (return_beat[p] >= 0) begin
        ret_valid[p] = 1'b1;
        ret_data[p] = returning[p][return_beat[p]];
        ret_last[p] = return_beat[p] == 3;
        return_beat[p] = return_beat[p] == 3 ? -1 : return_beat[p] + 1;
      end
    end
  end

  // egress sink
  // a port takes beats while its allowance is not 0, and -1 leaves it open. the allowance of the port that holds
  // the last beat opens at the falling edge before egress_open_edge, so that beat is taken at that very edge.
  int      egress_allow[2] = '{0, 0};
  int      egress_port = -1;
  longint  egress_open_edge = -1;
  int      egressed = 0;
  longint  last_egress_edge = -1;
  realtime last_egress_at = -1.0;

  always @(posedge core_clk) begin
    for (int e = 0; e < 2; e++) begin
      if (core_rst_n && egr_tvalid[e] && egr_tready[e]) begin
        if (egress_allow[e] > 0) egress_allow[e]--;
        if (egr_tlast[e]) begin
          egressed++;
          last_egress_edge = rises + 1;
          last_egress_at = $realtime;
        end
      end
    end
  end

  always @(negedge core_clk) begin
    if (egress_port >= 0 && rises + 1 == egress_open_edge) egress_allow[egress_port] = -1;
    for (int e = 0; e < 2; e++) egr_tready[e] = egress_allow[e] != 0;
  end

  // arrival ready after P
  // P is the pclk edge at which the APB reset acts, and ready_from counts the core edges before it. cycle P + n
  // ends at the nth rising core edge after P, so the first core edge after P ends cycle P + 1, and a block at
  // that edge sees rises + 1 == ready_from + 1. ready_at_p holds tready in cycle P + 1, which was set before P.
  longint ready_from = -1;
  int     ready_cycles[2] = '{0, 0};
  longint first_ready[2] = '{-1, -1};
  logic   ready_at_p[2] = '{0, 0};
  int     late_cycles[2] = '{0, 0};
  longint first_late[2] = '{-1, -1};

  always @(posedge core_clk) begin
    for (int a = 0; a < 2; a++) begin
      longint n;
      n = rises + 1 - ready_from;
      if (ready_from >= 0 && n == 1) ready_at_p[a] = arr_tready[a];
      if (ready_from >= 0 && n >= 1 && arr_tready[a] === 1'b1) begin
        ready_cycles[a]++;
        if (first_ready[a] < 0) first_ready[a] = n;
      end
      if (ready_from >= 0 && n >= READY_OFF && arr_tready[a] !== 1'b0) begin
        late_cycles[a]++;
        if (first_late[a] < 0) first_late[a] = n;
      end
    end
  end

  task automatic watch_ready(longint reset_edge);
    ready_cycles = '{0, 0};
    first_ready = '{-1, -1};
    ready_at_p = '{0, 0};
    late_cycles = '{0, 0};
    first_late = '{-1, -1};
    ready_from = reset_edge;
  endtask

  // arrivals closed from P + 5 to the end of the run
  // silicon may take until P + 6 when the ENABLE synchronizer resolves a cycle late. simulation has no late
  // resolution, so P + 5 is the bound here.
  task automatic check_ready(string name, int k, output bit rose_after);
    longint watched;
    watched = rises - ready_from;
    if (watched < QUIET_CYCLES) begin
      fail($sformatf("case %s k %0d: arrival ready watched for %0d cycles after P, not the %0d needed", name, k, watched, QUIET_CYCLES));
    end
    rose_after = 0;
    for (int a = 0; a < 2; a++) begin
      if (ready_at_p[a] === 1'b0 && ready_cycles[a] > 0) rose_after = 1;
      if (late_cycles[a] > 0) begin
        fail($sformatf("case %s k %0d: arr%0d_tready not 0 in cycle P+%0d (cycles not 0 from P+%0d to P+%0d: %0d), arrivals must be closed from cycle P+%0d after an APB reset",
                       name, k, a, first_late[a], READY_OFF, watched, late_cycles[a], READY_OFF));
      end
    end
    ready_from = -1;
  endtask

  function automatic string ready_note();
    if (ready_cycles[0] == 0 && ready_cycles[1] == 0) return "arrivals not ready after P";
    return $sformatf("arrivals ready in %0d and %0d cycles after P from P+%0d, %s", ready_cycles[0], ready_cycles[1],
                     first_ready[0] >= 0 ? first_ready[0] : first_ready[1],
                     ready_at_p[0] === 1'b1 || ready_at_p[1] === 1'b1 ? "ready at P" : "rose after P");
  endfunction

  // dispatch check against configuration x
  logic [23:0] offsets_x;
  bit          setup_done = 0;
  int          dispatched[PROCS];
  int          link_beat[PROCS];
  int          late_dispatches = 0;

  always @(posedge core_clk) begin
    for (int p = 0; p < PROCS; p++) begin
      if (!core_rst_n) begin
        dispatched[p] = 0;
        link_beat[p] = 0;
      end else if (dsp_valid[p]) begin
        int outstanding;
        outstanding = link_beat[p] == 0 ? dispatched[p] : dispatched[p] - 1;
        if (link_beat[p] == 0) begin
          check_slot(p, dsp_data[p][2:0]);
          dispatched[p]++;
          if (setup_done) late_dispatches++;
        end
        if (setup_done || (link_beat[p] == 0 && outstanding >= LIMIT_X)) begin
          fail($sformatf("link %0d: dispatch beat %0d in cycle %0d with %0d outstanding (dispatches less credits) at CREDIT_LIMIT %0d, more than the processor may hold under the configuration set before ENABLE",
                         p, link_beat[p], high_edges - 2, outstanding, LIMIT_X));
        end
        link_beat[p] = link_beat[p] == 3 ? 0 : link_beat[p] + 1;
      end
    end
  end

  // grant five cycles before beat 0, in an even cycle, at the slot of the context phase
  // cycle count 0 ends at the third edge that samples core_rst_n high
  function automatic void check_slot(int p, logic [2:0] phase);
    int beat_cycle;
    int grant_cycle;
    logic [2:0] epoch;
    logic [2:0] slot;
    beat_cycle = high_edges - 2;
    grant_cycle = beat_cycle - 5;
    epoch = 3'((grant_cycle % 32) / 4);
    slot = epoch + offsets_x[3*p +: 3];
    if (grant_cycle < 0 || grant_cycle % 2 != 0 || slot != phase) begin
      fail($sformatf("link %0d: beat 0 in cycle %0d, grant cycle %0d has slot %0d under PHASE_OFFSET %06h set before ENABLE, context phase %0d",
                     p, beat_cycle, grant_cycle, slot, offsets_x, phase));
    end
  endfunction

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

  // completion edge of the last access
  realtime access_end = -1.0;

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pready === 1'b1) access_end = $realtime;
  end

  task automatic apb_write(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    apb_access(1, addr, wdata, unused);
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    apb_access(0, addr, 32'h0, data);
    if (data !== value) fail($sformatf("register %03h reads %08h after the APB reset, not its reset value %08h", addr, data, value));
  endtask

  task automatic wait_status(int bit_index);
    logic [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      apb_access(0, A_STATUS, 32'h0, status);
      if (status[bit_index] === 1'b1) return;
    end
    fail($sformatf("STATUS bit %0d never set (STATUS %08h)", bit_index, status));
  endtask

  function automatic int total_dispatched();
    int total;
    total = 0;
    for (int p = 0; p < PROCS; p++) total += dispatched[p];
    return total;
  endfunction

  // fresh reset of both domains
  task automatic reset_both();
    core_rst_n = 1'b0;
    presetn = 1'b0;
    setup_done = 0;
    repeat (4) @(posedge core_clk);
    for (int a = 0; a < 2; a++) begin
      to_send[a].delete();
      hold_last[a] = 0;
    end
    egress_port = -1;
    egress_open_edge = -1;
    egress_allow = '{0, 0};
    egressed = 0;
    repeat (16) @(posedge core_clk);
    for (int a = 0; a < 2; a++) beat_index[a] = 0;
    @(negedge pclk) presetn = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    wait_status(0);
    wait_status(3);
  endtask

  // configuration x, then enable
  task automatic start_with_x(bit shifted);
    offsets_x = shifted ? shifted_offsets() : PHASE_RESET;
    reset_both();
    apb_write(A_HASH_SEED, SEED_X);
    if (shifted) apb_write(A_PHASE_OFFSET, 32'(offsets_x));
    for (int p = 0; p < PROCS; p++) apb_write(A_CREDIT_LIMIT + 12'(4 * p), LIMIT_X);
    apb_write(A_CTRL, 32'h1);
    wait_status(1);

    // one context to every processor, returned done and out
    egress_allow = '{-1, -1};
    for (int i = 0; i < PROCS; i++) to_send[0].push_back(make_context(i + 1, 32'(i + 1), 1'b0, 3'(i)));
    for (int t = 0; t < 3000 && !(total_dispatched() == PROCS && egressed == PROCS); t++) @(posedge core_clk);
    if (total_dispatched() != PROCS || egressed != PROCS) begin
      fail($sformatf("setup: %0d dispatches and %0d contexts out of egress, not %0d of each", total_dispatched(), egressed, PROCS));
    end
  endtask

  task automatic expect_reset_configuration();
    expect_register(A_HASH_SEED, SEED_RESET);
    expect_register(A_PHASE_OFFSET, 32'(PHASE_RESET));
    for (int p = 0; p < PROCS; p++) expect_register(A_CREDIT_LIMIT + 12'(4 * p), LIMIT_RESET);
  endtask

  task automatic expect_reset_values();
    expect_register(A_CTRL, 32'h0);
    expect_reset_configuration();
  endtask

  // one run of the sweep
  task automatic run_case(bit shifted, int k, output bit taken_after, output bit rose_after);
    int          start_egressed;
    int          held_before;
    logic [31:0] status;
    realtime     reset_drive;
    realtime     reset_acts;
    longint      reset_edge;
    realtime     egress_at;

    start_with_x(shifted);

    // done context held at egress with its last beat waiting
    egress_allow = '{0, 0};
    repeat (4) @(posedge core_clk);
    start_egressed = egressed;
    to_send[0].push_back(make_context(PROCS + 1, 32'(PROCS + 1), 1'b1, 3'd0));
    for (int t = 0; t < 1000 && egress_port < 0; t++) begin
      @(negedge core_clk);
      for (int e = 0; e < 2; e++) begin
        if (egress_port < 0 && egr_tvalid[e] === 1'b1) begin
          egress_port = e;
          egress_allow[e] = 3;
        end
      end
    end
    if (egress_port < 0) begin
      fail("the done context never reached egress");
    end else begin
      for (int t = 0; t < 200 && !(egress_allow[egress_port] == 0 && egr_tvalid[egress_port] && egr_tlast[egress_port]); t++) begin
        @(negedge core_clk);
      end
      if (!(egress_allow[egress_port] == 0 && egr_tvalid[egress_port] === 1'b1 && egr_tlast[egress_port] === 1'b1)) begin
        fail($sformatf("egress %0d never offered the last beat of the done context", egress_port));
      end
    end

    // three beats of another context on the other port
    held_before = beats_taken[1];
    hold_last[1] = 1;
    to_send[1].push_back(make_context(PROCS + 2, 32'(PROCS + 2), 1'b0, 3'd5));
    for (int t = 0; t < 200 && beats_taken[1] < held_before + 3; t++) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    if (beats_taken[1] != held_before + 3) fail($sformatf("arrival port 1 took %0d beats, not 3", beats_taken[1] - held_before));
    setup_done = 1;

    // drain with ENABLE back at 1
    apb_write(A_CTRL, 32'h0);
    apb_write(A_CTRL, 32'h1);
    repeat (4) @(negedge pclk);
    apb_access(0, A_STATUS, 32'h0, status);
    if (status[1] !== 1'b0 || status[3] !== 1'b0) fail($sformatf("core not draining after CTRL 0 and 1 (STATUS %08h)", status));

    // offer the held beat now, while tready is 0
    // the core may run for only a few cycles after P, so the beat must already be waiting to show which
    // configuration that run loaded
    held_taken_at = -1.0;
    hold_last[1] = 0;

    // APB reset acting at edge P clear of every core edge
    // presetn driven at a falling pclk edge is sampled 5 ns later and acts two rising edges after that
    forever begin
      realtime offset;
      @(negedge pclk);
      reset_drive = $realtime;
      reset_acts = reset_drive + 25.0;
      offset = reset_acts - last_rise;
      offset -= $floor(offset / core_period) * core_period;
      if (offset > 0.05 && offset < core_period - 0.05) break;
    end
    presetn = 1'b0;
    reset_edge = rises + longint'($floor((reset_acts - last_rise) / core_period));
    egress_open_edge = reset_edge - k;
    watch_ready(reset_edge);

    // count the core edges up to P
    #(reset_acts - $realtime);
    if (rises != reset_edge) fail($sformatf("k %0d: %0d core edges up to P, %0d predicted", k, rises, reset_edge));
    egress_at = last_egress_at;
    if (egressed != start_egressed + 1) begin
      fail($sformatf("k %0d: the done context has not left egress by P", k));
    end else if (rises - last_egress_edge != k) begin
      fail($sformatf("k %0d: last egress beat taken %0d core cycles before P", k, rises - last_egress_edge));
    end

    // release and read back the reset values
    while ($realtime < reset_drive + 35.0) @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge pclk);
    expect_reset_values();

    repeat (400) @(posedge core_clk);
    taken_after = held_taken_at > reset_acts;
    check_ready(shifted ? "A" : "B", k, rose_after);
    $display("case %s k %0d: P at %0.3f ns, last egress beat at %0.3f ns, held beat %s, %0d dispatches after the setup, %s",
             shifted ? "A" : "B", k, reset_acts, egress_at,
             held_taken_at < 0.0 ? "never taken" : held_taken_at > reset_acts ? "taken after P" : "taken before P",
             late_dispatches, ready_note());
    late_dispatches = 0;
  endtask

  // fresh contexts waiting through the sweep
  // they are offered only at the release, because the running core still takes beats in the first cycles of the
  // reset and the rest would then arrive as a runt
  task automatic offer_after_core_reset();
    egress_allow = '{-1, -1};
    for (int a = 0; a < 2; a++) to_send[a].push_back(make_context(PROCS + 3 + a, 32'(PROCS + 3 + a), 1'b0, 3'(2 + 3 * a)));
  endtask

  // reference start after a core reset, with no APB reset
  task automatic sweep_reference(output int start_delay);
    longint release_edge;
    longint ready_edge;
    int     start_egressed;

    start_with_x(1);
    start_egressed = egressed;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    release_edge = rises + 1;
    offer_after_core_reset();

    ready_edge = -1;
    for (int t = 0; t < 1000 && ready_edge < 0; t++) begin
      @(posedge core_clk);
      if (arr_tready[0] === 1'b1 || arr_tready[1] === 1'b1) ready_edge = rises + 1;
    end
    start_delay = int'(ready_edge - release_edge);
    if (ready_edge < 0) begin
      fail("case C: the core did not start again by itself after a core reset with ENABLE at 1");
    end else if (ready_edge - release_edge - 2 < SWEEP_CYCLES) begin
      fail($sformatf("case C: arrivals ready in cycle count %0d after a core reset, before the %0d cycle sweep has ended",
                     ready_edge - release_edge - 2, SWEEP_CYCLES));
    end

    // both contexts dispatched under x and out
    for (int t = 0; t < 2000 && !(total_dispatched() == 2 && egressed == start_egressed + 2); t++) @(posedge core_clk);
    if (total_dispatched() != 2 || egressed != start_egressed + 2) begin
      fail($sformatf("case C: after the restart %0d dispatches and %0d contexts out of egress, not 2 of each",
                     total_dispatched(), egressed - start_egressed));
    end
    $display("case C reference: arrivals ready %0d cycles after core_rst_n rose (cycle count %0d), %0d dispatches",
             start_delay, start_delay - 2, total_dispatched());
  endtask

  // one run of the sweep with the start after a core reset
  // a start after P leaves arrivals ready for three cycles at most, too few for a whole context, so this case
  // checks the ready rule, the registers and STATUS but cannot show at the ports which configuration the start
  // copied
  task automatic run_sweep_case(int k, int start_delay, output bit rose_after);
    realtime     earliest;
    realtime     reset_drive;
    realtime     reset_acts;
    longint      reset_edge;
    longint      release_edge;
    logic [31:0] status;

    start_with_x(1);

    // APB reset acting at edge P clear of every core edge, far enough out for the core reset and sweep before it
    @(negedge pclk);
    earliest = $realtime + (start_delay + 40) * core_period;
    reset_drive = $realtime;
    forever begin
      realtime offset;
      reset_drive += 10.0;
      reset_acts = reset_drive + 25.0;
      offset = reset_acts - last_rise;
      offset -= $floor(offset / core_period) * core_period;
      if (reset_drive >= earliest && offset > 0.05 && offset < core_period - 0.05) break;
    end
    reset_edge = rises + longint'($floor((reset_acts - last_rise) / core_period));

    // core reset of four cycles, released so that arrivals would be ready in cycle P + 1 + k
    release_edge = reset_edge + 1 + k - start_delay;
    do @(negedge core_clk); while (rises < release_edge - 5);
    core_rst_n = 1'b0;
    while (rises < release_edge - 1) @(negedge core_clk);
    core_rst_n = 1'b1;
    offer_after_core_reset();
    if (rises + 1 != release_edge) fail($sformatf("case C k %0d: core reset released before edge %0d, not %0d", k, rises + 1, release_edge));

    while ($realtime < reset_drive - 0.01) @(negedge pclk);
    presetn = 1'b0;
    watch_ready(reset_edge);
    #(reset_acts - $realtime);
    if (rises != reset_edge) fail($sformatf("case C k %0d: %0d core edges up to P, %0d predicted", k, rises, reset_edge));

    // release and read back the reset values
    while ($realtime < reset_drive + 35.0) @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge pclk);
    expect_reset_values();

    // the core drains and stops
    repeat (400) @(posedge core_clk);
    check_ready("C", k, rose_after);
    apb_access(0, A_STATUS, 32'h0, status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[3] !== 1'b1) begin
      fail($sformatf("case C k %0d: STATUS %08h after the APB reset, not ready, stopped and drained", k, status));
    end
    $display("case C k %0d: P at %0.3f ns, core_rst_n rose %0d cycles before P, %0d dispatches after the core reset, %s",
             k, reset_acts, reset_edge + 1 - release_edge, total_dispatched(), ready_note());
  endtask

  // one context through a run that must use the reset configuration
  // any dispatch is checked against PHASE_OFFSET and the limit as set when ENABLE was written, and the ports
  // must stay known, since a copy loaded from unknown bits shows only as X
  task automatic expect_one_through(string name, int tag, logic [2:0] phase);
    int start_egressed;
    bit unknown_seen;

    start_egressed = egressed;
    unknown_seen = 0;
    egress_allow = '{-1, -1};
    to_send[0].push_back(make_context(tag, 32'(tag) * 32'h0F1E_2D3B, 1'b0, phase));
    for (int t = 0; t < 2000 && !(total_dispatched() == 1 && egressed == start_egressed + 1); t++) begin
      @(posedge core_clk);
      if (!unknown_seen && $isunknown({arr_tready, dsp_valid, egr_tvalid, ret_credit})) begin
        unknown_seen = 1;
        fail($sformatf("case %s: unknown port output (arr_tready %b, dsp_valid %b, egr_tvalid %b, ret_credit %b) in the run after ENABLE",
                       name, arr_tready, dsp_valid, egr_tvalid, ret_credit));
      end
    end
    if (total_dispatched() != 1) begin
      fail($sformatf("case %s: %0d dispatches of the context sent after ENABLE, not 1; the run must use the configuration as it stood when ENABLE was set (reset values, CREDIT_LIMIT %0d)",
                     name, total_dispatched(), LIMIT_RESET));
    end
    if (egressed != start_egressed + 1) begin
      fail($sformatf("case %s: %0d contexts out of egress after the dispatch, not 1", name, egressed - start_egressed));
    end
  endtask

  // resets released beside a write of ENABLE
  // These processes take the place of fork and join in the tasks below, because Verilator's coverage build
  // emits C++ that does not compile for a fork inside an automatic task.
  int presetn_release_edges = 1;
  int presetn_release_requests = 0;
  int presetn_releases = 0;
  int core_release_requests = 0;
  int core_releases = 0;

  always begin
    wait (presetn_release_requests != presetn_releases);
    repeat (presetn_release_edges) @(negedge pclk);
    presetn = 1'b1;
    presetn_releases++;
  end

  always begin
    wait (core_release_requests != core_releases);
    repeat (20) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    core_releases++;
  end

  // write of ENABLE across an APB reset
  // presetn falls one pclk cycle before the write's setup phase and stays low for low_edges rising edges, so the
  // reset acts while the write waits and the write completes just after it
  task automatic enable_across_reset(int low_edges, output realtime reset_acts);
    @(negedge pclk);
    reset_acts = $realtime + 25.0 + 10.0 * (low_edges - 1);
    presetn = 1'b0;
    presetn_release_edges = low_edges;
    presetn_release_requests++;
    apb_write(A_CTRL, 32'h1);
    wait (presetn_releases == presetn_release_requests);
  endtask

  // case D, a run started under the write of ENABLE that completes just after an APB reset
  // x' has every CREDIT_LIMIT at 0, so a start that copied x' again would never dispatch
  task automatic run_stale_case(int low_edges);
    string       name;
    realtime     first_acts;
    realtime     last_acts;
    int          write_edge;
    logic [31:0] ctrl;

    name = $sformatf("D %0d edge%s", low_edges, low_edges == 1 ? "" : "s");
    offsets_x = PHASE_RESET;
    reset_both();
    apb_write(A_HASH_SEED, SEED_X);
    apb_write(A_PHASE_OFFSET, 32'(shifted_offsets()));
    for (int p = 0; p < PROCS; p++) apb_write(A_CREDIT_LIMIT + 12'(4 * p), 32'h0);
    apb_write(A_CTRL, 32'h1);
    wait_status(1);
    repeat (20) @(negedge pclk);

    enable_across_reset(low_edges, last_acts);
    first_acts = last_acts - 10.0 * (low_edges - 1);
    write_edge = int'((access_end - first_acts) / 10.0);
    if (access_end <= last_acts) begin
      fail($sformatf("case %s: the write of ENABLE completed %0.3f ns, not after the APB reset acted at %0.3f ns",
                     name, access_end, last_acts));
    end

    // reset values with ENABLE written again
    apb_access(0, A_CTRL, 32'h0, ctrl);
    if (ctrl !== 32'h1) fail($sformatf("case %s: CTRL reads %08h after the write of ENABLE, not 00000001", name, ctrl));
    expect_reset_configuration();
    wait_status(1);

    expect_one_through(name, 3 * PROCS + low_edges, 3'd6);
    $display("case %s: APB reset acted at %0.3f ns, ENABLE write completed at pclk edge %0d after it, %0d dispatches, %0d out of egress",
             name, first_acts, write_edge, total_dispatched(), egressed);
  endtask

  // case E, ENABLE written in the first access after power-up
  // it must run at time 0, before every other case, because only then are the registers that an APB reset leaves
  // alone still unknown. presetn is low from time 0 and released after the first rising pclk edge.
  task automatic run_powerup_case();
    realtime reset_acts;
    int      write_edge;

    offsets_x = PHASE_RESET;
    @(posedge pclk);
    reset_acts = $realtime + 20.0;
    @(negedge pclk);
    presetn = 1'b1;
    core_release_requests++;
    apb_write(A_CTRL, 32'h1);
    wait (core_releases == core_release_requests);
    write_edge = int'((access_end - reset_acts) / 10.0);
    if (access_end <= reset_acts) begin
      fail($sformatf("case E: the write of ENABLE completed %0.3f ns, not after the APB reset acted at %0.3f ns", access_end, reset_acts));
    end
    wait_status(1);

    expect_one_through("E", 3 * PROCS, 3'd3);
    expect_reset_configuration();
    $display("case E: APB reset acted at %0.3f ns, ENABLE write completed at pclk edge %0d after it, %0d dispatches, %0d out of egress",
             reset_acts, write_edge, total_dispatched(), egressed);
  endtask

  initial begin
    int start_delay;
    int rose_after_reset;

    run_powerup_case();

    for (int shifted = 1; shifted >= 0; shifted--) begin
      int taken_after_reset;
      taken_after_reset = 0;
      rose_after_reset = 0;
      for (int k = 0; k <= LAST_K; k++) begin
        bit taken_after;
        bit rose_after;
        run_case(shifted, k, taken_after, rose_after);
        taken_after_reset += int'(taken_after);
        rose_after_reset += int'(rose_after);
      end
      if (taken_after_reset == 0) fail($sformatf("case %s: no k has the held context taken after the APB reset acts", shifted ? "A" : "B"));
      if (rose_after_reset == 0) fail($sformatf("case %s: no k has arrivals ready rising after the APB reset acts", shifted ? "A" : "B"));
    end

    sweep_reference(start_delay);
    rose_after_reset = 0;
    for (int k = 0; k <= LAST_K; k++) begin
      bit rose_after;
      run_sweep_case(k, start_delay, rose_after);
      rose_after_reset += int'(rose_after);
    end
    if (rose_after_reset == 0) fail("case C: no k has arrivals ready rising after the APB reset acts");

    run_stale_case(1);
    run_stale_case(2);
    finish_run();
  end

endmodule
