results unit: the mask resets to all ones
--- a/rtl/results_unit.sv
+++ b/rtl/results_unit.sv
@@ -106,7 +106,7 @@
   // PIN MASK
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      pin_mask <= 20'd0;
+      pin_mask <= 20'hFFFFF;
     end else if (pin_mask_write) begin
       pin_mask <= write_data;
     end
