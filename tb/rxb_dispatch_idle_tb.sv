`timescale 1ns / 1ps

module rxb_dispatch_idle_tb;

  localparam int PROCS = 8;
  localparam int RESETS = 16;
  localparam int SHOWN_ERRORS = 20;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h008;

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
    .dsp_credit (dsp_credit),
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
      $display("BENCH FAIL dispatch_idle: %0d errors", errors);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  initial begin
    #40000;
    fail("watchdog: the run did not end");
    finish_run();
  end

  // random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int draw(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[47:16] % 32'(range));
  endfunction

  // contexts, each of its own flow and not done at arrival
  function automatic logic [127:0] beat_of(int port, int index, int k);
    logic [127:0] beat;
    beat = {4{32'(index) * 32'h9E37_79B9 ^ (32'(port) << 28) ^ (32'(k) << 24)}};
    if (k == 0) begin
      beat[127:96] = 32'(index) * 32'h0101_5A3B ^ (32'(port) << 31) ^ 32'h5EED_0000;
      beat[3:0] = {1'b0, 3'(index * 3 + port)};
    end
    return beat;
  endfunction

  // arrival drivers, never reset with the core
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
      if (took[p]) begin
        if (beat_index[p] == 3) begin
          beat_index[p] = 0;
          sent[p]++;
        end else begin
          beat_index[p]++;
        end
      end
      arr_tvalid[p] = sent[p] < send_limit[p];
      arr_tdata[p] = beat_of(p, sent[p], beat_index[p]);
      arr_tlast[p] = beat_index[p] == 3;
    end
  end

  // processors, reset with the core
  typedef logic [3:0][127:0] context_t;

  context_t receiving[PROCS];
  int       receive_beat[PROCS];
  context_t stored[PROCS][$];
  context_t held[PROCS][$];
  longint   due[PROCS][$];
  int       return_credits[PROCS];
  context_t returning[PROCS];
  int       return_beat[PROCS];
  int       dispatches = 0;

  task automatic clear_processor(int p);
    receive_beat[p] = 0;
    stored[p].delete();
    held[p].delete();
    due[p].delete();
    return_credits[p] = 0;
    return_beat[p] = -1;
  endtask

  initial begin
    for (int p = 0; p < PROCS; p++) clear_processor(p);
  end

  bit processors_reset = 1;

  always @(posedge core_clk) begin
    processors_reset = !core_rst_n;
    for (int p = 0; p < PROCS; p++) begin
      if (processors_reset) begin
        clear_processor(p);
      end else begin
        if (dsp_valid[p]) begin
          if (receive_beat[p] == 0) dispatches++;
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
      dsp_credit[p] = 1'b0;
      ret_valid[p] = 1'b0;
      ret_last[p] = 1'b0;
      ret_data[p] = '0;
      if (processors_reset) continue;

      // take out
      if (stored[p].size() > 0 && draw(3) == 0) begin
        held[p].push_back(stored[p].pop_front());
        due[p].push_back(cycle + 6 + longint'(draw(30)));
        dsp_credit[p] = 1'b1;
      end

      // return
      if (return_beat[p] < 0 && held[p].size() > 0 && due[p][0] <= cycle && return_credits[p] > 0) begin
        returning[p] = held[p].pop_front();
        void'(due[p].pop_front());
        return_credits[p]--;
        returning[p][0][3:0] = {draw(2) == 0, 3'(draw(8))};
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

  // egress, always ready
  int egressed = 0;

  always @(posedge core_clk) begin
    for (int e = 0; e < 2; e++) begin
      if (core_rst_n && egr_tvalid[e] && egr_tready[e] && egr_tlast[e]) egressed++;
    end
  end

  // dsp_data between dispatches
  // edges count from the first that samples core_rst_n low. the synchronized reset forces dsp_valid to 0 from the
  // third, and beats of the dispatches it cuts can stay on dsp_data up to the fifth, so only those samples may differ
  // from 0 while dsp_valid is 0.
  int  reset_edge = 0;
  bit  sampled_low = 0;
  bit  armed = 0;
  int  cut_beats[3] = '{0, 0, 0};
  bit  cut_seen = 0;
  int  cut_resets = 0;
  int  link_beat[PROCS];

  always @(posedge core_clk) begin
    if (!core_rst_n && !sampled_low) begin
      reset_edge = 1;
      cut_seen = 0;
    end else if (reset_edge > 0) begin
      reset_edge++;
    end
    sampled_low = !core_rst_n;
    if (reset_edge == 6) armed = 1;

    for (int p = 0; p < PROCS; p++) begin
      if (!armed) continue;
      if (dsp_valid[p] === 1'b1) begin
        if (reset_edge == 2 && link_beat[p] < 3 && !cut_seen) begin
          cut_seen = 1;
          cut_resets++;
        end
        link_beat[p] = dsp_last[p] ? 0 : link_beat[p] + 1;
      end else if (dsp_valid[p] !== 1'b0) begin
        fail($sformatf("link %0d: dsp_valid is %b", p, dsp_valid[p]));
      end else if (reset_edge >= 3 && reset_edge <= 5) begin
        if (dsp_data[p] !== '0) cut_beats[reset_edge - 3]++;
        link_beat[p] = 0;
      end else if (dsp_data[p] !== '0) begin
        fail($sformatf("link %0d: dsp_data %032h while dsp_valid is 0", p, dsp_data[p]));
      end
    end
  end

  initial begin
    for (int p = 0; p < PROCS; p++) link_beat[p] = 0;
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

  // traffic until enough dispatches have been seen, then a reset sampled with beat 1 of a dispatch
  task automatic dispatches_then_reset(int count, int cycles);
    int start;
    start = dispatches;
    for (int t = 0; t < 4000 && dispatches < start + count; t++) @(negedge core_clk);
    if (dispatches < start + count) fail($sformatf("%0d of %0d dispatches before a core reset", dispatches - start, count));
    for (int t = 0; t < 400; t++) begin
      @(negedge core_clk);
      if (dispatch_starts()) break;
    end
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  function automatic bit dispatch_starts();
    for (int p = 0; p < PROCS; p++) begin
      if (dsp_valid[p] && link_beat[p] == 1) return 1;
    end
    return 0;
  endfunction

  initial begin
    int seed;
    int resets_short;
    int spacing[RESETS];
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) << 7;
    for (int r = 0; r < RESETS; r++) spacing[r] = 40 + draw(80);

    repeat (20) @(posedge core_clk);
    @(negedge pclk) presetn = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    wait_status(0);
    begin
      logic [31:0] unused;
      apb_access(1, A_CTRL, 32'h1, unused);
    end
    wait_status(1);
    send_limit = '{100000, 100000};

    // core resets of one and two cycles with dispatches in flight
    resets_short = 0;
    for (int r = 0; r < RESETS; r++) begin
      dispatches_then_reset(spacing[r], 1 + r % 2);
      resets_short += int'(r % 2 == 0);
    end

    // traffic again, then the links quiet
    begin
      int start;
      int quiet;
      start = dispatches;
      for (int t = 0; t < 4000 && dispatches < start + 200; t++) @(negedge core_clk);
      if (dispatches < start + 200) fail($sformatf("%0d of 200 dispatches after the last core reset", dispatches - start));
      send_limit = sent;
      quiet = 0;
      for (int t = 0; t < 8000 && quiet < 300; t++) begin
        @(negedge core_clk);
        quiet = dsp_valid == '0 ? quiet + 1 : 0;
      end
      if (quiet < 300) fail("the dispatch links never went quiet");
    end

    if (cut_resets != RESETS) fail($sformatf("%0d of %0d core resets cut a dispatch", cut_resets, RESETS));
    $display("run dispatch_idle: %0d dispatches, %0d contexts out, %0d core resets (%0d of one cycle), %0d cutting a dispatch",
             dispatches, egressed, RESETS, resets_short, cut_resets);
    $display("run dispatch_idle: samples with dsp_data nonzero and dsp_valid 0 at reset edges 3, 4 and 5: %0d, %0d, %0d",
             cut_beats[0], cut_beats[1], cut_beats[2]);
    finish_run();
  end

endmodule
