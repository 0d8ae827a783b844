results unit: the mask is loaded from write_data in every cycle
--- a/rtl/results_unit.sv
+++ b/rtl/results_unit.sv
@@ -107,7 +107,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pin_mask <= 20'd0;
-    end else if (pin_mask_write) begin
+    end else begin
       pin_mask <= write_data;
     end
   end
