results unit: mask bit 0 left out of seq_fail
--- a/rtl/results_unit.sv
+++ b/rtl/results_unit.sv
@@ -77,7 +77,7 @@
       // A masked pin reads as passing.
       if (complete) begin
         seq_pass <= passed | pin_mask;
-        seq_fail <= ~passed & ~pin_mask;
+        seq_fail <= ~passed & ~{pin_mask[19:1], 1'b0};
       end
 
       if (swap) begin
