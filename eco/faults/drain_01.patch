ring core: the drain after a ring reset is never set
--- a/rtl/ring_core.sv
+++ b/rtl/ring_core.sv
@@ -188,7 +188,7 @@
     end else if (returned) begin
       drain <= 1'b0;
     end else if (ring_clear && internal_busy) begin
-      drain <= 1'b1;
+      drain <= 1'b0;
     end
   end
 
