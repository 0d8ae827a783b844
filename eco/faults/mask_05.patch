results unit: mask bit 19 (strobe of lane 3) left out of seq_pass
--- a/rtl/results_unit.sv
+++ b/rtl/results_unit.sv
@@ -76,7 +76,7 @@
     end else begin
       // A masked pin reads as passing.
       if (complete) begin
-        seq_pass <= passed | pin_mask;
+        seq_pass <= passed | {1'b0, pin_mask[18:0]};
         seq_fail <= ~passed & ~pin_mask;
       end
 
