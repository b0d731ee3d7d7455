diff --git a/model/oau_model.py b/model/oau_model.py
index 875a822..5e7a192 100644
--- a/model/oau_model.py
+++ b/model/oau_model.py
@@ -12,7 +12,7 @@ COUNT_MAX = 0xFFFFFFFF
 # Register addresses at each stop
 STOP_TOP = 0
 STOP_INTAKE = 1
-TOP_ID, BIST_CTRL, BIST_STATUS, BIST_CYCLES, RELEASE_STATUS, LINE_COUNT = range(6)
+TOP_ID, BIST_CTRL, BIST_STATUS, BIST_CYCLES, RELEASE_STATUS, LINE_COUNT, L2W_STALL_COUNT = range(7)
 (INTAKE_ID, CONTROL, STATUS, DROP_COUNT, DROP_TICKET, DROP_WAVE, MISMATCH_COUNT,
  PARITY_COUNT, SIZE_COUNT, STALE_FILL_COUNT, INTAKE_BIST_STATUS) = range(11)
 SLICE_ID, SLICE_BIST_STATUS = range(2)
@@ -270,6 +270,7 @@ class Oau:
                 BIST_CYCLES: 0,
                 RELEASE_STATUS: (self.head % 512) | (self.tail % 512) << 16 | L2W_CREDITS << 28,
                 LINE_COUNT: None,
+                L2W_STALL_COUNT: None,
             }
         elif stop == STOP_INTAKE:
             values = {
@@ -299,6 +300,8 @@ class Oau:
             if address == LINE_COUNT:
                 self.line_count = 0
                 return False
+            if address == L2W_STALL_COUNT:
+                return False
             if address == BIST_CTRL:
                 raise ModelError("BIST is not modelled")
             return True
