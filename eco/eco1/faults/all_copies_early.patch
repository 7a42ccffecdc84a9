deliberate test bug: The core-domain copies of the enables and of bits 5:4 follow CONTROL without a register, so they change one core_clk cycle early.

diff -ru a/build/eco1/src/rtl/config_regs.sv b/build/eco1/src/rtl/config_regs.sv
--- a/build/eco1/src/rtl/config_regs.sv	2026-12-20 12:10:20.865176645 +0000
+++ b/build/eco1/src/rtl/config_regs.sv	2026-12-20 12:10:20.865558513 +0000
@@ -34,6 +34,10 @@
   logic [7:0] status_request;
   logic [7:0] status_request_core;
 
+  assign thread_enable    = control[THREADS-1:0];
+  assign static_direction = control[4];
+  assign stack_off        = control[5];
+
   // ---------------------------------------------------------------- AXI domain
   // Clear requests stand for one AXI cycle, which the core samples twice.
   always_ff @(posedge axi_clock) begin
@@ -52,9 +56,6 @@
 
   // ---------------------------------------------------------------- core domain
   always_ff @(posedge core_clock) begin
-    thread_enable       <= control[THREADS-1:0];
-    static_direction    <= control[4];
-    stack_off           <= control[5];
     counter_clear       <= clear_request;
     status_request_core <= status_request;
   end
