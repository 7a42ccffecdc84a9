deliberate test bug: TRAIN_OFF also stops the TRAINED counters.

diff -ru a/build/eco2/src/rtl/frogfish.sv b/build/eco2/src/rtl/frogfish.sv
--- a/build/eco2/src/rtl/frogfish.sv	2026-12-20 22:23:59.161088447 +0000
+++ b/build/eco2/src/rtl/frogfish.sv	2026-12-20 22:23:59.162045412 +0000
@@ -511,7 +511,7 @@
     .fetched_thread    (fetch_thread),
     .redirected_valid  (flush_apply),
     .redirected_thread (flush_thread),
-    .trained_valid     (trained),
+    .trained_valid     (trained & ~train_off),
     .trained_thread    (update_stage_thread),
     .counts            (counts)
   );
