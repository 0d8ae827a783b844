results unit: a mask write also reloads seq_pass and seq_fail
--- a/rtl/results_unit.sv
+++ b/rtl/results_unit.sv
@@ -75,7 +75,7 @@
       seq_result_valid <= 1'b0;
     end else begin
       // A masked pin reads as passing.
-      if (complete) begin
+      if (complete || pin_mask_write) begin
         seq_pass <= passed | pin_mask;
         seq_fail <= ~passed & ~pin_mask;
       end
