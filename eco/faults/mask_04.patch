results unit: seq_fail sets every masked pin
--- a/rtl/results_unit.sv
+++ b/rtl/results_unit.sv
@@ -77,7 +77,7 @@
       // A masked pin reads as passing.
       if (complete) begin
         seq_pass <= passed | pin_mask;
-        seq_fail <= ~passed & ~pin_mask;
+        seq_fail <= ~passed | pin_mask;
       end
 
       if (swap) begin
