deliberate test bug: The core-domain copy of bit 6 follows CONTROL without a register, so it changes one core_clk cycle early.

diff -ru a/build/eco2/src/rtl/config_regs.sv b/build/eco2/src/rtl/config_regs.sv
--- a/build/eco2/src/rtl/config_regs.sv	2026-12-20 22:23:59.127874785 +0000
+++ b/build/eco2/src/rtl/config_regs.sv	2026-12-20 22:23:59.128913368 +0000
@@ -35,6 +35,8 @@
   logic [7:0] status_request;
   logic [7:0] status_request_core;
 
+  assign train_off = control[6];
+
   // ---------------------------------------------------------------- AXI domain
   // Clear requests stand for one AXI cycle, which the core samples twice.
   always_ff @(posedge axi_clock) begin
@@ -56,7 +58,6 @@
     thread_enable       <= control[THREADS-1:0];
     static_direction    <= control[4];
     stack_off           <= control[5];
-    train_off           <= control[6];
     counter_clear       <= clear_request;
     status_request_core <= status_request;
   end
