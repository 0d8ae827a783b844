results unit: the mask keeps its value over a core reset
--- a/rtl/results_unit.sv
+++ b/rtl/results_unit.sv
@@ -106,7 +106,6 @@
   // PIN MASK
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      pin_mask <= 20'd0;
     end else if (pin_mask_write) begin
       pin_mask <= write_data;
     end
