ring core: a refused PIN_MASK write still writes the mask
--- a/rtl/ring_core.sv
+++ b/rtl/ring_core.sv
@@ -123,7 +123,7 @@
   assign interval_write = decode_done & ~refused & (station == 4'd0) & (kind == KIND_WRITE) & (register == 12'h002);
   assign center_tol_write = decode_done & ~refused & (station == 4'd0) & (kind == KIND_WRITE) & (register == 12'h003);
   assign min_width_write = decode_done & ~refused & (station == 4'd0) & (kind == KIND_WRITE) & (register == 12'h004);
-  assign pin_mask_write = decode_done & ~refused & (station == 4'd0) & (kind == KIND_WRITE) & (register == 12'h009);
+  assign pin_mask_write = decode_done & (station == 4'd0) & (kind == KIND_WRITE) & (register == 12'h009);
 
   // HANDSHAKE
   always_ff @(posedge clk or negedge rst_n) begin
