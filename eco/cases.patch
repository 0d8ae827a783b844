--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -1101,6 +1101,7 @@
 MASK_A = sum(1 << pin_index(lane, pin) for lane in range(model.LANES) for pin in range(model.PINS)
              if PIN_CODES[lane][pin] & 2)
 RACE_WRITES = 12
+RACE_PINS = [index for index in range(model.BUS_PINS) if not (MASK_X ^ MASK_A) >> index & 1]
 RING_OP_FRAMES = 11  # frames that one top register access takes on an idle ring
 
 
@@ -1125,8 +1126,10 @@
     return out
 
 
+# Each race write moves the mask of one pin that fails at the raced results, since a masked
+# pin that passes reads as it would unmasked. Writes less than ten apart move different pins.
 def race_value(index):
-    value = ~MASK_X ^ (1 << (7 * index % model.BUS_PINS))
+    value = ~MASK_X ^ (1 << RACE_PINS[3 * index % len(RACE_PINS)])
     return value & (model.MASK32 if index % 2 else model.PIN_MASK_BITS)
 
 
