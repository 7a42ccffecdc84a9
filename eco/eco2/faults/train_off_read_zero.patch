deliberate test bug: CONTROL bit 6 is missing from the read data and reads as 0.

diff -ru a/build/eco2/src/rtl/axi_slave.sv b/build/eco2/src/rtl/axi_slave.sv
--- a/build/eco2/src/rtl/axi_slave.sv	2026-12-20 22:23:59.051425427 +0000
+++ b/build/eco2/src/rtl/axi_slave.sv	2026-12-20 22:23:59.052117651 +0000
@@ -107,7 +107,7 @@
       end else if (axi_araddr[11:4] == 8'h00) begin
         case (axi_araddr[3:2])
           2'd0:    read_value = IDENTITY;
-          2'd1:    read_value = {25'd0, control};
+          2'd1:    read_value = {26'd0, control[5:0]};
           2'd2:    read_value = core_reset_n ? {15'd0, tables_ready, 4'd0, update_error, redirect_error, thread_active} : '0;
           default: read_value = '0;
         endcase
