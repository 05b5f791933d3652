--- a/rtl/rxb_counters.sv
+++ b/rtl/rxb_counters.sv
@@ -78,6 +78,14 @@
       for (int i = 0; i < NUM_COUNTERS; i++) begin
         value[i] <= value[i] + increment[i];
       end
+      // ERROR_CLEAR restarts the two error counters in the cycle in which it
+      // clears the sticky bits (release 1.3). An error of that cycle keeps
+      // its sticky bit and is counted as one, however many the ports showed
+      // in it, so a sticky bit at 1 always comes with a count above 0.
+      if (error_clear) begin
+        value[4] <= COUNT_W'(|proto_err_reg);
+        value[5] <= COUNT_W'(|order_err_reg);
+      end
     end
   end
 
