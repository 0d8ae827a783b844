results unit: seq_pass leaves the pin mask out
--- a/rtl/results_unit.sv
+++ b/rtl/results_unit.sv
@@ -76,7 +76,7 @@
     end else begin
       // A masked pin reads as passing.
       if (complete) begin
-        seq_pass <= passed | pin_mask;
+        seq_pass <= passed;
         seq_fail <= ~passed & ~pin_mask;
       end
 
