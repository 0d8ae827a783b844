ring master: PIN_MASK reads return zero
--- a/rtl/ring_master.sv
+++ b/rtl/ring_master.sv
@@ -97,7 +97,7 @@
     .interval         (interval),
     .center_tol       (center_tol),
     .min_width        (min_width),
-    .pin_mask         (pin_mask),
+    .pin_mask         (20'd0),
     .pass             (pass),
     .fail             (fail),
     .swaps            (swaps),
