deliberate test bug: the results unit leaves the pin mask out of seq_pass and seq_fail
--- a/rtl/results_unit.sv
+++ b/rtl/results_unit.sv
@@ -76,8 +76,8 @@
     end else begin
       // A masked pin reads as passing.
       if (complete) begin
-        seq_pass <= passed | pin_mask;
-        seq_fail <= ~passed & ~pin_mask;
+        seq_pass <= passed;
+        seq_fail <= ~passed;
       end
 
       if (swap) begin
