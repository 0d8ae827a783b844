ring core: a PIN_MASK read returns bit 0 as 0
--- a/rtl/ring_core.sv
+++ b/rtl/ring_core.sv
@@ -106,7 +106,7 @@
       12'h006: local_data = {12'd0, fail};
       12'h007: local_data = swaps;
       12'h008: local_data = {22'd0, clock_code};
-      12'h009: local_data = {12'd0, pin_mask};
+      12'h009: local_data = {12'd0, pin_mask[19:1], 1'b0};
       default: local_read_ok = 1'b0;
     endcase
   end
