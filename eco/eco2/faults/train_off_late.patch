deliberate test bug: The core-domain copy of bit 6 has an extra register stage, so it changes one core_clk cycle late.

diff -ru a/build/eco2/src/rtl/config_regs.sv b/build/eco2/src/rtl/config_regs.sv
--- a/build/eco2/src/rtl/config_regs.sv	2026-12-20 22:23:59.119496787 +0000
+++ b/build/eco2/src/rtl/config_regs.sv	2026-12-20 22:23:59.120186030 +0000
@@ -34,6 +34,7 @@
   logic       clear_request;
   logic [7:0] status_request;
   logic [7:0] status_request_core;
+  logic       train_off_early;
 
   // ---------------------------------------------------------------- AXI domain
   // Clear requests stand for one AXI cycle, which the core samples twice.
@@ -56,7 +57,8 @@
     thread_enable       <= control[THREADS-1:0];
     static_direction    <= control[4];
     stack_off           <= control[5];
-    train_off           <= control[6];
+    train_off_early     <= control[6];
+    train_off           <= train_off_early;
     counter_clear       <= clear_request;
     status_request_core <= status_request;
   end
