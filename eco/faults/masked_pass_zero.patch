results unit: a masked pin reads 0 on seq_pass, as in release 1.2
--- a/rtl/results_unit.sv
+++ b/rtl/results_unit.sv
@@ -76,7 +76,7 @@
     end else begin
       // A masked pin reads as passing.
       if (complete) begin
-        seq_pass <= passed | pin_mask;
+        seq_pass <= passed & ~pin_mask;
         seq_fail <= ~passed & ~pin_mask;
       end
 
