--- a/model/rxb_model.py
+++ b/model/rxb_model.py
@@ -114,6 +114,16 @@
     return c, visits
 
 
+def error_counter_next(value, errors, error_clear, reset):
+    """Next value of PROTOCOL_ERRORS or ORDER_ERRORS after a cycle with the given number of errors."""
+    if reset:
+        return 0
+    # errors in the clear's own cycle count as one, because the metal fix can only load the sticky bit's next state
+    if error_clear:
+        return 1 if errors else 0
+    return (value + errors) & MASK32
+
+
 class Case:
     """Arrival lists of both ports and the expected result of every context."""
 
@@ -439,6 +449,9 @@
     forced = [make_beat0(1, 0, 0x38, 3, 0, 0, 0), 0, 0, 0]
     if final(forced)[1] != 3:
         errors.append("minimum visits")
+    if error_counter_next(5, 0, True, False) != 0 or error_counter_next(5, 3, True, False) != 1 \
+            or error_counter_next(5, 3, False, False) != 8 or error_counter_next(5, 3, True, True) != 0:
+        errors.append("error counter at ERROR_CLEAR")
     return errors
 
 
