top: the results unit's mask write comes from the MIN_WIDTH decode
--- a/rtl/sst_top.sv
+++ b/rtl/sst_top.sv
@@ -260,7 +260,7 @@
     .swap             (swap),
     .center_tol_write (center_tol_write),
     .min_width_write  (min_width_write),
-    .pin_mask_write   (pin_mask_write),
+    .pin_mask_write   (min_width_write),
     .write_data       (write_data[19:0]),
     .center_tol       (center_tol),
     .min_width        (min_width),
