deliberate test bug: CONTROL bits 5:4 reset to 1 instead of 0.

diff -ru a/build/eco1/src/rtl/config_regs.sv b/build/eco1/src/rtl/config_regs.sv
--- a/build/eco1/src/rtl/config_regs.sv	2026-12-20 12:10:20.831879759 +0000
+++ b/build/eco1/src/rtl/config_regs.sv	2026-12-20 12:10:20.832527255 +0000
@@ -38,7 +38,7 @@
   // Clear requests stand for one AXI cycle, which the core samples twice.
   always_ff @(posedge axi_clock) begin
     if (!axi_reset_n) begin
-      control        <= CONTROL_BITS'(6'b00_1111);
+      control        <= CONTROL_BITS'(6'b11_1111);
       clear_request  <= 1'b0;
       status_request <= '0;
     end else begin
