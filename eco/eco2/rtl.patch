diff -ru a/rtl/axi_slave.sv b/rtl/axi_slave.sv
--- a/rtl/axi_slave.sv	2026-12-20 12:51:00.000000000 +0000
+++ b/rtl/axi_slave.sv	2026-12-20 21:24:33.923581174 +0000
@@ -107,7 +107,7 @@
       end else if (axi_araddr[11:4] == 8'h00) begin
         case (axi_araddr[3:2])
           2'd0:    read_value = IDENTITY;
-          2'd1:    read_value = {26'd0, control};
+          2'd1:    read_value = {25'd0, control};
           2'd2:    read_value = core_reset_n ? {15'd0, tables_ready, 4'd0, update_error, redirect_error, thread_active} : '0;
           default: read_value = '0;
         endcase
diff -ru a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv	2026-12-20 12:51:00.000000000 +0000
+++ b/rtl/config_regs.sv	2026-12-20 21:24:33.923130158 +0000
@@ -21,6 +21,7 @@
   output logic [THREADS-1:0] thread_enable,
   output logic               static_direction,
   output logic               stack_off,
+  output logic               train_off,
   output logic               counter_clear,
   input  logic               redirect_error_valid,
   input  logic               update_error_valid,
@@ -38,7 +39,7 @@
   // Clear requests stand for one AXI cycle, which the core samples twice.
   always_ff @(posedge axi_clock) begin
     if (!axi_reset_n) begin
-      control        <= CONTROL_BITS'(6'b00_1111);
+      control        <= CONTROL_BITS'(7'b000_1111);
       clear_request  <= 1'b0;
       status_request <= '0;
     end else begin
@@ -55,6 +56,7 @@
     thread_enable       <= control[THREADS-1:0];
     static_direction    <= control[4];
     stack_off           <= control[5];
+    train_off           <= control[6];
     counter_clear       <= clear_request;
     status_request_core <= status_request;
   end
diff -ru a/rtl/frogfish.sv b/rtl/frogfish.sv
--- a/rtl/frogfish.sv	2026-12-20 12:51:00.000000000 +0000
+++ b/rtl/frogfish.sv	2026-12-20 21:24:33.940138319 +0000
@@ -95,6 +95,7 @@
   logic [THREADS-1:0]            thread_enable;
   logic                          static_direction;
   logic                          stack_off;
+  logic                          train_off;
   logic [THREADS-1:0]            thread_active;
   logic [47:2]                   thread_address [THREADS];
   logic [HISTORY_BITS-1:0]       thread_history [THREADS];
@@ -462,6 +463,7 @@
     .reset_n              (core_reset_n),
     .scan_enable          (scan_en),
     .tables_ready         (tables_ready),
+    .train_off            (train_off),
     .update_valid         (update_valid),
     .update_ready         (update_open),
     .update_thread        (update_thread),
@@ -528,6 +530,7 @@
     .thread_enable         (thread_enable),
     .static_direction      (static_direction),
     .stack_off             (stack_off),
+    .train_off             (train_off),
     .counter_clear         (counter_clear),
     .redirect_error_valid  (flush_error),
     .update_error_valid    (update_error),
diff -ru a/rtl/frogfish_pkg.sv b/rtl/frogfish_pkg.sv
--- a/rtl/frogfish_pkg.sv	2026-12-20 12:51:00.000000000 +0000
+++ b/rtl/frogfish_pkg.sv	2026-12-20 21:24:33.903706177 +0000
@@ -21,7 +21,7 @@
   localparam int COUNTER_INDEX_BITS = 12;
   localparam int SWEEP_ROWS       = 256;
   localparam int SCAN_CHAINS      = 20;
-  localparam int CONTROL_BITS     = 6;
+  localparam int CONTROL_BITS     = 7;
 
   // ---------------------------------------------------------------- branch types
   localparam logic [1:0] BRANCH_CONDITIONAL = 2'd0;
diff -ru a/rtl/update_unit.sv b/rtl/update_unit.sv
--- a/rtl/update_unit.sv	2026-12-20 11:27:21.000000000 +0000
+++ b/rtl/update_unit.sv	2026-12-20 22:03:56.012019653 +0000
@@ -8,6 +8,7 @@
   input  logic                          reset_n,
   input  logic                          scan_enable,
   input  logic                          tables_ready,
+  input  logic                          train_off,
 
   // ---------------------------------------------------------------- update port
   input  logic                          update_valid,
@@ -111,11 +112,13 @@
     .gated_clock (port_clock)
   );
 
+  // With training off the branches are dropped as they are taken, so the
+  // update retires and counts as before but writes no table entry.
   always_ff @(posedge port_clock) begin
     stage_thread  <= update_thread;
     stage_entry   <= update_entry;
     stage_train   <= update_train;
-    branch_valid  <= update_branch_valid;
+    branch_valid  <= update_branch_valid & ~{2{train_off}};
     branch_taken  <= update_branch_taken;
     branch_slot   <= update_branch_slot;
     branch_type   <= update_branch_type;
