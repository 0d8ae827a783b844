--- a/tb/sst_tb.sv
+++ b/tb/sst_tb.sv
@@ -1434,20 +1434,21 @@
   int          race_rises;
 
   // The case gives these results before the mask, because the bench writes the mask while they
-  // load. The mask that applies is the last one answered or the one still in flight.
+  // load. The mask that applies is the last one answered or the one still in flight, and its
+  // pins read as passing.
   function automatic void check_raced_results(input logic [19:0] raw_pass, input logic [19:0] raw_fail);
     bit ok;
-    ok = seq_pass == (raw_pass & ~race_answered) && seq_fail == (raw_fail & ~race_answered);
-    if (race_flight_valid && seq_pass == (raw_pass & ~race_flight) && seq_fail == (raw_fail & ~race_flight)) begin
+    ok = seq_pass == (raw_pass | race_answered) && seq_fail == (raw_fail & ~race_answered);
+    if (race_flight_valid && seq_pass == (raw_pass | race_flight) && seq_fail == (raw_fail & ~race_flight)) begin
       ok = 1'b1;
     end
     if (!race_active) begin
       fail($sformatf("cycle %0d: results loaded outside the PIN_MASK race", cycle));
     end else if (!ok) begin
       fail($sformatf("cycle %0d: results pass %05h fail %05h, expected pass %05h fail %05h (mask %05h)%s",
-                     cycle, seq_pass, seq_fail, raw_pass & ~race_answered, raw_fail & ~race_answered,
+                     cycle, seq_pass, seq_fail, raw_pass | race_answered, raw_fail & ~race_answered,
                      race_answered, race_flight_valid ? $sformatf(" or pass %05h fail %05h (mask %05h)",
-                     raw_pass & ~race_flight, raw_fail & ~race_flight, race_flight) : ""));
+                     raw_pass | race_flight, raw_fail & ~race_flight, race_flight) : ""));
     end
     race_rises++;
   endfunction
