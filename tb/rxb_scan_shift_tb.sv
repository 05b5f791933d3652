`timescale 1ns / 1ps

package rxb_alloc_gate_pkg;
  int     grant_gates = 0;
  int     upto_gates = 0;
  longint grant_edges = 0;
  longint upto_edges = 0;
endpackage

// bound to the cell rather than to rxb_clock_gate, so that it also reaches a flat netlist, where the allocator's
// gates keep their path only as one escaped name (\u_alloc.u_grant_gate.u_cell )
module rxb_alloc_gate_probe (
  input logic gclk
);

  import rxb_alloc_gate_pkg::*;

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  bit grant = 0;
  bit upto = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    grant = path_has(path, "u_alloc.u_grant_gate.u_cell");
    upto = path_has(path, "u_alloc.u_upto_gate.u_cell");
    if (grant) grant_gates++;
    if (upto) upto_gates++;
  end

  always @(posedge gclk) begin
    if (grant) grant_edges++;
    if (upto) upto_edges++;
  end

endmodule

bind ICGx1_ASAP7_75t_R rxb_alloc_gate_probe u_alloc_gate_probe (.gclk(GCLK));

module rxb_scan_shift_tb;

  localparam int PROCS = 8;
  localparam int BEFORE = 24;
  localparam int AFTER = 40;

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
  logic                    scan_mode = 1'b0;
  logic                    scan_en = 1'b0;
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
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (24'h0),
    .scan_out   (scan_out)
  );

  // run state
  longint cycle = 0;
  int     errors = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic finish_run();
    check_alloc_gate_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL scan_shift: %0d errors", errors);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  initial begin
    #40000;
    fail("watchdog: the run did not end");
    finish_run();
  end


  // allocator grant and upto clocks
  // the grant gate is enabled while cycle[0] is 0 and the upto gate while it is 1, so outside scan shift exactly
  // one of them pulses at each edge. the synchronized reset holds cycle at 0 from the third edge that samples
  // core_rst_n low, so the grant clock may pulse at consecutive edges only up to three edges after such a sample.
  // pulses are counted at the falling edge, when those of the rising edge have settled.
  localparam int SHOWN_GATE_ERRORS = 10;

  bit     shift_edge = 0;
  int     since_first_low = -1;
  int     since_low = -1;
  longint grant_counted = 0;
  longint upto_counted = 0;
  bit     grant_before = 0;
  bit     edge_before_checked = 0;
  int     gate_errors = 0;
  int     gate_edges = 0;
  int     gate_turns = 0;
  int     grant_pulses = 0;
  int     upto_pulses = 0;

  function automatic void gate_fail(string message);
    gate_errors++;
    if (gate_errors <= SHOWN_GATE_ERRORS) fail(message);
  endfunction

  always @(posedge core_clk) begin
    shift_edge = scan_en !== 1'b0;
    if (core_rst_n === 1'b0) begin
      since_low = 0;
    end else if (since_low >= 0) begin
      since_low++;
    end
    if (since_first_low >= 0 || core_rst_n === 1'b0) since_first_low++;
  end

  always @(negedge core_clk) begin
    longint grant_now;
    longint upto_now;
    bit     checked;
    grant_now = rxb_alloc_gate_pkg::grant_edges - grant_counted;
    upto_now = rxb_alloc_gate_pkg::upto_edges - upto_counted;
    grant_counted = rxb_alloc_gate_pkg::grant_edges;
    upto_counted = rxb_alloc_gate_pkg::upto_edges;
    checked = since_first_low >= 3 && !shift_edge;

    if (checked) begin
      gate_edges++;
      grant_pulses += int'(grant_now);
      upto_pulses += int'(upto_now);
      if (grant_now > 1 || upto_now > 1) begin
        gate_fail($sformatf("allocator grant and upto clocks pulse %0d and %0d times at one edge", grant_now, upto_now));
      end else if (grant_now == 1 && upto_now == 1) begin
        gate_fail("allocator grant and upto clocks both pulse at one edge outside scan shift");
      end else if (grant_now == 0 && upto_now == 0) begin
        gate_fail("neither the allocator grant clock nor its upto clock pulses at an edge outside scan shift");
      end else begin
        if (edge_before_checked && since_low > 3) begin
          gate_turns++;
          if (grant_now == 1 && grant_before) gate_fail("allocator grant clock pulses at two edges in a row outside reset");
          if (upto_now == 1 && !grant_before) gate_fail("allocator upto clock pulses at two edges in a row outside reset");
        end
      end
    end
    grant_before = grant_now == 1 && upto_now == 0;
    edge_before_checked = checked && grant_now + upto_now == 1;
  end

  function automatic void check_alloc_gate_run();
    if (rxb_alloc_gate_pkg::grant_gates != 1 || rxb_alloc_gate_pkg::upto_gates != 1) begin
      fail($sformatf("%0d allocator grant gates and %0d upto gates found among the clock gate cells, expected one each",
                     rxb_alloc_gate_pkg::grant_gates, rxb_alloc_gate_pkg::upto_gates));
    end
    if (grant_pulses == 0 || upto_pulses == 0 || gate_turns == 0) begin
      fail($sformatf("allocator clock check incomplete: %0d grant and %0d upto pulses, %0d edges judged in turn",
                     grant_pulses, upto_pulses, gate_turns));
    end
    if (gate_errors > SHOWN_GATE_ERRORS) fail($sformatf("%0d more allocator clock errors", gate_errors - SHOWN_GATE_ERRORS));
    $display("run scan_shift: allocator grant and upto clocks checked at %0d edges (%0d and %0d pulses), %0d in turn",
             gate_edges, grant_pulses, upto_pulses, gate_turns);
  endfunction

  // contexts
  // Each port sends one flow, done and at phase 0, so every context goes to egress and the flow's order is the
  // order of its port. The flow changes after the shift, when the contexts sent before it are lost.
  int epoch = 0;

  function automatic logic [31:0] flow_of(int port, int epoch);
    return 32'h71C3_0000 ^ (32'(epoch) << 8) ^ (32'(port) << 20);
  endfunction

  function automatic logic [127:0] beat_of(int port, int index, int k);
    logic [127:0] beat;
    beat = {4{32'(index) * 32'h9E37_79B9 ^ (32'(port) << 28) ^ (32'(k) << 24)}};
    if (k == 0) begin
      beat[127:96] = flow_of(port, epoch);
      beat[3:0] = 4'b1000;
    end
    return beat;
  endfunction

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

  // egress monitor, judging only the contexts sent after the shift
  logic [3:0][127:0] collected[2];
  int                egress_beat[2] = '{0, 0};
  int                received[2] = '{0, 0};
  bit                checking = 0;

  always @(posedge core_clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!core_rst_n) begin
        egress_beat[e] = 0;
      end else if (egr_tvalid[e] && egr_tready[e]) begin
        collected[e][egress_beat[e]] = egr_tdata[e];
        if (egress_beat[e] == 3) begin
          if (checking) check_out(e, collected[e]);
          egress_beat[e] = 0;
        end else begin
          egress_beat[e]++;
        end
      end
    end
  end

  function automatic void check_out(int e, logic [3:0][127:0] c);
    int port;
    int index;
    port = -1;
    for (int p = 0; p < 2; p++) begin
      if (received[p] < sent[p] && c[0][127:96] == flow_of(p, epoch)) port = p;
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

  task automatic core_reset(int cycles);
    @(negedge core_clk) core_rst_n = 1'b0;
    send_limit = sent;
    beat_index = '{0, 0};
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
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

    // shift in mid-traffic, with words being written to the arrival buffers
    egr_tready = '1;
    send_limit = '{BEFORE, BEFORE};
    wait (sent[0] >= BEFORE / 2 && sent[1] >= BEFORE / 2);
    @(negedge core_clk) begin
      scan_mode = 1'b1;
      scan_en = 1'b1;
    end
    repeat (8) @(posedge core_clk);

    // shift held through a core reset and into the sweep that writes every table word
    core_reset(6);
    repeat (40) @(posedge core_clk);
    @(negedge core_clk) begin
      scan_en = 1'b0;
      scan_mode = 1'b0;
    end
    $display("cycle %0d: shift ended, %0d and %0d contexts sent before it", cycle, sent[0], sent[1]);

    // a full reset and sweep, then traffic checked again
    core_reset(6);
    wait_status(1);
    epoch = 1;
    received = sent;
    checking = 1;
    send_limit = '{sent[0] + AFTER, sent[1] + AFTER};
    for (int t = 0; t < 5000 && !(received[0] == send_limit[0] && received[1] == send_limit[1]); t++) begin
      @(posedge core_clk);
    end
    for (int p = 0; p < 2; p++) begin
      if (received[p] != send_limit[p]) begin
        fail($sformatf("port %0d: %0d of %0d contexts out after the shift", p, received[p] + AFTER - send_limit[p], AFTER));
      end
    end
    repeat (50) @(posedge core_clk);
    expect_register(A_ARRIVED, 32'(2 * AFTER));
    expect_register(A_EGRESSED, 32'(2 * AFTER));
    $display("run scan_shift: %0d contexts out after the shift", 2 * AFTER);
    finish_run();
  end

endmodule
