ring master: the mask write strobe is left unconnected
--- a/rtl/ring_master.sv
+++ b/rtl/ring_master.sv
@@ -91,7 +91,7 @@
     .interval_write   (interval_write),
     .center_tol_write (center_tol_write),
     .min_width_write  (min_width_write),
-    .pin_mask_write   (pin_mask_write),
+    .pin_mask_write   (),
     .write_data       (write_data),
     .status           (status),
     .interval         (interval),
