deliberate test bug: the results unit leaves the pin mask out of seq_pass and seq_fail; apply to build/eco/src after make eco-sources
--- a/rtl/results_unit.sv
+++ b/rtl/results_unit.sv
@@ -76,8 +76,8 @@
     end else begin
       // A masked pin reads 0 in both words.
       if (complete) begin
-        seq_pass <= passed & ~pin_mask;
-        seq_fail <= ~passed & ~pin_mask;
+        seq_pass <= passed;
+        seq_fail <= ~passed;
       end
 
       if (swap) begin
