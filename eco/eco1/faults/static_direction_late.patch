deliberate test bug: The core-domain copy of bit 4 has an extra register stage, so it changes one core_clk cycle late.

diff -ru a/build/eco1/src/rtl/config_regs.sv b/build/eco1/src/rtl/config_regs.sv
--- a/build/eco1/src/rtl/config_regs.sv	2026-12-20 12:10:20.855272453 +0000
+++ b/build/eco1/src/rtl/config_regs.sv	2026-12-20 12:10:20.855823515 +0000
@@ -33,6 +33,7 @@
   logic       clear_request;
   logic [7:0] status_request;
   logic [7:0] status_request_core;
+  logic       static_direction_early;
 
   // ---------------------------------------------------------------- AXI domain
   // Clear requests stand for one AXI cycle, which the core samples twice.
@@ -53,7 +54,8 @@
   // ---------------------------------------------------------------- core domain
   always_ff @(posedge core_clock) begin
     thread_enable       <= control[THREADS-1:0];
-    static_direction    <= control[4];
+    static_direction_early <= control[4];
+    static_direction    <= static_direction_early;
     stack_off           <= control[5];
     counter_clear       <= clear_request;
     status_request_core <= status_request;
