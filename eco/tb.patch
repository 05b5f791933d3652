--- a/tb/rxb_tb.sv
+++ b/tb/rxb_tb.sv
@@ -202,6 +202,9 @@
   longint c_protocol;
   longint c_order;
 
+  // last core cycle that ended at or before the edge that completed the last ERROR_CLEAR
+  longint cleared_through;
+
   // link state
   int          outstanding[PROCS];
   logic [4:0]  credit_delay[PROCS];
@@ -773,8 +776,10 @@
         credit_delay[p] = {credit_delay[p][3:0], dsp_credit[p] === 1'b1};
         credit_late[p] = 0;
         if (pulse) begin
-          if (outstanding[p] == 0) c_protocol++;
-          else begin
+          if (outstanding[p] == 0) begin
+            // the pulse is judged five cycles late, and one from before an ERROR_CLEAR was cleared with the count
+            if (now - 5 > cleared_through) c_protocol++;
+          end else begin
             outstanding[p]--;
             credit_late[p] = 1;
           end
@@ -955,6 +960,16 @@
     end
     apb_rdata = apb_prdata;
     apb_err = apb_pslverr === 1'b1;
+
+    // An accepted ERROR_CLEAR also restarts both error counters at the edge that completes the write. The model
+    // waits 1 ps so that a core edge at the same time counts as before the clear.
+    @(posedge pclk);
+    #0.001;
+    if (write && !apb_err && addr[11:2] == A_CMD[11:2] && wdata[1]) begin
+      cleared_through = now;
+      c_protocol = 0;
+      c_order = 0;
+    end
     @(negedge pclk);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -1630,11 +1645,8 @@
 
   // two contexts whose processors change the flow hash, so that each decrement at egress finds a count of 0 in
   // its own bank, released on both egress ports in one cycle
-  task automatic order_errors_in_one_cycle(int level, int bank0, int bank1, ref bit [8191:0] used);
+  task automatic hold_order_errors(int level, int bank0, int bank1, ref bit [8191:0] used, output int ids[2]);
     int banks[2] = '{bank0, bank1};
-    int ids[2];
-    logic [31:0] count_first;
-    logic [31:0] count_last;
     bit held;
     longint start;
 
@@ -1655,7 +1667,6 @@
 
     // Returns are held until both contexts are at their processors, so that both come back together and are
     // granted one egress port each. A later return could follow the first context into the same port.
-    apb_read(A_ORDER_ERRORS, count_first);
     for (int p = 0; p < PROCS; p++) processor[p].hold_return = 1;
     egress[0].hold_last = 1;
     egress[1].hold_last = 1;
@@ -1676,6 +1687,15 @@
       end
     end while (!held && now - start < 5000);
     if (!held) fail($sformatf("contexts %0d and %0d never waited at their last beats on both egress ports", ids[0], ids[1]));
+  endtask
+
+  task automatic order_errors_in_one_cycle(int level, int bank0, int bank1, ref bit [8191:0] used);
+    int ids[2];
+    logic [31:0] count_first;
+    logic [31:0] count_last;
+
+    apb_read(A_ORDER_ERRORS, count_first);
+    hold_order_errors(level, bank0, bank1, used, ids);
     egress[0].hold_last = 0;
     egress[1].hold_last = 0;
     wait_out(ids[0]);
@@ -1693,6 +1713,140 @@
     apb_expect(A_STATUS, 32'h40, 32'h40);
   endtask
 
+  task automatic expect_error_counts(logic [31:0] protocol, logic [31:0] order, string when);
+    logic [31:0] count;
+
+    apb_read(A_PROTOCOL_ERRORS, count);
+    if (count !== protocol) fail($sformatf("%s: PROTOCOL_ERRORS reads %0d, not %0d", when, count, protocol));
+    apb_read(A_ORDER_ERRORS, count);
+    if (count !== order) fail($sformatf("%s: ORDER_ERRORS reads %0d, not %0d", when, count, order));
+  endtask
+
+  task automatic measure_core_period(output realtime period);
+    realtime first;
+
+    @(negedge core_clk);
+    first = $realtime;
+    @(negedge core_clk);
+    period = $realtime - first;
+  endtask
+
+  // a pulse set at this falling edge shows at the ports in the first cycle that ends after the given time
+  task automatic wait_port_cycle_after(realtime at, realtime period);
+    do @(negedge core_clk); while ($realtime + 1.5 * period <= at);
+  endtask
+
+  // Credit errors of processors 6 and 7 in each of eight cycles, four of them ending at or before the edge that
+  // completes the ERROR_CLEAR. The clear's own cycle counts as one, so PROTOCOL_ERRORS must read 7, or 5 or 9
+  // with the crossing one cycle either way. Counting every error of that cycle would give an even number.
+  task automatic clear_among_credit_errors();
+    realtime completion;
+    realtime period;
+    logic [31:0] count;
+
+    fork
+      apb_write(A_CMD, 32'h2);
+      begin
+        @(posedge pclk iff apb_psel);
+        completion = $realtime + 10.0;
+        measure_core_period(period);
+        wait_port_cycle_after(completion - 4.0 * period, period);
+        repeat (8) begin
+          processor[6].inject_spurious_credit = 1;
+          processor[7].inject_spurious_credit = 1;
+          @(negedge core_clk);
+        end
+      end
+    join
+    core_cycles(60);
+    apb_read(A_PROTOCOL_ERRORS, count);
+    note($sformatf("PROTOCOL_ERRORS after an ERROR_CLEAR among 16 credit errors: %0d", count));
+    if (!(count inside {32'd5, 32'd7, 32'd9})) begin
+      fail($sformatf("ERROR_CLEAR among two credit errors a cycle: PROTOCOL_ERRORS reads %0d, not 7 (5 or 9 across the crossing)", count));
+    end
+    apb_expect(A_STATUS, 32'h20, 32'h60);
+    apb_expect(A_ORDER_ERRORS, 32'h0);
+
+    // the model cannot tell the clear's cycle, so it takes the count once checked
+    c_protocol = count;
+  endtask
+
+  // Ordering errors of two table banks in one cycle against an ERROR_CLEAR, their last egress beats accepted one
+  // core cycle later at each step, from first_offset cycles after the edge that completes the write. A step reads 0
+  // with ORDER_ERROR clear or 2 with it set, except where the errors fall in the clear's own cycle, which reads 1
+  // with ORDER_ERROR set. The steps must rise through such a 1, twice at most in case the crossing moves.
+  task automatic clear_among_order_errors(int first_level, int steps, int first_offset, ref bit [8191:0] used);
+    string outcomes = "";
+    int ones = 0;
+    bit bad = 0;
+    logic [31:0] previous = 0;
+
+    for (int step = 0; step < steps; step++) begin
+      int ids[2];
+      realtime completion;
+      realtime period;
+      logic [31:0] count;
+      logic [31:0] status;
+
+      hold_order_errors(first_level + step, 2 * (step % 2), 2 * (step % 2) + 1, used, ids);
+      fork
+        apb_write(A_CMD, 32'h2);
+        begin
+          @(posedge pclk iff apb_psel);
+          completion = $realtime + 10.0;
+          measure_core_period(period);
+          wait_port_cycle_after(completion + real'(first_offset + step - 1) * period, period);
+          egress[0].hold_last = 0;
+          egress[1].hold_last = 0;
+        end
+      join
+      wait_out(ids[0]);
+      wait_out(ids[1]);
+      if (t_out[ids[0]] != t_out[ids[1]]) begin
+        fail($sformatf("contexts %0d and %0d left egress in cycles %0d and %0d", ids[0], ids[1], t_out[ids[0]], t_out[ids[1]]));
+      end
+      core_cycles(60);
+      apb_read(A_ORDER_ERRORS, count);
+      read_status(status);
+      outcomes = {outcomes, $sformatf(" %0d%s", count, status[S_ORDER_ERROR] ? "+" : "")};
+      if (count > 2 || status[S_ORDER_ERROR] !== (count != 0) || count < previous) bad = 1;
+      if (count == 1) ones++;
+      previous = count;
+      c_order = count;
+    end
+    note($sformatf("ORDER_ERRORS after each ERROR_CLEAR, + for ORDER_ERROR set:%s", outcomes));
+    if (bad || ones == 0 || ones > 2) begin
+      fail($sformatf("ERROR_CLEAR against two ordering errors in one cycle: ORDER_ERRORS read%s, not 0, then 1+, then 2+", outcomes));
+    end
+  endtask
+
+  // release 1.3: ERROR_CLEAR restarts PROTOCOL_ERRORS and ORDER_ERRORS in the cycle in which it clears their bits
+  task automatic error_clear_restarts_counters(ref bit [8191:0] used);
+    note("ERROR_CLEAR with both error counters above 0");
+    if (c_protocol == 0 || c_order == 0) fail($sformatf("error counters at %0d and %0d before the clear", c_protocol, c_order));
+    check_counters();
+    apb_expect(A_STATUS, 32'h60, 32'h60);
+    apb_write(A_CMD, 32'h2);
+    core_cycles(60);
+    apb_expect(A_STATUS, 32'h0, 32'h60);
+    expect_error_counts(0, 0, "after ERROR_CLEAR");
+    check_counters();
+
+    // new errors count from 0
+    for (int p = 5; p < PROCS; p++) processor[p].inject_spurious_credit = 1;
+    order_errors_in_one_cycle(7, 1, 2, used);
+    expect_error_counts(3, 2, "new errors after ERROR_CLEAR");
+    check_counters();
+
+    // errors in the clear's own cycle
+    note("ERROR_CLEAR among errors");
+    clear_among_credit_errors();
+    check_counters();
+    set_egress(100);
+    clear_among_order_errors(8, 7, -5, used);
+    check_counters();
+  endtask
+
   task automatic run_errors();
     int limits[PROCS];
     int waiting;
@@ -1781,6 +1935,8 @@
     processor[6].inject_spurious_credit = 1;
     processor[7].inject_spurious_credit = 1;
     check_counters();
+
+    error_clear_restarts_counters(buckets_used);
   endtask
 
   task automatic run_deadlock();
@@ -2054,6 +2210,7 @@
     c_egressed = 0;
     c_protocol = 0;
     c_order = 0;
+    cleared_through = -1;
 
     case (test_name)
       "apb_reset_enable": load_case("apb_reset");
