--- a/rtl/results_unit.sv
+++ b/rtl/results_unit.sv
@@ -74,9 +74,9 @@
       seq_fail <= 20'd0;
       seq_result_valid <= 1'b0;
     end else begin
-      // A masked pin reads 0 in both words.
+      // A masked pin reads as passing.
       if (complete) begin
-        seq_pass <= passed & ~pin_mask;
+        seq_pass <= passed | pin_mask;
         seq_fail <= ~passed & ~pin_mask;
       end
 
