deliberate test bug: A reset of the core domain clears CONTROL bit 6.

diff -ru a/build/eco2/src/rtl/config_regs.sv b/build/eco2/src/rtl/config_regs.sv
--- a/build/eco2/src/rtl/config_regs.sv	2026-12-20 22:23:59.083451492 +0000
+++ b/build/eco2/src/rtl/config_regs.sv	2026-12-20 22:23:59.084090400 +0000
@@ -46,6 +46,9 @@
       if (control_write) begin
         control <= control_data;
       end
+      if (!core_reset_n) begin
+        control[6] <= 1'b0;
+      end
       clear_request  <= counter_clear_write;
       status_request <= status_write ? status_clear : 8'd0;
     end
