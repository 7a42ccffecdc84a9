deliberate test bug: CONTROL bit 6 keeps its value through an AXI reset.

diff -ru a/build/eco2/src/rtl/config_regs.sv b/build/eco2/src/rtl/config_regs.sv
--- a/build/eco2/src/rtl/config_regs.sv	2026-12-20 22:23:59.068200631 +0000
+++ b/build/eco2/src/rtl/config_regs.sv	2026-12-20 22:23:59.069221528 +0000
@@ -39,7 +39,7 @@
   // Clear requests stand for one AXI cycle, which the core samples twice.
   always_ff @(posedge axi_clock) begin
     if (!axi_reset_n) begin
-      control        <= CONTROL_BITS'(7'b000_1111);
+      control        <= {control[6], 6'b00_1111};
       clear_request  <= 1'b0;
       status_request <= '0;
     end else begin
