results unit: mask bit 19 is never written
--- a/rtl/results_unit.sv
+++ b/rtl/results_unit.sv
@@ -108,7 +108,7 @@
     if (!rst_n) begin
       pin_mask <= 20'd0;
     end else if (pin_mask_write) begin
-      pin_mask <= write_data;
+      pin_mask <= {1'b0, write_data[18:0]};
     end
   end
 
