--- a/model/sst_model.py
+++ b/model/sst_model.py
@@ -444,8 +444,8 @@
                     failed |= bit
         entry["raw_pass_fail"] = (passed, failed)
 
-        # masked pins read 0 on both, with the mask in force when the results load
-        passed &= ~self.pin_mask
+        # masked pins read as passing, with the mask in force when the results load
+        passed |= self.pin_mask
         failed &= ~self.pin_mask
         self.pass_fail = (passed, failed)
         entry["pass_fail"] = self.pass_fail
