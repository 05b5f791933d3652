`timescale 1ns / 100fs

module rxb_fourstate_tb;

  localparam int PROCS = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 600;
  localparam int APB_WAIT_LIMIT = 40;
  localparam int STATUS_POLLS = 40;
  localparam int SHOWN_FAILURES = 10;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_ARRIVED = 12'h100;
  localparam int S_CORE_READY = 0;
  localparam int S_RUNNING = 1;

  // clocks
  logic core_clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5555 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // inputs
  // Valid, credit and select inputs are 0 and ready inputs idle at 0. Data that the interface qualifies by a
  // valid or select is x while that is low: tdata and tlast of the arrival ports (AXI4-Stream), ret_data and
  // ret_last of the return links, and the APB address, write and write data (APB3). The scan inputs are 0,
  // because the interface gives them no such rule.
  logic                    core_rst_n = 1'b0;
  logic                    presetn = 1'b0;
  logic [127:0]            arr0_tdata = 'x;
  logic                    arr0_tvalid = 1'b0;
  logic                    arr0_tlast = 1'bx;
  logic                    arr0_tready;
  logic [127:0]            arr1_tdata = 'x;
  logic                    arr1_tvalid = 1'b0;
  logic                    arr1_tlast = 1'bx;
  logic                    arr1_tready;
  logic [PROCS-1:0][127:0] dsp_data;
  logic [PROCS-1:0]        dsp_valid;
  logic [PROCS-1:0]        dsp_last;
  logic [PROCS-1:0]        dsp_credit = '0;
  logic [PROCS-1:0][127:0] ret_data = 'x;
  logic [PROCS-1:0]        ret_valid = '0;
  logic [PROCS-1:0]        ret_last = 'x;
  logic [PROCS-1:0]        ret_credit;
  logic [127:0]            egr0_tdata;
  logic                    egr0_tvalid;
  logic                    egr0_tlast;
  logic                    egr0_tready = 1'b0;
  logic [127:0]            egr1_tdata;
  logic                    egr1_tvalid;
  logic                    egr1_tlast;
  logic                    egr1_tready = 1'b0;
  logic [11:0]             apb_paddr = 'x;
  logic                    apb_psel = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite = 1'bx;
  logic [31:0]             apb_pwdata = 'x;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic                    scan_mode = 1'b0;
  logic                    scan_en = 1'b0;
  logic [23:0]             scan_in = '0;
  logic [23:0]             scan_out;

  // faults for seeing the check fail
  initial begin
    if ($test$plusargs("open_arr0_tvalid")) begin
      arr0_tvalid = 1'bx;
    end
  end

  rxb dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .arr0_tdata (arr0_tdata),
    .arr0_tvalid(arr0_tvalid),
    .arr0_tlast (arr0_tlast),
    .arr0_tready(arr0_tready),
    .arr1_tdata (arr1_tdata),
    .arr1_tvalid(arr1_tvalid),
    .arr1_tlast (arr1_tlast),
    .arr1_tready(arr1_tready),
    .dsp_data   (dsp_data),
    .dsp_valid  (dsp_valid),
    .dsp_last   (dsp_last),
    .dsp_credit (dsp_credit),
    .ret_data   (ret_data),
    .ret_valid  (ret_valid),
    .ret_last   (ret_last),
    .ret_credit (ret_credit),
    .egr0_tdata (egr0_tdata),
    .egr0_tvalid(egr0_tvalid),
    .egr0_tlast (egr0_tlast),
    .egr0_tready(egr0_tready),
    .egr1_tdata (egr1_tdata),
    .egr1_tvalid(egr1_tvalid),
    .egr1_tlast (egr1_tlast),
    .egr1_tready(egr1_tready),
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
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // resets
  // With +skip_core_reset the core reset is never applied, so that the check can be seen to fail.
  int core_edges;
  int apb_edges;

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(posedge pclk) begin
    apb_edges++;
  end

  initial begin
    if ($test$plusargs("skip_core_reset")) begin
      core_rst_n = 1'b1;
    end else begin
      wait (core_edges == CORE_RESET_CYCLES);
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
  end

  initial begin
    wait (apb_edges == APB_RESET_CYCLES);
    @(negedge pclk);
    presetn = 1'b1;
  end

  // known outputs
  // Each domain is checked from its third rising edge with the reset asserted, once the synchronizer has passed
  // the reset to the logic. Checks run at both edges of the domain's clock.
  int checks;
  int failures;
  logic core_checking = 1'b0;
  logic apb_checking = 1'b0;

  always @(posedge core_clk) begin
    if (core_edges == 3) begin
      core_checking <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (apb_edges == 3) begin
      apb_checking <= 1'b1;
    end
  end

  function automatic void expect_known(string name, logic [127:0] value);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= SHOWN_FAILURES) begin
        $error("%0.3f ns: %s is %0h", $realtime, name, value);
      end
    end
  endfunction

  always @(core_clk) begin
    if (core_checking) begin
      expect_known("arr0_tready", arr0_tready);
      expect_known("arr1_tready", arr1_tready);
      for (int p = 0; p < PROCS; p++) begin
        expect_known($sformatf("dsp_valid[%0d]", p), dsp_valid[p]);
        expect_known($sformatf("dsp_last[%0d]", p), dsp_last[p]);
        expect_known($sformatf("ret_credit[%0d]", p), ret_credit[p]);
        if (dsp_valid[p] === 1'b1) begin
          expect_known($sformatf("dsp_data[%0d]", p), dsp_data[p]);
        end
      end
      expect_known("egr0_tvalid", egr0_tvalid);
      expect_known("egr1_tvalid", egr1_tvalid);

      expect_known("egr0_tlast", egr0_tlast);
      expect_known("egr1_tlast", egr1_tlast);
      if (egr0_tvalid === 1'b1) begin
        expect_known("egr0_tdata", egr0_tdata);
      end
      if (egr1_tvalid === 1'b1) begin
        expect_known("egr1_tdata", egr1_tdata);
      end

      expect_known("scan_out", scan_out);
    end
  end

  always @(pclk) begin
    if (apb_checking) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
        expect_known("apb_prdata", apb_prdata);
      end
    end
  end

  // apb
  logic [31:0] read_data;

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      waits++;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1) begin
      $error("apb access to %03h never completes", address);
      failures++;
    end
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // sequence
  // The core is enabled, so the arrival ports offer ready and the scheduler runs while every input stays idle.
  int polls;

  initial begin
    wait (core_rst_n === 1'b1 && presetn === 1'b1);
    apb_access(1'b1, A_CTRL, 32'h1);
    polls = 0;
    do begin
      apb_access(1'b0, A_STATUS, 'x);
      polls++;
    end while (read_data[S_RUNNING] !== 1'b1 && polls < STATUS_POLLS);
    if (read_data[S_RUNNING] !== 1'b1 || read_data[S_CORE_READY] !== 1'b1) begin
      $error("the core does not run, STATUS is %h after %0d reads", read_data, polls);
      failures++;
    end
    apb_access(1'b0, A_ARRIVED, 'x);
    repeat (RUN_CYCLES) @(posedge core_clk);

    if (failures == 0 && checks > 0) begin
      $display("FOURSTATE PASS: %0d checks over %0d core and %0d APB cycles, no x or z", checks, core_edges,
               apb_edges);
    end else begin
      $display("FOURSTATE FAIL: %0d of %0d checks saw x or z, over %0d core and %0d APB cycles", failures, checks,
               core_edges, apb_edges);
      $fatal(1, "outputs of rxb are not known");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $display("FOURSTATE FAIL: no end after 20 us, %0d of %0d checks saw x or z", failures, checks);
    $fatal(1, "watchdog");
  end

endmodule
