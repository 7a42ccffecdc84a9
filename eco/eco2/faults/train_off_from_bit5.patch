deliberate test bug: The core-domain copy of TRAIN_OFF is taken from CONTROL bit 5 instead of bit 6.

diff -ru a/build/eco2/src/rtl/config_regs.sv b/build/eco2/src/rtl/config_regs.sv
--- a/build/eco2/src/rtl/config_regs.sv	2026-12-20 22:23:59.109071426 +0000
+++ b/build/eco2/src/rtl/config_regs.sv	2026-12-20 22:23:59.109681986 +0000
@@ -56,7 +56,7 @@
     thread_enable       <= control[THREADS-1:0];
     static_direction    <= control[4];
     stack_off           <= control[5];
-    train_off           <= control[6];
+    train_off           <= control[5];
     counter_clear       <= clear_request;
     status_request_core <= status_request;
   end
