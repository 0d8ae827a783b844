top: the results unit takes write data bits 20 to 1 as the mask
--- a/rtl/sst_top.sv
+++ b/rtl/sst_top.sv
@@ -261,7 +261,7 @@
     .center_tol_write (center_tol_write),
     .min_width_write  (min_width_write),
     .pin_mask_write   (pin_mask_write),
-    .write_data       (write_data[19:0]),
+    .write_data       (write_data[20:1]),
     .center_tol       (center_tol),
     .min_width        (min_width),
     .pin_mask         (pin_mask),
