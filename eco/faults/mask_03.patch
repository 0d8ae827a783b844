results unit: seq_pass takes the inverted pin mask
--- a/rtl/results_unit.sv
+++ b/rtl/results_unit.sv
@@ -76,7 +76,7 @@
     end else begin
       // A masked pin reads as passing.
       if (complete) begin
-        seq_pass <= passed | pin_mask;
+        seq_pass <= passed | ~pin_mask;
         seq_fail <= ~passed & ~pin_mask;
       end
 
