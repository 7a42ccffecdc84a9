deliberate test bug: The core-domain copies are swapped: bit 4 drives stack_off and bit 5 static_direction.

diff -ru a/build/eco1/src/rtl/config_regs.sv b/build/eco1/src/rtl/config_regs.sv
--- a/build/eco1/src/rtl/config_regs.sv	2026-12-20 12:10:20.852104537 +0000
+++ b/build/eco1/src/rtl/config_regs.sv	2026-12-20 12:10:20.852480787 +0000
@@ -53,8 +53,8 @@
   // ---------------------------------------------------------------- core domain
   always_ff @(posedge core_clock) begin
     thread_enable       <= control[THREADS-1:0];
-    static_direction    <= control[4];
-    stack_off           <= control[5];
+    static_direction    <= control[5];
+    stack_off           <= control[4];
     counter_clear       <= clear_request;
     status_request_core <= status_request;
   end
