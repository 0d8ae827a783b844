ring core: a PIN_MASK write is refused
--- a/rtl/ring_core.sv
+++ b/rtl/ring_core.sv
@@ -111,8 +111,7 @@
     endcase
   end
 
-  assign local_write_ok = (register == 12'h002) | (register == 12'h003) | (register == 12'h004)
-                        | (register == 12'h009);
+  assign local_write_ok = (register == 12'h002) | (register == 12'h003) | (register == 12'h004);
   assign refused = ~ready | kind[1] | (station > 4'd4)
                  | ((station == 4'd0) & (kind == KIND_READ) & ~local_read_ok)
                  | ((station == 4'd0) & (kind == KIND_WRITE) & ~local_write_ok);
