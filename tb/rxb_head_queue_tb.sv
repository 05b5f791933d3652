`timescale 1ns / 1ps

module rxb_head_queue_tb;

  localparam int PROCS = 8;
  localparam int ARR_SLOTS = 64;
  localparam int RING = 58;

  // Each round pushes one context more than the ring holds, the one refused at its start, so the next round fills
  // the ring from the next entry. One round for each entry fills the ring at every write position.
  localparam int ROUNDS = RING;

  // a buffer full of waiting contexts, one more at egress and one refused at beat 0
  localparam int PER_ROUND = ARR_SLOTS + 2;
  localparam int TOTAL = ROUNDS * PER_ROUND;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_ARRIVED = 12'h100;
  localparam logic [11:0] A_EGRESSED = 12'h10C;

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
    .ret_data   ('0),
    .ret_valid  (8'h0),
    .ret_last   (8'h0),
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
      $display("BENCH FAIL head_queue: %0d errors", errors);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  initial begin
    #120000;
    fail("watchdog: the run did not end");
    finish_run();
  end

  // contexts
  // Each port sends one flow, done and at phase 0, so every context goes to egress and the flow's order is the
  // order of its port.
  function automatic logic [31:0] flow_of(int port, int round);
    return 32'h3C5A_0000 ^ (32'(round) << 8) ^ (32'(port) << 20) ^ 32'h0000_0011;
  endfunction

  function automatic logic [127:0] beat_of(int port, int index, int k);
    logic [127:0] beat;
    beat = {4{32'(index) * 32'h9E37_79B9 ^ (32'(port) << 28) ^ (32'(k) << 24)}};
    if (k == 0) begin
      beat[127:96] = flow_of(port, index / PER_ROUND);
      beat[3:0] = 4'b1000;
    end
    return beat;
  endfunction

  // arrival drivers
  // Inputs change at the falling edge and transfers are counted at the rising edge.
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

  // egress monitor
  logic [3:0][127:0] collected[2];
  int                egress_beat[2] = '{0, 0};
  int                received[2] = '{0, 0};

  always @(posedge core_clk) begin
    for (int e = 0; e < 2; e++) begin
      if (egr_tvalid[e] && egr_tready[e]) begin
        collected[e][egress_beat[e]] = egr_tdata[e];
        if (egr_tlast[e] !== (egress_beat[e] == 3)) fail($sformatf("egress %0d: tlast %b on beat %0d", e, egr_tlast[e], egress_beat[e]));
        if (egress_beat[e] == 3) begin
          check_out(e, collected[e]);
          egress_beat[e] = 0;
        end else begin
          egress_beat[e]++;
        end
      end
    end
  end

  // every context of a flow leaves in the order of its arrival, with all of its bits
  function automatic void check_out(int e, logic [3:0][127:0] c);
    int port;
    int index;
    port = -1;
    for (int p = 0; p < 2; p++) begin
      if (received[p] < sent[p] && c[0][127:96] == flow_of(p, received[p] / PER_ROUND)) port = p;
    end
    if (port < 0) begin
      fail($sformatf("egress %0d: context of flow %08h that was not expected next", e, c[0][127:96]));
      return;
    end
    index = received[port];
    for (int k = 0; k < 4; k++) begin
      if (c[k] !== beat_of(port, index, k)) begin
        fail($sformatf("egress %0d: context %0d of port %0d out of order or changed at beat %0d (%032h)", e, index, port, k, c[k]));
        break;
      end
    end
    received[port]++;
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

  task automatic wait_status(int bit_index);
    logic [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      apb_access(0, A_STATUS, 32'h0, status);
      if (status[bit_index] === 1'b1) return;
    end
    fail($sformatf("STATUS bit %0d never set (STATUS %08h)", bit_index, status));
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    apb_access(0, addr, 32'h0, data);
    if (data !== value) fail($sformatf("register %03h reads %08h, expected %08h", addr, data, value));
  endtask

  // one round: fill both buffers, hold, then drain
  task automatic fill_and_drain(int round);
    int first;
    int refused;
    first = round * PER_ROUND;

    // buffers full with the first context of each flow held at egress
    egr_tready = '0;
    send_limit = '{first + PER_ROUND, first + PER_ROUND};
    for (int t = 0; t < 2000 && !(sent[0] == first + PER_ROUND - 1 && sent[1] == first + PER_ROUND - 1); t++) begin
      @(posedge core_clk);
    end
    repeat (50) @(posedge core_clk);
    for (int p = 0; p < 2; p++) begin
      if (sent[p] - first != PER_ROUND - 1) begin
        fail($sformatf("round %0d: port %0d took %0d contexts while egress held, not %0d", round, p, sent[p] - first, PER_ROUND - 1));
      end
    end

    // the next context stays refused while nothing leaves
    refused = 0;
    repeat (100) begin
      @(posedge core_clk);
      refused += int'(arr_tready[0]) + int'(arr_tready[1]);
    end
    if (refused != 0) fail($sformatf("round %0d: tready rose %0d times with both buffers full", round, refused));
    $display("round %0d: %0d contexts taken on each port, %0d buffered and one at egress", round, PER_ROUND - 1, ARR_SLOTS);

    // drain
    @(negedge core_clk) egr_tready = '1;
    for (int t = 0; t < 5000 && !(received[0] == first + PER_ROUND && received[1] == first + PER_ROUND); t++) begin
      @(posedge core_clk);
    end
    for (int p = 0; p < 2; p++) begin
      if (received[p] != first + PER_ROUND) begin
        fail($sformatf("round %0d: %0d of %0d contexts of port %0d left egress", round, received[p] - first, PER_ROUND, p));
      end
    end
    repeat (50) @(posedge core_clk);
  endtask

  initial begin
    repeat (20) @(posedge core_clk);
    @(negedge pclk) presetn = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    wait_status(0);
    begin
      logic [31:0] unused;
      apb_access(1, A_CTRL, 32'h1, unused);
    end
    wait_status(1);

    for (int round = 0; round < ROUNDS; round++) begin
      fill_and_drain(round);
    end

    for (int p = 0; p < 2; p++) begin
      if (received[p] != TOTAL) fail($sformatf("port %0d: %0d of %0d contexts out", p, received[p], TOTAL));
    end
    expect_register(A_ARRIVED, 32'(2 * TOTAL));
    expect_register(A_EGRESSED, 32'(2 * TOTAL));
    $display("run head_queue: %0d contexts out", received[0] + received[1]);
    finish_run();
  end

endmodule
