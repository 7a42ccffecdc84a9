diff -ru a/model/frogfish_reference.sv b/model/frogfish_reference.sv
--- a/model/frogfish_reference.sv	2026-12-20 11:57:36.253049650 +0000
+++ b/model/frogfish_reference.sv	2026-12-20 12:04:25.313142458 +0000
@@ -18,6 +18,10 @@
 
   typedef enum int {STACK_NONE, STACK_PUSH, STACK_POP} stack_op_e;
 
+  // CONTROL bits 5:4 as one prediction reads them (bit 0 static direction,
+  // bit 1 stack off)
+  typedef bit [1:0] controls_t;
+
   typedef struct {
     word_t     target;
     bit [7:0]  mask;
@@ -36,6 +40,7 @@
     int        ptr;
     int        version;
     stack_op_e op;
+    controls_t controls;
     bit        unknown;
   } entry_t;
 
@@ -277,8 +282,9 @@
     endfunction
 
     // ---------------------------------------------------------------- one block
-    function block_t predict(word_t a, history_t h, int version);
+    function block_t predict(word_t a, history_t h, int version, controls_t controls = 2'b00);
       block_t          b;
+      bit [1:0]        kind;
       int              s0    = int'(a[2:0]);
       int              set   = btb_set(a);
       bit [TAG_BITS-1:0] tag = btb_tag(a);
@@ -308,13 +314,15 @@
       b.push_value = '0;
       b.target     = '0;
       for (int k = 0; k < hit_way.size() && k < 2; k++) begin
-        e = btb(set, hit_way[k], version);
-        if (e[62:61] != BRANCH_CONDITIONAL || counter(group, hit_slot[k], version) >= 2) begin
+        e    = btb(set, hit_way[k], version);
+        kind = e[62:61];
+        if (controls[1] && (kind == BRANCH_CALL || kind == BRANCH_RETURN)) kind = BRANCH_JUMP;
+        if (kind != BRANCH_CONDITIONAL || (!controls[0] && counter(group, hit_slot[k], version) >= 2)) begin
           b.taken = 1'b1;
           b.mask  = slot_range(s0, hit_slot[k]);
           b.target = {a[45:38], e[37:0]};
-          if (e[62:61] == BRANCH_RETURN) b.op = STACK_POP;
-          if (e[62:61] == BRANCH_CALL) begin
+          if (kind == BRANCH_RETURN) b.op = STACK_POP;
+          if (kind == BRANCH_CALL) begin
             b.op         = STACK_PUSH;
             b.push_value = block_base(a) + word_t'(hit_slot[k] + 1);
           end
@@ -414,6 +422,13 @@
     word_t value;
   } stack_write_t;
 
+  // A retire at edge at that moved the retire pointer from first to last
+  typedef struct {
+    longint at;
+    longint first;
+    longint last;
+  } retire_t;
+
   class reference_thread;
     bit        active;
     word_t     addr;
@@ -431,6 +446,8 @@
     bit        pending;
     int        version_lo;
     longint    since_redirect;
+    longint    written_lo;
+    retire_t   retires[$];
 
     function new();
       clear();
@@ -447,6 +464,8 @@
       pending      = 1'b0;
       version_lo   = 0;
       since_redirect = 0;
+      written_lo   = 0;
+      retires.delete();
       tainted      = 1'b0;
       for (int i = 0; i < MAX_RAS; i++) begin
         ras[i] = '0;
@@ -486,11 +505,29 @@
       retire_count = longint'(index) + 1;
       fetch_count  = retire_count;
       start_count  = retire_count;
+      retires.delete();
       pending      = 1'b0;
       since_redirect = 0;
       tainted      = 1'b0;
     endfunction
 
+    // A full queue holds 63 unretired entries, so the entry with this count
+    // is written after the retire that brought the pointer to count - 62.
+    function longint room_edge(longint count);
+      foreach (retires[i])
+        if (retires[i].first < count - 62 && retires[i].last >= count - 62) return retires[i].at + 1;
+      return 0;
+    endfunction
+
+    function void note_retire(longint first, longint now);
+      retire_t r;
+      r.at    = now;
+      r.first = first;
+      r.last  = retire_count;
+      while (retires.size() > 0 && retires[0].last < retire_count - 62) void'(retires.pop_front());
+      retires.push_back(r);
+    endfunction
+
     function int unretired();
       return int'(fetch_count - retire_count);
     endfunction
@@ -568,8 +605,22 @@
     span_t core_resets[$];
 
     bit_log status_bits[32];
-    bit_log control_bits[4];
-    bit [3:0] control_value;
+    bit_log control_bits[CONTROL_BITS];
+    bit [CONTROL_BITS-1:0] control_value;
+
+    // CONTROL bits 5:4 by the edge that ends an entry's write cycle. An
+    // entry written at or after hi uses value or a later one, and an entry
+    // written before lo an earlier one.
+    typedef struct {
+      longint    lo;
+      longint    hi;
+      controls_t value;
+    } control_switch_t;
+    control_switch_t control_switches[$];
+
+    // Set by the testbench while every entry reaches the port exactly three
+    // cycles after its write (one thread, port empty, fetch_ready high).
+    bit direct_port;
 
     // coverage of the prediction rules
     int ras_push_wraps;
@@ -586,6 +637,10 @@
     int violations_update;
     int restarts;
     int newest_retired_redirects;
+    int control_set_entries;
+    int control_effects;
+    int control_two_pairs;
+    int control_open_stack;
 
     function new(int depth);
       ras_depth = depth;
@@ -594,7 +649,37 @@
       foreach (event_log[w, t]) event_log[w][t] = new();
       foreach (status_bits[i]) status_bits[i] = new();
       foreach (control_bits[i]) control_bits[i] = new();
-      control_value = 4'hF;
+      control_value = CONTROL_BITS'(6'h0F);
+      switch_controls(-NEVER, -NEVER, 2'b00);
+    endfunction
+
+    // ---------------------------------------------------------------- predictor controls
+    function void switch_controls(longint lo, longint hi, controls_t value);
+      control_switch_t c;
+      c.lo    = lo;
+      c.hi    = hi;
+      c.value = value;
+      control_switches.push_back(c);
+    endfunction
+
+    // Pairs that an entry written at an edge from lo to hi may use
+    function void controls_between(longint lo, longint hi, ref controls_t values[$]);
+      values.delete();
+      foreach (control_switches[i]) begin
+        bit replaced = 1'b0;
+        bit seen     = 1'b0;
+        if (control_switches[i].lo > hi) continue;
+        for (int j = i + 1; j < control_switches.size(); j++)
+          if (control_switches[j].hi <= lo) replaced = 1'b1;
+        foreach (values[k]) if (values[k] == control_switches[i].value) seen = 1'b1;
+        if (!replaced && !seen) values.push_back(control_switches[i].value);
+      end
+    endfunction
+
+    function string controls_text(controls_t values[$]);
+      string text = "";
+      foreach (values[k]) text = {text, k > 0 ? " or " : "", $sformatf("%b", values[k])};
+      return text;
     endfunction
 
     // ---------------------------------------------------------------- resets
@@ -650,7 +735,7 @@
     function void axi_reset(longint now);
       foreach (control_bits[i]) begin
         control_bits[i].close_pending(now);
-        control_bits[i].add(now + 1, now + 6, 1'b1, 1'b1);
+        control_bits[i].add(now + 1, now + 6, i < THREADS, 1'b1);
       end
       foreach (status_bits[i]) status_bits[i].close_pending(now);
       for (int t = 0; t < THREADS; t++) begin
@@ -660,7 +745,10 @@
         status_bits[STATUS_UPDATE_ERROR + t].add(now + 1, now + 6, 1'b1, 1'b1);
       end
       foreach (clears[i]) if (clears[i].hi == NEVER) clears[i].hi = now;
-      control_value = 4'hF;
+      control_value = CONTROL_BITS'(6'h0F);
+      // Entries from c4 after CONTROL takes its reset value, which is edge
+      // now + 4, or now + 6 when the pin was first seen one axi_clk edge later
+      switch_controls(now + 8, now + 10, 2'b00);
     endfunction
 
     // ---------------------------------------------------------------- return stack helpers
@@ -698,6 +786,11 @@
       int              chosen = -1;
       int              pos;
       string           why;
+      controls_t       pairs[$];
+      controls_t       used;
+      longint          written_lo;
+      longint          written_hi;
+      bit              open_stack = 1'b0;
 
       if (!th.active) return $sformatf("thread %0d presents entry %0d while idle", t, index);
       if (index != int'(th.fetch_count % QUEUE_ENTRIES))
@@ -725,7 +818,18 @@
       e.ptr          = th.ptr;
       e.version      = th.version_lo;
       e.op           = STACK_NONE;
+      e.controls     = 2'b00;
       e.unknown      = th.tainted;
+
+      // write window of the entry, and of the thread's next one four cycles on
+      written_hi = now - 3;
+      written_lo = th.room_edge(th.fetch_count);
+      if (th.written_lo > written_lo) written_lo = th.written_lo;
+      if (direct_port) written_lo = written_hi;
+      if (written_lo > written_hi) written_lo = written_hi;
+      th.written_lo = written_lo + 4;
+      controls_between(written_lo, written_hi, pairs);
+
       if (th.tainted) begin
         th.entries[index] = e;
         th.pending        = 1'b1;
@@ -742,36 +846,58 @@
       if (high < low) high = low;
       pos  = (th.ptr + ras_depth - 1) % ras_depth;
 
-      for (int v = low; v <= high; v++) begin
-        b = tables.predict(th.addr, th.hist, v);
-        if (b.mask != mask || b.taken != taken) continue;
-        if (b.op == STACK_POP) begin
-          if (th.ras_defined[pos] && (target_unknown || !stack_may_hold(th, pos, target))) continue;
-        end else if (target_unknown || b.target != target) continue;
-        chosen = v;
-        break;
-      end
+      for (int v = low; v <= high && chosen < 0; v++)
+        foreach (pairs[c]) begin
+          b = tables.predict(th.addr, th.hist, v, pairs[c]);
+          if (!block_matches(th, b, pos, target, mask, taken, target_unknown)) continue;
+          chosen = v;
+          used   = pairs[c];
+          break;
+        end
+
+      // A call or return that the other pair also explains leaves the
+      // pointer open, so the thread goes unchecked until a redirect.
+      if (pairs.size() > 1) control_two_pairs++;
+      if (chosen >= 0)
+        foreach (pairs[c])
+          if (pairs[c] != used)
+            for (int v = low; v <= high; v++) begin
+              block_t other = tables.predict(th.addr, th.hist, v, pairs[c]);
+              if (block_matches(th, other, pos, target, mask, taken, target_unknown) && other.op != b.op)
+                open_stack = 1'b1;
+            end
 
       why = "";
       if (start != th.addr)
         why = $sformatf("thread %0d entry %0d start %h, expected %h", t, index, start, th.addr);
       else if (chosen < 0) begin
-        block_t first = tables.predict(th.addr, th.hist, low);
-        block_t last  = tables.predict(th.addr, th.hist, high);
+        block_t first = tables.predict(th.addr, th.hist, low, pairs[0]);
+        block_t last  = tables.predict(th.addr, th.hist, high, pairs[pairs.size() - 1]);
         if (first.op == STACK_POP) first.target = th.ras[pos];
         if (last.op == STACK_POP) last.target = th.ras[pos];
-        why = $sformatf("thread %0d entry %0d at %h: got target %h%s mask %b taken %b, expected target %h mask %b taken %b (table version %0d) or %h %b %b (version %0d)",
+        why = $sformatf("thread %0d entry %0d at %h: got target %h%s mask %b taken %b, expected target %h mask %b taken %b (table version %0d) or %h %b %b (version %0d), CONTROL bits 5:4 %s",
                         t, index, start, target, target_unknown ? " (unknown)" : "", mask, taken,
-                        first.target, first.mask, first.taken, low, last.target, last.mask, last.taken, high);
+                        first.target, first.mask, first.taken, low, last.target, last.mask, last.taken, high,
+                        controls_text(pairs));
       end
       if (chosen < 0) begin
         // resynchronize on what was seen so that one fault gives one report
         chosen = high;
-        b = tables.predict(th.addr, th.hist, high);
+        used   = pairs[pairs.size() - 1];
+        b = tables.predict(th.addr, th.hist, high, used);
         if (b.taken != taken || b.mask != mask) b.op = STACK_NONE;
       end
 
+      if (used != 2'b00) begin
+        block_t plain = tables.predict(th.addr, th.hist, chosen);
+        control_set_entries++;
+        if (plain.taken != b.taken || plain.mask != b.mask || plain.op != b.op ||
+            (plain.op != STACK_POP && plain.target != b.target))
+          control_effects++;
+      end
+
       e.version         = chosen;
+      e.controls        = used;
       e.op              = b.op;
       th.entries[index] = e;
       th.pending        = 1'b1;
@@ -796,11 +922,23 @@
         th.ptr = pos;
       end
 
+      if (open_stack) begin
+        th.tainted = 1'b1;
+        control_open_stack++;
+      end
+
       th.addr = target;
       th.hist = {th.hist[HISTORY_BITS-2:0], taken};
       return why;
     endfunction
 
+    function bit block_matches(reference_thread th, block_t b, int pos, word_t target, bit [7:0] mask,
+                               bit taken, bit target_unknown);
+      if (b.mask != mask || b.taken != taken) return 1'b0;
+      if (b.op == STACK_POP) return !th.ras_defined[pos] || (!target_unknown && stack_may_hold(th, pos, target));
+      return !target_unknown && b.target == target;
+    endfunction
+
     function string fetch_handshake(int t, int index, longint now);
       reference_thread th = thread[t];
       if (!th.pending) return $sformatf("thread %0d entry %0d handed over without being presented", t, index);
@@ -816,13 +954,14 @@
     // Predictions that were made but never handed over can have pushed onto
     // the stack. Every value they could have written is remembered as a
     // possible content of its stack entry.
-    function void speculate(reference_thread th);
+    function void speculate(reference_thread th, longint now);
       speculation_t states[$];
       speculation_t next[$];
       speculation_t s;
       stack_write_t writes[$];
       int           steps = QUEUE_LIMIT + 1 - th.unretired();
       int           top   = tables.newest();
+      controls_t    pairs[$];
 
       if (th.tainted) begin
         foreach (th.ras_any[k]) th.ras_any[k] = 1'b1;
@@ -840,12 +979,13 @@
         s.own[i] = 1'b0;
       end
       states.push_back(s);
+      controls_between(th.written_lo, now + 1, pairs);
 
       for (int step = 0; step < steps && states.size() > 0; step++) begin
         next.delete();
         foreach (states[i]) begin
-          for (int v = states[i].version; v <= top; v++) begin
-            block_t b = tables.predict(states[i].addr, states[i].hist, v);
+          for (int v = states[i].version; v <= top; v++) foreach (pairs[c]) begin
+            block_t b = tables.predict(states[i].addr, states[i].hist, v, pairs[c]);
             word_t  values[$];
             int     pos = (states[i].ptr + ras_depth - 1) % ras_depth;
             values.delete();
@@ -919,6 +1059,7 @@
 
       if (!th.active) begin
         th.start(index, target);
+        th.written_lo = now + 4;
         th.version_lo = tables.visible(now);
         event_log[2][t].items.push_back(now);
         status_bits[t].add(now, now + LAG_STATUS, 1'b1, 1'b0);
@@ -928,9 +1069,10 @@
 
       // restart before the first retire: as for an idle thread, after a flush
       if (th.restart_point(index)) begin
-        speculate(th);
+        speculate(th, now);
         note_flush(t, th, now);
         th.start(index, target);
+        th.written_lo = now + 4;
         if (tables.visible(now) > th.version_lo) th.version_lo = tables.visible(now);
         event_log[2][t].items.push_back(now);
         restarts++;
@@ -946,7 +1088,7 @@
                          t, index, th.retire_count % QUEUE_ENTRIES, th.fetch_count % QUEUE_ENTRIES);
       end
 
-      speculate(th);
+      speculate(th, now);
       note_flush(t, th, now);
       if (k < th.retire_count) newest_retired_redirects++;
 
@@ -958,6 +1100,8 @@
       th.hist           = {r.hist[HISTORY_BITS-2:0], taken};
       th.ptr            = r.ptr;
       th.since_redirect = 0;
+      // P0 of the restored thread is r1 at the earliest, so its write ends r4
+      th.written_lo     = now + 4;
       if (tables.visible(now) > th.version_lo) th.version_lo = tables.visible(now);
       event_log[2][t].items.push_back(now);
       applied = 1'b1;
@@ -981,7 +1125,11 @@
                          t, index, th.retire_count % QUEUE_ENTRIES, th.fetch_count % QUEUE_ENTRIES);
       end
 
-      th.retire_count = k + 1;
+      begin
+        longint first = th.retire_count;
+        th.retire_count = k + 1;
+        th.note_retire(first, now);
+      end
       applied = 1'b1;
       if (train) begin
         u = th.entries[index];
@@ -1057,8 +1205,9 @@
       case (addr)
         REG_CONTROL:
           if (strobe[0]) begin
-            control_value = data[3:0];
-            for (int i = 0; i < 4; i++) control_bits[i].add(now + 1, NEVER, data[i], 1'b1);
+            control_value = data[CONTROL_BITS-1:0];
+            for (int i = 0; i < CONTROL_BITS; i++) control_bits[i].add(now + 1, NEVER, data[i], 1'b1);
+            switch_controls(now + 4, now + 4, data[5:4]);
           end
         REG_STATUS:
           for (int t = 0; t < THREADS; t++) begin
@@ -1111,8 +1260,8 @@
         REG_ID:
           if (data != ID_VALUE) return $sformatf("ID reads %h", data);
         REG_CONTROL: begin
-          if (data[31:4] != 0) return $sformatf("CONTROL reads %h, bits 31:4 must be zero", data);
-          for (int i = 0; i < 4; i++)
+          if (data[31:CONTROL_BITS] != 0) return $sformatf("CONTROL reads %h, bits 31:%0d must be zero", data, CONTROL_BITS);
+          for (int i = 0; i < CONTROL_BITS; i++)
             if (!control_bits[i].allowed(address_edge, address_edge)[data[i]])
               return $sformatf("CONTROL reads %h, bit %0d not expected", data, i);
         end
