deliberate test bug: The core-domain copy of bit 6 takes the write data straight while CONTROL is written, so it changes two core_clk cycles early.

diff -ru a/build/eco2/src/rtl/config_regs.sv b/build/eco2/src/rtl/config_regs.sv
--- a/build/eco2/src/rtl/config_regs.sv	2026-12-20 22:23:59.137337614 +0000
+++ b/build/eco2/src/rtl/config_regs.sv	2026-12-20 22:23:59.138012799 +0000
@@ -56,7 +56,7 @@
     thread_enable       <= control[THREADS-1:0];
     static_direction    <= control[4];
     stack_off           <= control[5];
-    train_off           <= control[6];
+    train_off           <= control_write ? control_data[6] : control[6];
     counter_clear       <= clear_request;
     status_request_core <= status_request;
   end
