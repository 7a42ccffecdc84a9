diff -ru a/model/frogfish_reference.sv b/model/frogfish_reference.sv
--- a/model/frogfish_reference.sv	2026-12-20 12:51:00.000000000 +0000
+++ b/model/frogfish_reference.sv	2026-12-20 21:25:49.330787573 +0000
@@ -618,6 +618,19 @@
     } control_switch_t;
     control_switch_t control_switches[$];
 
+    // CONTROL bit 6 by the edge that ends an update's handshake cycle, in
+    // the same form
+    typedef struct {
+      longint lo;
+      longint hi;
+      bit     value;
+    } train_off_switch_t;
+    train_off_switch_t train_off_switches[$];
+
+    // Set by the testbench while the AXI reset pin falls between edges, so
+    // that the synchronizer takes it at the first axi_clk edge.
+    bit axi_reset_exact;
+
     // Set by the testbench while every entry reaches the port exactly three
     // cycles after its write (one thread, port empty, fetch_ready high).
     bit direct_port;
@@ -641,6 +654,7 @@
     int control_effects;
     int control_two_pairs;
     int control_open_stack;
+    int train_off_updates;
 
     function new(int depth);
       ras_depth = depth;
@@ -651,6 +665,7 @@
       foreach (control_bits[i]) control_bits[i] = new();
       control_value = CONTROL_BITS'(6'h0F);
       switch_controls(-NEVER, -NEVER, 2'b00);
+      switch_train_off(-NEVER, -NEVER, 1'b0);
     endfunction
 
     // ---------------------------------------------------------------- predictor controls
@@ -676,6 +691,27 @@
       end
     endfunction
 
+    function void switch_train_off(longint lo, longint hi, bit value);
+      train_off_switch_t c;
+      c.lo    = lo;
+      c.hi    = hi;
+      c.value = value;
+      train_off_switches.push_back(c);
+    endfunction
+
+    // TRAIN_OFF as an update accepted at edge at sees it. Inside the window
+    // of a switch that changes it, either value is allowed and sure is 0.
+    function bit train_off_at(longint at, output bit sure);
+      bit value = 1'b0;
+      sure = 1'b1;
+      foreach (train_off_switches[i])
+        if (train_off_switches[i].hi <= at) value = train_off_switches[i].value;
+      foreach (train_off_switches[i])
+        if (train_off_switches[i].lo <= at && train_off_switches[i].hi > at && train_off_switches[i].value != value)
+          sure = 1'b0;
+      return value;
+    endfunction
+
     function string controls_text(controls_t values[$]);
       string text = "";
       foreach (values[k]) text = {text, k > 0 ? " or " : "", $sformatf("%b", values[k])};
@@ -749,6 +785,9 @@
       // Entries from c4 after CONTROL takes its reset value, which is edge
       // now + 4, or now + 6 when the pin was first seen one axi_clk edge later
       switch_controls(now + 8, now + 10, 2'b00);
+      // Updates from c2 after it
+      if (axi_reset_exact) switch_train_off(now + 6, now + 6, 1'b0);
+      else switch_train_off(now + 6, now + 8, 1'b0);
     endfunction
 
     // ---------------------------------------------------------------- return stack helpers
@@ -1132,8 +1171,17 @@
       end
       applied = 1'b1;
       if (train) begin
+        bit      sure;
+        bit      off = train_off_at(now, sure);
+        branch_t kept[2] = branch;
+        // With TRAIN_OFF set the update is a training update without branches
+        if (off) begin
+          kept[0].valid = 1'b0;
+          kept[1].valid = 1'b0;
+          train_off_updates++;
+        end
         u = th.entries[index];
-        tables.train(u.start, u.hist, branch);
+        tables.train(u.start, u.hist, kept);
         event_log[3][t].items.push_back(now);
         begin
           span_t span;
@@ -1143,6 +1191,7 @@
           trainings.push_back(span);
         end
         if (u.unknown) return $sformatf("training from thread %0d entry %0d, whose start and history are unknown", t, index);
+        if (!sure) return $sformatf("training update of thread %0d at edge %0d, where TRAIN_OFF may be set or clear", t, now);
       end
       return "";
     endfunction
@@ -1208,6 +1257,7 @@
             control_value = data[CONTROL_BITS-1:0];
             for (int i = 0; i < CONTROL_BITS; i++) control_bits[i].add(now + 1, NEVER, data[i], 1'b1);
             switch_controls(now + 4, now + 4, data[5:4]);
+            switch_train_off(now + 2, now + 2, data[6]);
           end
         REG_STATUS:
           for (int t = 0; t < THREADS; t++) begin
