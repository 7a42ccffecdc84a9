deliberate test bug: CONTROL bit 6 is written whatever axi_wstrb holds.

diff -ru a/build/eco2/src/rtl/axi_slave.sv b/build/eco2/src/rtl/axi_slave.sv
--- a/build/eco2/src/rtl/axi_slave.sv	2026-12-20 22:23:59.153522706 +0000
+++ b/build/eco2/src/rtl/axi_slave.sv	2026-12-20 22:23:59.154246004 +0000
@@ -85,8 +85,8 @@
     end
   end
 
-  assign control_write       = write_handshake & (axi_awaddr == 12'h004) & axi_wstrb[0];
-  assign control_data        = axi_wdata[CONTROL_BITS-1:0];
+  assign control_write       = write_handshake & (axi_awaddr == 12'h004);
+  assign control_data        = {axi_wdata[6], axi_wstrb[0] ? axi_wdata[5:0] : control[5:0]};
   assign status_write        = write_handshake & (axi_awaddr == 12'h008);
   assign status_clear        = {axi_wdata[11:8] & {4{axi_wstrb[1]}}, axi_wdata[7:4] & {4{axi_wstrb[0]}}};
   assign counter_clear_write = write_handshake & (axi_awaddr == 12'h00C) & axi_wstrb[0] & axi_wdata[0];
