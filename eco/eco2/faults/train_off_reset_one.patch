deliberate test bug: CONTROL bit 6 resets to 1 instead of 0.

diff -ru a/build/eco2/src/rtl/config_regs.sv b/build/eco2/src/rtl/config_regs.sv
--- a/build/eco2/src/rtl/config_regs.sv	2026-12-20 22:23:59.038812955 +0000
+++ b/build/eco2/src/rtl/config_regs.sv	2026-12-20 22:23:59.040246596 +0000
@@ -39,7 +39,7 @@
   // Clear requests stand for one AXI cycle, which the core samples twice.
   always_ff @(posedge axi_clock) begin
     if (!axi_reset_n) begin
-      control        <= CONTROL_BITS'(7'b000_1111);
+      control        <= CONTROL_BITS'(7'b100_1111);
       clear_request  <= 1'b0;
       status_request <= '0;
     end else begin
