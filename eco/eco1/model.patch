--- a/model/evb_model.py
+++ b/model/evb_model.py
@@ -20,6 +20,7 @@
 DISCARD_LIMIT = (1 << 8) - 1
 STATUS_LIMIT = (1 << 16) - 1
 SEQUENCE_MODULUS = 1 << 10
+NEARLY_FULL_EVENTS = 160
 
 # PORT AND FILE LAYOUTS
 HIT_PORT_BITS = PIXELS * (1 + TIME_BITS + ENERGY_BITS)
@@ -230,9 +231,11 @@
     event_time: int
     first_pixel: int
     candidates_used: int
+    nearly_full: bool = False
 
     def rows(self):
         first = self.sequence | self.hit_count << 10 | int(self.dropped) << 17 | int(self.isolation_reject) << 18
+        first |= int(self.nearly_full) << 19
         for row, total in enumerate(self.row_sums):
             first |= total << (24 + 13 * row)
         second = self.total_energy << 104
@@ -262,8 +265,9 @@
     record: object
 
 
-# Buffer drops depend on the readout timing and are not modelled. The vectors
-# are run with evt_ready held high, so the drop flag stays clear and the
+# Buffer drops and the occupancy depend on the readout timing and are not
+# modelled. The vectors are run with evt_ready held high, so the buffer holds
+# a few events at most, the drop and nearly full flags stay clear and the
 # occupancy ends at zero.
 @dataclass
 class Status:
@@ -321,6 +325,7 @@
             event_time=event_time(merged),
             first_pixel=merged[0].pixel,
             candidates_used=len(merged),
+            nearly_full=status.occupancy >= NEARLY_FULL_EVENTS,
         )
         status.next_sequence = (status.next_sequence + 1) % SEQUENCE_MODULUS
     return Event(window, dict(slots), repeats, passed, qualified, bands, merged, record)
