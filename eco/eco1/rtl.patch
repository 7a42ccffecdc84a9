diff -ru a/rtl/axi_slave.sv b/rtl/axi_slave.sv
--- a/rtl/axi_slave.sv	2026-12-20 11:45:46.046475595 +0000
+++ b/rtl/axi_slave.sv	2026-12-20 11:45:46.283998476 +0000
@@ -29,13 +29,13 @@
 
   // ---------------------------------------------------------------- register writes
   output logic               control_write,
-  output logic [THREADS-1:0] control_data,
+  output logic [CONTROL_BITS-1:0] control_data,
   output logic               status_write,
   output logic [7:0]         status_clear,
   output logic               counter_clear_write,
 
   // ---------------------------------------------------------------- register reads
-  input  logic [THREADS-1:0] control,
+  input  logic [CONTROL_BITS-1:0] control,
   input  logic [THREADS-1:0] thread_active,
   input  logic [THREADS-1:0] redirect_error,
   input  logic [THREADS-1:0] update_error,
@@ -86,7 +86,7 @@
   end
 
   assign control_write       = write_handshake & (axi_awaddr == 12'h004) & axi_wstrb[0];
-  assign control_data        = axi_wdata[THREADS-1:0];
+  assign control_data        = axi_wdata[CONTROL_BITS-1:0];
   assign status_write        = write_handshake & (axi_awaddr == 12'h008);
   assign status_clear        = {axi_wdata[11:8] & {4{axi_wstrb[1]}}, axi_wdata[7:4] & {4{axi_wstrb[0]}}};
   assign counter_clear_write = write_handshake & (axi_awaddr == 12'h00C) & axi_wstrb[0] & axi_wdata[0];
@@ -107,7 +107,7 @@
       end else if (axi_araddr[11:4] == 8'h00) begin
         case (axi_araddr[3:2])
           2'd0:    read_value = IDENTITY;
-          2'd1:    read_value = {28'd0, control};
+          2'd1:    read_value = {26'd0, control};
           2'd2:    read_value = core_reset_n ? {15'd0, tables_ready, 4'd0, update_error, redirect_error, thread_active} : '0;
           default: read_value = '0;
         endcase
diff -ru a/rtl/btb.sv b/rtl/btb.sv
--- a/rtl/btb.sv	2026-12-20 11:45:46.046841836 +0000
+++ b/rtl/btb.sv	2026-12-20 11:45:46.289311196 +0000
@@ -15,6 +15,7 @@
   input  logic [SET_BITS-1:0]          sweep_row,
   input  logic [TAG_BITS-1:0]          tag,
   input  logic [SLOT_BITS-1:0]         start_slot,
+  input  logic                         stack_off,
 
   // ---------------------------------------------------------------- training branches
   input  logic                         decide,
@@ -98,10 +99,11 @@
     end
   end
 
+  // With the stack off, a call or a return is predicted as a jump.
   always_ff @(posedge clock) begin
     way_hit <= read_hit;
     for (int w = 0; w < BTB_WAYS; w++) begin
-      way_type[w]   <= read_data[w][BTB_TYPE_LSB +: 2];
+      way_type[w]   <= (stack_off & read_data[w][BTB_TYPE_LSB + 1]) ? BRANCH_JUMP : read_data[w][BTB_TYPE_LSB +: 2];
       way_slot[w]   <= read_data[w][BTB_SLOT_LSB +: SLOT_BITS];
       way_target[w] <= read_data[w][BTB_TARGET_LSB +: SHORT_TARGET_BITS];
     end
diff -ru a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv	2026-12-20 11:45:46.046974211 +0000
+++ b/rtl/config_regs.sv	2026-12-20 11:45:46.286855330 +0000
@@ -11,14 +11,16 @@
 
   // ---------------------------------------------------------------- writes from the AXI slave
   input  logic               control_write,
-  input  logic [THREADS-1:0] control_data,
+  input  logic [CONTROL_BITS-1:0] control_data,
   input  logic               status_write,
   input  logic [7:0]         status_clear,
   input  logic               counter_clear_write,
-  output logic [THREADS-1:0] control,
+  output logic [CONTROL_BITS-1:0] control,
 
   // ---------------------------------------------------------------- core side
   output logic [THREADS-1:0] thread_enable,
+  output logic               static_direction,
+  output logic               stack_off,
   output logic               counter_clear,
   input  logic               redirect_error_valid,
   input  logic               update_error_valid,
@@ -36,7 +38,7 @@
   // Clear requests stand for one AXI cycle, which the core samples twice.
   always_ff @(posedge axi_clock) begin
     if (!axi_reset_n) begin
-      control        <= '1;
+      control        <= CONTROL_BITS'(6'b00_1111);
       clear_request  <= 1'b0;
       status_request <= '0;
     end else begin
@@ -50,7 +52,9 @@
 
   // ---------------------------------------------------------------- core domain
   always_ff @(posedge core_clock) begin
-    thread_enable       <= control;
+    thread_enable       <= control[THREADS-1:0];
+    static_direction    <= control[4];
+    stack_off           <= control[5];
     counter_clear       <= clear_request;
     status_request_core <= status_request;
   end
diff -ru a/rtl/direction_table.sv b/rtl/direction_table.sv
--- a/rtl/direction_table.sv	2026-12-20 11:45:46.047021371 +0000
+++ b/rtl/direction_table.sv	2026-12-20 11:45:46.287578945 +0000
@@ -17,6 +17,7 @@
 
   // ---------------------------------------------------------------- training branches
   input  logic                          capture,
+  input  logic                          static_direction,
   input  logic [1:0]                    branch_valid,
   input  logic [1:0]                    branch_taken,
   input  logic [SLOT_BITS-1:0]          branch_slot [2],
@@ -78,8 +79,13 @@
   assign read_row      = read_macro ? read_data[1] : read_data[0];
   assign read_counters = read_row[read_group * GROUP_BITS +: GROUP_BITS];
 
+  // Static direction clears the high bit of every counter as prediction
+  // sees it. Training reads the macros, not this register.
   always_ff @(posedge clock) begin
-    group_counters <= read_counters;
+    for (int s = 0; s < SLOTS; s++) begin
+      group_counters[s * COUNTER_BITS]     <= read_counters[s * COUNTER_BITS];
+      group_counters[s * COUNTER_BITS + 1] <= read_counters[s * COUNTER_BITS + 1] & ~static_direction;
+    end
   end
 
   // ---------------------------------------------------------------- training in u3
diff -ru a/rtl/frogfish.sv b/rtl/frogfish.sv
--- a/rtl/frogfish.sv	2026-12-20 11:45:46.047174155 +0000
+++ b/rtl/frogfish.sv	2026-12-20 11:45:49.765882090 +0000
@@ -93,6 +93,8 @@
 
   // ---------------------------------------------------------------- nets
   logic [THREADS-1:0]            thread_enable;
+  logic                          static_direction;
+  logic                          stack_off;
   logic [THREADS-1:0]            thread_active;
   logic [47:2]                   thread_address [THREADS];
   logic [HISTORY_BITS-1:0]       thread_history [THREADS];
@@ -186,11 +188,11 @@
   logic                          trained;
 
   logic                          control_write;
-  logic [THREADS-1:0]            control_data;
+  logic [CONTROL_BITS-1:0]       control_data;
   logic                          status_write;
   logic [7:0]                    status_clear;
   logic                          counter_clear_write;
-  logic [THREADS-1:0]            control;
+  logic [CONTROL_BITS-1:0]       control;
   logic                          counter_clear;
   logic [THREADS-1:0]            redirect_error;
   logic [THREADS-1:0]            update_error_bits;
@@ -254,6 +256,7 @@
     .sweep_row     (sweep_row),
     .tag           (tag),
     .start_slot    (slot_address[4:2]),
+    .stack_off     (stack_off),
     .decide        (p1_update),
     .branch_valid  (branch_valid),
     .branch_taken  (branch_taken),
@@ -267,20 +270,21 @@
   );
 
   direction_table u_direction_table (
-    .clock          (core_clk),
-    .reset_n        (core_reset_n),
-    .scan_enable    (scan_en),
-    .slot_read      (slot_predict | slot_update_read),
-    .slot_write     (slot_update_write),
-    .slot_sweep     (slot_sweep),
-    .counter_index  (counter_index),
-    .sweep_row      (sweep_row),
-    .capture        (p1_update),
-    .branch_valid   (branch_valid),
-    .branch_taken   (branch_taken),
-    .branch_slot    (branch_slot),
-    .branch_type    (branch_type),
-    .group_counters (group_counters)
+    .clock            (core_clk),
+    .reset_n          (core_reset_n),
+    .scan_enable      (scan_en),
+    .slot_read        (slot_predict | slot_update_read),
+    .slot_write       (slot_update_write),
+    .slot_sweep       (slot_sweep),
+    .counter_index    (counter_index),
+    .sweep_row        (sweep_row),
+    .capture          (p1_update),
+    .static_direction (static_direction),
+    .branch_valid     (branch_valid),
+    .branch_taken     (branch_taken),
+    .branch_slot      (branch_slot),
+    .branch_type      (branch_type),
+    .group_counters   (group_counters)
   );
 
   branch_select u_branch_select (
@@ -522,6 +526,8 @@
     .counter_clear_write   (counter_clear_write),
     .control               (control),
     .thread_enable         (thread_enable),
+    .static_direction      (static_direction),
+    .stack_off             (stack_off),
     .counter_clear         (counter_clear),
     .redirect_error_valid  (flush_error),
     .update_error_valid    (update_error),
diff -ru a/rtl/frogfish_pkg.sv b/rtl/frogfish_pkg.sv
--- a/rtl/frogfish_pkg.sv	2026-12-20 11:45:46.047241497 +0000
+++ b/rtl/frogfish_pkg.sv	2026-12-20 11:45:46.280262559 +0000
@@ -21,6 +21,7 @@
   localparam int COUNTER_INDEX_BITS = 12;
   localparam int SWEEP_ROWS       = 256;
   localparam int SCAN_CHAINS      = 20;
+  localparam int CONTROL_BITS     = 6;
 
   // ---------------------------------------------------------------- branch types
   localparam logic [1:0] BRANCH_CONDITIONAL = 2'd0;
