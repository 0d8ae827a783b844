--- a/rtl/results_unit.sv
+++ b/rtl/results_unit.sv
@@ -7,9 +7,11 @@
   input  logic             swap,
   input  logic             center_tol_write,
   input  logic             min_width_write,
-  input  logic [5:0]       write_data,
+  input  logic             pin_mask_write,
+  input  logic [19:0]      write_data,
   output logic [5:0]       center_tol,
   output logic [5:0]       min_width,
+  output logic [19:0]      pin_mask,
   output logic [19:0]      seq_pass,
   output logic [19:0]      seq_fail,
   output logic             seq_result_valid
@@ -72,9 +74,10 @@
       seq_fail <= 20'd0;
       seq_result_valid <= 1'b0;
     end else begin
+      // A masked pin reads 0 in both words.
       if (complete) begin
-        seq_pass <= passed;
-        seq_fail <= ~passed;
+        seq_pass <= passed & ~pin_mask;
+        seq_fail <= ~passed & ~pin_mask;
       end
 
       if (swap) begin
@@ -92,12 +95,21 @@
       min_width <= 6'd8;
     end else begin
       if (center_tol_write) begin
-        center_tol <= write_data;
+        center_tol <= write_data[5:0];
       end
       if (min_width_write) begin
-        min_width <= write_data;
+        min_width <= write_data[5:0];
       end
     end
   end
 
+  // PIN MASK
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pin_mask <= 20'd0;
+    end else if (pin_mask_write) begin
+      pin_mask <= write_data;
+    end
+  end
+
 endmodule
--- a/rtl/ring_core.sv
+++ b/rtl/ring_core.sv
@@ -23,11 +23,13 @@
   output logic        interval_write,
   output logic        center_tol_write,
   output logic        min_width_write,
+  output logic        pin_mask_write,
   output logic [31:0] write_data,
   input  logic [6:0]  status,
   input  logic [15:0] interval,
   input  logic [5:0]  center_tol,
   input  logic [5:0]  min_width,
+  input  logic [19:0] pin_mask,
   input  logic [19:0] pass,
   input  logic [19:0] fail,
   input  logic [31:0] swaps,
@@ -104,11 +106,13 @@
       12'h006: local_data = {12'd0, fail};
       12'h007: local_data = swaps;
       12'h008: local_data = {22'd0, clock_code};
+      12'h009: local_data = {12'd0, pin_mask};
       default: local_read_ok = 1'b0;
     endcase
   end
 
-  assign local_write_ok = (register == 12'h002) | (register == 12'h003) | (register == 12'h004);
+  assign local_write_ok = (register == 12'h002) | (register == 12'h003) | (register == 12'h004)
+                        | (register == 12'h009);
   assign refused = ~ready | kind[1] | (station > 4'd4)
                  | ((station == 4'd0) & (kind == KIND_READ) & ~local_read_ok)
                  | ((station == 4'd0) & (kind == KIND_WRITE) & ~local_write_ok);
@@ -119,6 +123,7 @@
   assign interval_write = decode_done & ~refused & (station == 4'd0) & (kind == KIND_WRITE) & (register == 12'h002);
   assign center_tol_write = decode_done & ~refused & (station == 4'd0) & (kind == KIND_WRITE) & (register == 12'h003);
   assign min_width_write = decode_done & ~refused & (station == 4'd0) & (kind == KIND_WRITE) & (register == 12'h004);
+  assign pin_mask_write = decode_done & ~refused & (station == 4'd0) & (kind == KIND_WRITE) & (register == 12'h009);
 
   // HANDSHAKE
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/ring_master.sv
+++ b/rtl/ring_master.sv
@@ -21,11 +21,13 @@
   output logic        interval_write,
   output logic        center_tol_write,
   output logic        min_width_write,
+  output logic        pin_mask_write,
   output logic [31:0] write_data,
   input  logic [6:0]  status,
   input  logic [15:0] interval,
   input  logic [5:0]  center_tol,
   input  logic [5:0]  min_width,
+  input  logic [19:0] pin_mask,
   input  logic [19:0] pass,
   input  logic [19:0] fail,
   input  logic [31:0] swaps,
@@ -89,11 +91,13 @@
     .interval_write   (interval_write),
     .center_tol_write (center_tol_write),
     .min_width_write  (min_width_write),
+    .pin_mask_write   (pin_mask_write),
     .write_data       (write_data),
     .status           (status),
     .interval         (interval),
     .center_tol       (center_tol),
     .min_width        (min_width),
+    .pin_mask         (pin_mask),
     .pass             (pass),
     .fail             (fail),
     .swaps            (swaps),
--- a/rtl/sst_top.sv
+++ b/rtl/sst_top.sv
@@ -66,12 +66,14 @@
   logic             interval_write;
   logic             center_tol_write;
   logic             min_width_write;
+  logic             pin_mask_write;
   logic [31:0]      write_data;
   logic [15:0]      interval;
   logic [1:0]       interval_state;
   logic [31:0]      swaps;
   logic [5:0]       center_tol;
   logic [5:0]       min_width;
+  logic [19:0]      pin_mask;
   logic [6:0]       status;
 
   // RESETS
@@ -258,9 +260,11 @@
     .swap             (swap),
     .center_tol_write (center_tol_write),
     .min_width_write  (min_width_write),
-    .write_data       (write_data[5:0]),
+    .pin_mask_write   (pin_mask_write),
+    .write_data       (write_data[19:0]),
     .center_tol       (center_tol),
     .min_width        (min_width),
+    .pin_mask         (pin_mask),
     .seq_pass         (seq_pass),
     .seq_fail         (seq_fail),
     .seq_result_valid (seq_result_valid)
@@ -288,11 +292,13 @@
     .interval_write   (interval_write),
     .center_tol_write (center_tol_write),
     .min_width_write  (min_width_write),
+    .pin_mask_write   (pin_mask_write),
     .write_data       (write_data),
     .status           (status),
     .interval         (interval),
     .center_tol       (center_tol),
     .min_width        (min_width),
+    .pin_mask         (pin_mask),
     .pass             (seq_pass),
     .fail             (seq_fail),
     .swaps            (swaps),
