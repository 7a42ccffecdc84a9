diff -ru a/tb/frogfish_tb.sv b/tb/frogfish_tb.sv
--- a/tb/frogfish_tb.sv	2026-12-20 11:57:36.248993644 +0000
+++ b/tb/frogfish_tb.sv	2026-12-20 12:13:22.014380992 +0000
@@ -299,6 +299,17 @@
   bit     log_updates = 1'b0;
   longint update_log[$];
 
+  // hand-overs of log_thread with their fields
+  typedef struct {
+    longint   at;
+    longint   count;
+    word_t    start;
+    word_t    target;
+    bit [7:0] mask;
+    bit       taken;
+  } handed_t;
+  handed_t handed_log[$];
+
   bit     measuring         = 1'b0;
   longint window_handovers  = 0;
   longint window_trainings  = 0;
@@ -411,6 +422,8 @@
   int           write_count = 0;
   int           read_state = ENGINE_IDLE;
   axi_command_t read_current;
+  axi_command_t read_next;
+  bit           read_next_active = 1'b0;
   int           read_count = 0;
 
   localparam int AXI_OFF   = 0;
@@ -422,6 +435,7 @@
   longint    axi_release = 0;
   int        axi_resets  = 0;
   longint    axi_seen_low = 0;
+  longint    axi_reset_edge = 0;
 
   bit        write_out      = 1'b0;
   bit [11:0] write_out_addr = '0;
@@ -710,7 +724,17 @@
       if (err != "") fail(err);
       handovers++;
       if (take_left[t] > 0) take_left[t]--;
-      if (t == log_thread) handover_log.push_back(now);
+      if (t == log_thread) begin
+        handed_t h;
+        h.at     = now;
+        h.count  = model.thread[t].fetch_count - 1;
+        h.start  = fetch_start;
+        h.target = fetch_target;
+        h.mask   = fetch_slot_mask;
+        h.taken  = fetch_taken;
+        handover_log.push_back(now);
+        handed_log.push_back(h);
+      end
       if (measuring) window_handovers++;
       check_loop(t, now);
       last_handover[t] = now;
@@ -1110,9 +1134,14 @@
       axi_lost[read_current.id] = 1'b1;
       axi_done[read_current.id] = 1'b1;
     end
+    if (read_next_active) begin
+      axi_lost[read_next.id] = 1'b1;
+      axi_done[read_next.id] = 1'b1;
+    end
     write_state       = ENGINE_IDLE;
     write_next_active = 1'b0;
     read_state        = ENGINE_IDLE;
+    read_next_active  = 1'b0;
     write_out         = 1'b0;
     read_out          = 1'b0;
     prev_bvalid       = 1'b0;
@@ -1289,11 +1318,21 @@
           read_state = ENGINE_RESPONSE;
           read_count = 0;
         end
-      ENGINE_RESPONSE:
+      ENGINE_RESPONSE: begin
+        if (ar_handshake && read_next_active) fail("second read accepted while a read response is waiting");
         if (r_handshake) begin
           axi_done[read_current.id] = 1'b1;
-          read_state = ENGINE_IDLE;
+          if (read_next_active) begin
+            read_current     = read_next;
+            read_next_active = 1'b0;
+            read_state       = ENGINE_REQUEST;
+            read_count       = 1000;
+          end else read_state = ENGINE_IDLE;
+        end else if (read_current.overlap && !read_next_active && read_queue.size() > 0) begin
+          read_next        = read_queue.pop_front();
+          read_next_active = 1'b1;
         end
+      end
       default: ;
     endcase
     if (read_state == ENGINE_IDLE && read_queue.size() > 0 && !read_queue[0].pair) begin
@@ -1349,6 +1388,9 @@
     if (read_state == ENGINE_REQUEST) begin
       axi_arvalid <= read_count >= read_current.address_delay;
       axi_araddr  <= read_current.addr;
+    end else if (read_state == ENGINE_RESPONSE && read_next_active) begin
+      axi_arvalid <= 1'b1;
+      axi_araddr  <= read_next.addr;
     end else begin
       axi_arvalid <= 1'b0;
       axi_araddr  <= 12'(pick(0, 4095));
@@ -1368,6 +1410,7 @@
       if (axi_phase != AXI_RESET) begin
         axi_phase    = AXI_RESET;
         axi_seen_low = axi_edges;
+        axi_reset_edge = now;
         axi_resets++;
         model.axi_reset(now);
         control_change = now;
@@ -1662,7 +1705,7 @@
 
   task automatic axi_read(bit [11:0] addr, output bit [31:0] data, input bit wait_done = 1'b1,
                           input bit check = 1'b0, input bit [31:0] wanted = '0,
-                          input int response_delay = 0, input bit pair = 1'b0);
+                          input int response_delay = 0, input bit pair = 1'b0, input bit overlap = 1'b0);
     axi_command_t c;
     c.id             = next_id();
     c.addr           = addr;
@@ -1672,7 +1715,7 @@
     c.data_delay     = 0;
     c.response_delay = response_delay;
     c.pair           = pair;
-    c.overlap        = 1'b0;
+    c.overlap        = overlap;
     c.check          = check;
     c.wanted         = wanted;
     read_queue.push_back(c);
@@ -1730,6 +1773,8 @@
              output_changes, off_edge_falls);
     $display("statistics: redirects at the newest retired entry %0d, restarts before any retire %0d",
              model.newest_retired_redirects, model.restarts);
+    $display("statistics: entries predicted with CONTROL bit 4 or 5 set %0d, changed by them %0d, with two pairs allowed %0d, stack operations left open %0d",
+             model.control_set_entries, model.control_effects, model.control_two_pairs, model.control_open_stack);
     $display("statistics: hand-over gaps checked against the progress bound %0d, longest %0d cycles",
              progress_windows, longest_progress);
     $display("FIGURE cycles %0d", edge_count);
@@ -2271,6 +2316,7 @@
     model_update_redirect_run();
     model_update_after_reenable();
     model_redirect_at_own_handover();
+    static_direction_switch();
     run_traffic(800, 80);
     require(violations_seen >= 10, "protocol violations");
     finish_run();
@@ -2426,6 +2472,7 @@
     counter_read_at_core_reset();
     core_reset_after_redirect();
     sync_reset_outputs_core();
+    controls_reset_core();
     return_from_test();
     require(core_resets >= 10, "core resets in mid-traffic");
     require(held_accepted >= 4, "requests held from release accepted at the first ready cycle");
@@ -2513,6 +2560,7 @@
     run_traffic(600, 90);
     axi_reset_at_random_phase();
     sync_reset_outputs_axi();
+    controls_reset_axi();
     require(axi_resets >= 4, "AXI resets in mid-traffic");
     require(axi_held_completed >= 6, "accesses held from AXI reset release");
     require(off_edge_falls >= 2, "axi_rst_n dropped off the edge with the AXI outputs high");
@@ -2708,6 +2756,7 @@
 
     w1c_meets_violation();
     clear_meets_event();
+    controls_register();
 
     // write response held while the next write waits
     axi_write(REG_CONTROL, 32'h0000_0007, 4'hF, 1'b0, 0, 0, 6, 1'b1);
@@ -2907,6 +2956,7 @@
     start_thread(2, 3, code.starts[0]);
     run_traffic(5000, 85);
     stack_isolation();
+    stack_off_switch();
     require(model.ras_pop_wraps > 0, "return stack underflow");
     require(model.ras_pops > 200, "returns predicted from the stack");
     require(loop_checks > 20, "four-cycle loop checks on a lone thread");
@@ -3626,6 +3676,7 @@
     enable_after_disabled_restores();
     restore_order_at_port();
     slot_wait_worst();
+    controls_write_phase();
     run_traffic(600, 80);
     require(bounds_met > 30, "redirect bounds checked");
     finish_run();
@@ -3662,6 +3713,621 @@
   endtask
 
   // ==========================================================================
+  // Predictor controls
+  // ==========================================================================
+  localparam word_t PHASE_BASE     = 46'h0000_0066_0000;
+  localparam word_t SWITCH_BASE    = 46'h0000_0088_0000;
+  localparam word_t DIRECTION_BASE = 46'h0000_00AA_0600;
+  localparam word_t LOOP_BASE      = 46'h0000_00BB_0000;
+
+  function automatic branch_t branch_at(bit [1:0] kind, int slot, word_t target);
+    branch_t b;
+    b.valid  = 1'b1;
+    b.slot   = 3'(slot);
+    b.kind   = kind;
+    b.taken  = 1'b1;
+    b.target = target;
+    return b;
+  endfunction
+
+  function automatic int last_slot(bit [7:0] mask);
+    for (int s = 7; s >= 0; s--) if (mask[s]) return s;
+    return -1;
+  endfunction
+
+  task automatic to_edge(longint e);
+    while (edge_count < e) after_edge();
+  endtask
+
+  task automatic wait_writes();
+    int guard = 0;
+    while ((write_queue.size() > 0 || write_state != ENGINE_IDLE) && guard < 400) begin
+      cycles(1);
+      guard++;
+    end
+  endtask
+
+  task automatic retire_handed(int t);
+    if (model.thread[t].unretired() > 0) begin
+      send_update(t, index_of(model.thread[t].fetch_count - 1));
+      wait_requests_sent();
+    end
+  endtask
+
+  // Thread t goes to block with a taken redirect at its newest entry, and k
+  // is the count of its first entry there.
+  task automatic go_to(int t, word_t block, output longint k);
+    retire_handed(t);
+    send_redirect(t, legal_entry(t), block, 1'b1);
+    wait_requests_sent();
+    k = model.thread[t].fetch_count;
+  endtask
+
+  // Thread t, alone at the port, trains b0 and b1 from its first entry at
+  // block. The entry keeps the history of the path before it.
+  task automatic plant(int t, word_t block, branch_t b0, branch_t b1, output longint k);
+    reference_thread th = model.thread[t];
+    if (!th.active) begin
+      start_thread(t, 9, block);
+      k = th.fetch_count;
+    end else go_to(t, block, k);
+    cycles(14);
+    if (th.fetch_count <= k || th.entries[index_of(k)].start != block) begin
+      fail($sformatf("thread %0d has no entry at %h after its redirect", t, block));
+      k = -1;
+      return;
+    end
+    send_update_branch(t, index_of(k), b0, b1);
+    wait_requests_sent();
+    while (train_wait) cycles(1);
+    cycles(4);
+  endtask
+
+  function automatic bit entry_at(int t, longint k, word_t start);
+    return model.thread[t].fetch_count > k && model.thread[t].entries[index_of(k)].start == start;
+  endfunction
+
+  // ---------------------------------------------------------------- CONTROL register
+  // Bits 5:4 take byte 0 of a write only. A read held with axi_rready low
+  // returns the value at its own address handshake, while a write and the
+  // next read address arrive.
+  task automatic controls_register();
+    bit [31:0] data;
+    int        id;
+    int        guard = 0;
+    longint    held_edge;
+
+    begin_case("controls_register");
+    axi_write(REG_CONTROL, 32'hFFFF_FFFF);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_003F);
+    axi_write(REG_CONTROL, 32'h0000_0000, 4'b1110);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_003F);
+    axi_write(REG_CONTROL, 32'h0000_0000, 4'b0000);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_003F);
+    axi_write(REG_CONTROL, 32'h0000_0030, 4'b0001);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_0030);
+    axi_write(REG_CONTROL, 32'hFFFF_FF1A, 4'b0001);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_001A);
+    axi_write(REG_CONTROL, 32'h0000_0025, 4'b0011);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_0025);
+    axi_write(REG_CONTROL, 32'h0000_0010, 4'b0010);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_0025);
+
+    // CONTROL read held over a write and the next read address
+    axi_write(REG_CONTROL, 32'h0000_001F);
+    id = axi_next_id;
+    axi_read(REG_CONTROL, data, 1'b0, 1'b1, 32'h0000_001F, 12, 1'b0, 1'b1);
+    while (!(read_state == ENGINE_RESPONSE && read_current.id == id) && guard < 100) begin
+      cycles(1);
+      guard++;
+    end
+    held_edge = read_out_edge;
+    axi_write(REG_CONTROL, 32'h0000_002F, 4'hF, 1'b0);
+    axi_read(REG_CONTROL, data, 1'b0, 1'b1, 32'h0000_002F);
+    axi_wait(id);
+    axi_wait(id + 2);
+    require(control_change > held_edge && read_out_edge > control_change,
+            "CONTROL write accepted between the held read and the next read address");
+
+    // counter reads held over a CONTROL read address while STATIC_DIRECTION is set
+    axi_write(REG_CONTROL, 32'h0000_001F);
+    for (int t = 0; t < THREADS; t++) begin
+      id = axi_next_id;
+      axi_read(12'h100 + 12'(t * 16), data, 1'b0, 1'b0, '0, 10, 1'b0, 1'b1);
+      guard = 0;
+      while (!(read_state == ENGINE_RESPONSE && read_current.id == id) && guard < 100) begin
+        cycles(1);
+        guard++;
+      end
+      axi_read(REG_CONTROL, data, 1'b0, 1'b1, 32'h0000_001F);
+      axi_wait(id);
+      axi_wait(id + 1);
+    end
+    axi_write(REG_CONTROL, 32'h0000_000F);
+  endtask
+
+  // ---------------------------------------------------------------- write phase
+  // Thread 0 runs alone between A and Q with the port empty, so each entry
+  // is presented three cycles after its write. A hits a conditional branch
+  // at slot 2, trained taken, and a jump at slot 5, both to Q, so the slot
+  // that ends it shows bit 4. Q holds a return whose BTB target is A + 1,
+  // while every stack entry holds A, so its target shows bit 5.
+  task automatic check_phase(string what, longint h, bit [5:0] old_value, bit [5:0] new_value, word_t a,
+                             word_t q, inout bit [3:0] phases, inout int at_c7, inout longint first_enabled);
+    longint last      = -1;
+    longint first_new = -1;
+    foreach (handed_log[i]) begin
+      handed_t  e    = handed_log[i];
+      bit [5:0] want = e.at >= h + 7 ? new_value : old_value;
+      string    step = $sformatf("%s: entry %0d of thread 0 at %h presented at c%0d", what, index_of(e.count), e.start, e.at - h);
+      if (e.at < h - 16) continue;
+      if (old_value[0] && new_value[0] && last >= 0 && e.at - last != 4)
+        fail($sformatf("%s, %0d cycles after the one before, not alone at the port", step, e.at - last));
+      if (!new_value[0] && e.at >= h + 8) fail({step, " after the write that disabled it"});
+      if (!new_value[0] && e.at == h + 7) at_c7++;
+      if (!old_value[0] && e.at < h + 8) fail({step, " before the enabling write applies"});
+      if (e.at >= h + 7 && first_new < 0) first_new = e.at;
+      last = e.at;
+      if (e.start[45:3] == a[45:3]) begin
+        if (!e.taken || e.target != q || (last_slot(e.mask) != 2 && last_slot(e.mask) != 5))
+          fail($sformatf("%s with mask %b target %h, not the A block", step, e.mask, e.target));
+        else if ((last_slot(e.mask) == 5) != want[4])
+          fail($sformatf("%s ends at slot %0d, STATIC_DIRECTION %0d expected", step, last_slot(e.mask), want[4]));
+      end else if (e.start == q) begin
+        if (!e.taken || (e.target != a && e.target != a + 46'd1))
+          fail($sformatf("%s with target %h, not the Q block", step, e.target));
+        else if ((e.target == a + 46'd1) != want[5])
+          fail($sformatf("%s with target %h, STACK_OFF %0d expected", step, e.target, want[5]));
+      end else fail({step, ", outside the A and Q blocks"});
+    end
+    if (old_value[0] && new_value[0]) begin
+      if (first_new < h + 7 || first_new > h + 10) fail($sformatf("%s: no entry of thread 0 presented in c7 to c10", what));
+      else phases[first_new - h - 7] = 1'b1;
+    end
+    if (!old_value[0] && first_new >= 0 && (first_enabled < 0 || first_new - h < first_enabled))
+      first_enabled = first_new - h;
+  endtask
+
+  // Eight offsets of the loop against the write: the first value, then the
+  // second, then the first again, or an AXI reset from the first value.
+  task automatic phase_sweep(string what, bit [5:0] first, bit [5:0] second, bit axi_reset, word_t a, word_t q);
+    bit [3:0] phases[2] = '{4'b0000, 4'b0000};
+    int       at_c7 = 0;
+    longint   first_enabled = -1;
+    for (int offset = 0; offset < 8; offset++) begin
+      bit [31:0] data;
+      longint    base;
+      longint    h;
+      retire_handed(0);
+      axi_write(REG_CONTROL, 32'(first));
+      align_axi();
+      base = edge_count;
+      cycles(offset);
+      after_edge();
+      send_redirect(0, legal_entry(0), a, 1'b1);
+      wait_requests_sent();
+      handed_log.delete();
+      log_thread = 0;
+      to_edge(base + 48);
+      if (axi_reset) begin
+        // seen low at the next axi_clk edge, CONTROL at its reset value two edges later
+        axi_rst_n = 1'b0;
+        cycles(12);
+        align_axi();
+        axi_rst_n = 1'b1;
+        h = axi_reset_edge + 4;
+        to_edge(h + 40);
+        check_phase(what, h, first, 6'h0F, a, q, phases[0], at_c7, first_enabled);
+        axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_000F);
+      end else begin
+        axi_write(REG_CONTROL, 32'(second), 4'hF, 1'b0);
+        wait_writes();
+        h = control_change;
+        to_edge(h + 40);
+        check_phase(what, h, first, second, a, q, phases[0], at_c7, first_enabled);
+        handed_log.delete();
+        align_axi();
+        axi_write(REG_CONTROL, 32'(first), 4'hF, 1'b0);
+        wait_writes();
+        h = control_change;
+        to_edge(h + 40);
+        check_phase(what, h, second, first, a, q, phases[1], at_c7, first_enabled);
+      end
+      log_thread = -1;
+    end
+    if (first[0] && second[0]) begin
+      require(phases[0] == 4'hF, $sformatf("%s: first new entries at c7 to c10 of the write, all four", what));
+      require(axi_reset || phases[1] == 4'hF, $sformatf("%s: first old entries at c7 to c10 of the write back, all four", what));
+    end else begin
+      require(at_c7 > 0, $sformatf("%s: an entry written in c4 of the disabling write", what));
+      require(first_enabled == 8, $sformatf("%s: first entry of the enabled thread presented in c8", what));
+      $display("%s: entries at c7 of the disabling write %0d, first entry after enabling at c%0d", what, at_c7, first_enabled);
+    end
+  endtask
+
+  task automatic controls_write_phase();
+    word_t           spin = PHASE_BASE;
+    word_t           call_block = PHASE_BASE + 46'h40;
+    word_t           a = call_block + 46'h8;
+    word_t           q = call_block + 46'h10;
+    reference_thread th = model.thread[0];
+    longint          k;
+
+    begin_case("controls_write_phase");
+    quiet_core();
+    ready_mode = READY_HIGH;
+    axi_write(REG_CONTROL, 32'h0000_0000);
+    pulse_core_reset(4);
+    wait_tables();
+    axi_write(REG_CONTROL, 32'h0000_0001);
+    model.direct_port = 1'b1;
+
+    // spin for an all-ones history, the call loop that fills the stack with A
+    plant(0, spin, branch_at(BRANCH_JUMP, 7, spin), no_branch(), k);
+    go_to(0, spin, k);
+    cycles(100);
+    plant(0, call_block, branch_at(BRANCH_CALL, 7, call_block), no_branch(), k);
+    go_to(0, call_block, k);
+    cycles(140);
+    plant(0, q, branch_at(BRANCH_RETURN, 0, a + 46'd1), no_branch(), k);
+    plant(0, a, branch_at(BRANCH_JUMP, 5, q), no_branch(), k);
+    go_to(0, a, k);
+    cycles(100);
+    plant(0, a, conditional_at(2, 1'b1, q), no_branch(), k);
+    cycles(40);
+    for (longint c = th.retire_count; c < th.fetch_count; c++)
+      if (th.entries[index_of(c)].start == a && th.entries[index_of(c)].hist == '1) begin
+        send_update_branch(0, index_of(c), conditional_at(2, 1'b1, q), no_branch());
+        wait_requests_sent();
+        while (train_wait) cycles(1);
+        break;
+      end
+    require(model.tables.counter(counter_group(a, '1), 2, model.tables.newest()) == 2'd3,
+            "controls_write_phase: counter of A at an all-ones history trained to 3");
+
+    phase_sweep("controls_write_phase bit 4", 6'h01, 6'h11, 1'b0, a, q);
+    phase_sweep("controls_write_phase bit 5", 6'h01, 6'h21, 1'b0, a, q);
+    phase_sweep("controls_write_phase bits 5:4", 6'h01, 6'h31, 1'b0, a, q);
+    phase_sweep("controls_write_phase bits 5:4 crossed", 6'h11, 6'h21, 1'b0, a, q);
+    phase_sweep("controls_write_phase enable and bit 4", 6'h01, 6'h10, 1'b0, a, q);
+    phase_sweep("controls_write_phase AXI reset", 6'h31, 6'h0F, 1'b1, a, q);
+
+    retire_handed(0);
+    model.direct_port = 1'b0;
+    axi_write(REG_CONTROL, 32'h0000_000F);
+    backend_on = 1'b1;
+    start_all();
+  endtask
+
+  // ---------------------------------------------------------------- static direction
+  // Bit 4 is set and cleared while redirects and training updates run, and
+  // the model allows the pairs of each entry's write window. Then a counter
+  // trained while the bit is set must decide the next prediction once it is
+  // clear, up and then down.
+  task automatic static_direction_switch();
+    word_t           shadow = DIRECTION_BASE;
+    word_t           spin = DIRECTION_BASE + 46'h8;
+    reference_thread th = model.thread[0];
+    int              set_before = model.control_set_entries;
+    int              effects_before = model.control_effects;
+    int              two_before = model.control_two_pairs;
+    int              trainings_before = trainings;
+    int              redirects_before = redirects_applied;
+    longint          k;
+    longint          e;
+
+    begin_case("static_direction_switch");
+    // Every thread runs a loop of taken conditional branches, learnt first.
+    // Redirects after their misses shift in a taken bit, so the history
+    // stays all ones and each branch keeps one counter.
+    code.add_empty(LOOP_BASE);
+    code.add_branch(LOOP_BASE, 3'd1, BRANCH_CONDITIONAL, LOOP_BASE + 46'h40);
+    code.add_empty(LOOP_BASE + 46'h40);
+    code.add_branch(LOOP_BASE + 46'h40, 3'd3, BRANCH_CONDITIONAL, LOOP_BASE + 46'h80);
+    code.add_empty(LOOP_BASE + 46'h80);
+    code.add_branch(LOOP_BASE + 46'h80, 3'd0, BRANCH_CONDITIONAL, LOOP_BASE + 46'hC0);
+    code.add_empty(LOOP_BASE + 46'hC0);
+    code.add_branch(LOOP_BASE + 46'hC0, 3'd5, BRANCH_CONDITIONAL, LOOP_BASE);
+    storm_far_percent = 0;
+    quiet_core();
+    ready_mode = READY_HIGH;
+    axi_write(REG_CONTROL, 32'h0000_000F);
+    for (int t = 0; t < THREADS; t++) send_redirect(t, legal_entry(t), LOOP_BASE + word_t'(t * 2));
+    wait_requests_sent();
+    backend_on    = 1'b1;
+    train_percent = 30;
+    run_traffic(600, 90);
+    foreach (storm_percent[t]) storm_percent[t] = 3;
+    for (int round = 0; round < 8; round++) begin
+      axi_write(REG_CONTROL, 32'h0000_001F, 4'hF, 1'b0);
+      run_traffic(pick(60, 200), 90);
+      axi_write(REG_CONTROL, 32'h0000_000F, 4'hF, 1'b0);
+      run_traffic(pick(60, 200), 90);
+    end
+    foreach (storm_percent[t]) storm_percent[t] = 0;
+    storm_far_percent = 30;
+    $display("static_direction_switch: %0d entries with bit 4 set, %0d changed by it, %0d near a switch with both pairs allowed",
+             model.control_set_entries - set_before, model.control_effects - effects_before, model.control_two_pairs - two_before);
+    require(model.control_effects > effects_before + 50, "conditional branches predicted not taken for STATIC_DIRECTION in mid-traffic");
+    require(trainings > trainings_before + 20 && redirects_applied > redirects_before + 20,
+            "training updates and redirects while bit 4 switched");
+
+    // thread 0 alone on fresh tables, from an all-ones history that a taken redirect keeps
+    quiet_core();
+    ready_mode = READY_HIGH;
+    axi_write(REG_CONTROL, 32'h0000_0010);
+    pulse_core_reset(4);
+    wait_tables();
+    axi_write(REG_CONTROL, 32'h0000_0011);
+    plant(0, spin, branch_at(BRANCH_JUMP, 7, spin), no_branch(), k);
+    go_to(0, spin, k);
+    cycles(100);
+    plant(0, shadow, conditional_at(2, 1'b1, spin), no_branch(), e);
+    require(e >= 0 && th.entries[index_of(e)].hist == '1, "static_direction_switch: entry at SHADOW with an all-ones history");
+    require(model.tables.counter(counter_group(shadow, '1), 2, model.tables.newest()) == 2'd2,
+            "static_direction_switch: counter trained up while STATIC_DIRECTION is set");
+    send_redirect(0, index_of(e), shadow, 1'b1);
+    wait_requests_sent();
+    k = th.fetch_count;
+    cycles(14);
+    if (!entry_at(0, k, shadow) || th.entries[index_of(k)].taken)
+      fail("static_direction_switch: SHADOW predicted taken with STATIC_DIRECTION set");
+    axi_write(REG_CONTROL, 32'h0000_0001);
+    cycles(8);
+    send_redirect(0, index_of(k), shadow, 1'b1);
+    wait_requests_sent();
+    k = th.fetch_count;
+    cycles(14);
+    if (!entry_at(0, k, shadow) || !th.entries[index_of(k)].taken || th.entries[index_of(k)].mask != 8'b0000_0111)
+      fail("static_direction_switch: SHADOW not taken at slot 2 once STATIC_DIRECTION is clear, after a training while it was set");
+
+    axi_write(REG_CONTROL, 32'h0000_0011);
+    cycles(8);
+    send_update_branch(0, index_of(k), conditional_at(2, 1'b0, spin), no_branch());
+    wait_requests_sent();
+    while (train_wait) cycles(1);
+    axi_write(REG_CONTROL, 32'h0000_0001);
+    cycles(8);
+    send_redirect(0, index_of(k), shadow, 1'b1);
+    wait_requests_sent();
+    k = th.fetch_count;
+    cycles(14);
+    if (!entry_at(0, k, shadow) || th.entries[index_of(k)].taken)
+      fail("static_direction_switch: SHADOW still taken after a training down while STATIC_DIRECTION was set");
+    axi_write(REG_CONTROL, 32'h0000_000F);
+    backend_on = 1'b1;
+    start_all();
+  endtask
+
+  // ---------------------------------------------------------------- stack off
+  // Thread 0 alone: P1 and P2 call with the bit clear and the thread spins
+  // at H1 on a taken conditional branch. Setting both bits lets it fall
+  // into K1 and K2, which call, and KR, which returns, and it spins at H2
+  // on its jump. Clearing them sends it through the taken conditional to
+  // Y, whose return and P2's must pop P2 + 1 and P1 + 1. A redirect at an
+  // H2 entry from the set phase then repeats the returns from its pointer.
+  task automatic stack_off_switch();
+    word_t           spin = SWITCH_BASE;
+    word_t           p1 = SWITCH_BASE + 46'h40;
+    word_t           p2 = SWITCH_BASE + 46'h80;
+    word_t           h1 = SWITCH_BASE + 46'hC0;
+    word_t           k1 = SWITCH_BASE + 46'hC8;
+    word_t           k2 = SWITCH_BASE + 46'h100;
+    word_t           kr = SWITCH_BASE + 46'h140;
+    word_t           h2 = SWITCH_BASE + 46'h180;
+    word_t           y  = SWITCH_BASE + 46'h1C0;
+    word_t           z  = SWITCH_BASE + 46'h200;
+    reference_thread th = model.thread[0];
+    longint          k;
+    longint          first;
+    longint          r = -1;
+    int              open_before;
+
+    begin_case("stack_off_switch");
+    quiet_core();
+    ready_mode = READY_HIGH;
+    axi_write(REG_CONTROL, 32'h0000_0000);
+    pulse_core_reset(4);
+    wait_tables();
+    axi_write(REG_CONTROL, 32'h0000_0001);
+    model.direct_port = 1'b1;
+    open_before = model.control_open_stack;
+
+    plant(0, spin, branch_at(BRANCH_JUMP, 7, spin), no_branch(), k);
+    plant(0, z, branch_at(BRANCH_JUMP, 7, z), no_branch(), k);
+    plant(0, p1, branch_at(BRANCH_CALL, 0, p2), no_branch(), k);
+    plant(0, p1, branch_at(BRANCH_JUMP, 7, z), no_branch(), k);
+    plant(0, p2, branch_at(BRANCH_CALL, 0, h1), no_branch(), k);
+    plant(0, p2, branch_at(BRANCH_RETURN, 7, z), no_branch(), k);
+    plant(0, k1, branch_at(BRANCH_CALL, 0, k2), no_branch(), k);
+    plant(0, k2, branch_at(BRANCH_CALL, 0, kr), no_branch(), k);
+    plant(0, kr, branch_at(BRANCH_RETURN, 0, h2), no_branch(), k);
+    plant(0, y, branch_at(BRANCH_RETURN, 0, z), no_branch(), k);
+    plant(0, h2, branch_at(BRANCH_JUMP, 7, h2), no_branch(), k);
+    for (int i = 0; i < 2; i++) begin
+      word_t block = i == 0 ? h1 : h2;
+      go_to(0, spin, k);
+      cycles(100);
+      plant(0, block, conditional_at(0, 1'b1, i == 0 ? h1 : y), no_branch(), k);
+      require(model.tables.counter(counter_group(block, '1), 0, model.tables.newest()) == 2'd2,
+              "stack_off_switch: spin counter trained taken at an all-ones history");
+    end
+
+    // part 1: calls and a return while set, returns after the clear
+    go_to(0, spin, k);
+    cycles(100);
+    go_to(0, p1, first);
+    cycles(40);
+    axi_write(REG_CONTROL, 32'h0000_0031);
+    cycles(100);
+    axi_write(REG_CONTROL, 32'h0000_0001);
+    cycles(40);
+    begin
+      int     calls = 0;
+      int     returns = 0;
+      int     base_ptr = th.entries[index_of(first)].ptr;
+      longint at_y = -1;
+      for (longint c = first; c < th.fetch_count; c++) begin
+        entry_t e = th.entries[index_of(c)];
+        if (e.unknown) fail($sformatf("stack_off_switch: entry %0d of thread 0 not checked exactly", index_of(c)));
+        if ((e.start == k1 || e.start == k2) && e.controls == 2'b11 && e.op == STACK_NONE) calls++;
+        if (e.start == kr && e.controls == 2'b11 && e.op == STACK_NONE) returns++;
+        if (e.start == h2 && e.controls == 2'b11) r = c;
+        if (e.start == y && at_y < 0) at_y = c;
+      end
+      require(calls == 2 && returns == 1, "stack_off_switch: two calls and a return predicted as jumps with STACK_OFF set");
+      if (at_y < 0 || th.fetch_count < at_y + 3) fail("stack_off_switch: no return at Y after the clear");
+      else begin
+        entry_t ey = th.entries[index_of(at_y)];
+        entry_t e2 = th.entries[index_of(at_y + 1)];
+        entry_t e1 = th.entries[index_of(at_y + 2)];
+        if (ey.controls != 2'b00 || ey.op != STACK_POP || ey.target != p2 + 46'd1 || ey.ptr != (base_ptr + 2) % RAS_DEPTH)
+          fail($sformatf("stack_off_switch: return at Y gave %h with pointer %0d, expected %h from pointer %0d",
+                         ey.target, ey.ptr, p2 + 46'd1, (base_ptr + 2) % RAS_DEPTH));
+        if (e2.start != p2 + 46'd1 || e2.op != STACK_POP || e2.target != p1 + 46'd1)
+          fail($sformatf("stack_off_switch: return at P2 gave %h, expected %h", e2.target, p1 + 46'd1));
+        if (e1.start != p1 + 46'd1 || e1.target != z)
+          fail($sformatf("stack_off_switch: entry at P1 + 1 gave %h, expected %h", e1.target, z));
+      end
+    end
+
+    // part 2: redirect at an H2 entry predicted with the bit set
+    if (r < 0) fail("stack_off_switch: no H2 entry predicted with STACK_OFF set");
+    else begin
+      int ptr = th.entries[index_of(r)].ptr;
+      send_redirect(0, index_of(r), y, 1'b1);
+      wait_requests_sent();
+      k = th.fetch_count;
+      cycles(30);
+      if (th.fetch_count < k + 3 || th.entries[index_of(k)].start != y) fail("stack_off_switch: no entry at Y after the redirect");
+      else if (th.entries[index_of(k)].ptr != ptr || th.entries[index_of(k)].target != p2 + 46'd1 ||
+               th.entries[index_of(k + 1)].target != p1 + 46'd1 || th.entries[index_of(k + 2)].target != z)
+        fail($sformatf("stack_off_switch: returns after the redirect at entry %0d gave %h and %h from pointer %0d, expected %h and %h from %0d",
+                       index_of(r), th.entries[index_of(k)].target, th.entries[index_of(k + 1)].target,
+                       th.entries[index_of(k)].ptr, p2 + 46'd1, p1 + 46'd1, ptr));
+      for (longint c = k; c < th.fetch_count; c++)
+        if (th.entries[index_of(c)].unknown) fail($sformatf("stack_off_switch: entry %0d after the redirect not checked exactly", index_of(c)));
+    end
+    require(model.control_open_stack == open_before, "stack_off_switch: no stack operation left open");
+
+    retire_handed(0);
+    model.direct_port = 1'b0;
+    axi_write(REG_CONTROL, 32'h0000_000F);
+    backend_on = 1'b1;
+    start_all();
+  endtask
+
+  // ---------------------------------------------------------------- resets
+  // Both bits set, then AXI resets alone while the core runs. CONTROL reads
+  // 0x0F from a read held from release, and the model checks that entries
+  // return to both bits clear.
+  task automatic controls_reset_axi();
+    bit [31:0] data;
+    int        effects_before = model.control_effects;
+    int        held_before = axi_held_completed;
+
+    begin_case("controls_reset_axi");
+    backend_on = 1'b1;
+    for (int round = 0; round < 3; round++) begin
+      int set_before = model.control_set_entries;
+      axi_background = 1'b0;
+      axi_write(REG_CONTROL, 32'h0000_003F);
+      run_traffic(200, 90);
+      require(model.control_set_entries > set_before, "controls_reset_axi: entries with both bits set before the reset");
+      random_phase(1'b1);
+      axi_rst_n = 1'b0;
+      cycles(pick(9, 16));
+      axi_read(REG_CONTROL, data, 1'b0, 1'b1, 32'h0000_000F);
+      if (round == 1) axi_write(REG_CONTROL, 32'h0000_001F, 4'hF, 1'b0);
+      align_axi();
+      axi_rst_n = 1'b1;
+      cycles(40);
+      axi_read(REG_CONTROL, data, 1'b1, 1'b1, round == 1 ? 32'h0000_001F : 32'h0000_000F);
+      set_before = model.control_set_entries;
+      run_traffic(200, 90);
+      if (round != 1 && model.control_set_entries != set_before)
+        fail("controls_reset_axi: entries predicted with a bit set well after the AXI reset");
+    end
+    require(model.control_effects > effects_before + 10, "controls_reset_axi: predictions changed by the bits before the resets");
+    require(axi_held_completed >= held_before + 4, "controls_reset_axi: accesses held from AXI reset release");
+    axi_write(REG_CONTROL, 32'h0000_000F);
+  endtask
+
+  // Both bits set, then a reset of the core alone. CONTROL keeps its value,
+  // and is written to bit 4 alone during the reset and back to both bits
+  // during the sweep. Thread 0 starts at SHADOW from a redirect held
+  // through it, and a counter trained taken there and a return show both
+  // bits set. Clearing them brings the branch back.
+  task automatic controls_reset_core();
+    bit [31:0]       data;
+    word_t           shadow = SHADOW_BASE + 46'h1000;
+    word_t           far = SHADOW_BASE + 46'h2200;
+    reference_thread th = model.thread[0];
+    int              earlier = held_accepted;
+    longint          k;
+
+    begin_case("controls_reset_core");
+    quiet_core();
+    ready_mode = READY_HIGH;
+    axi_background = 1'b0;
+    axi_write(REG_CONTROL, 32'h0000_003F);
+    assert_core_reset();
+    cycles(4);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_003F);
+    axi_write(REG_CONTROL, 32'h0000_001F);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_001F);
+    axi_read(REG_STATUS, data);
+    send_redirect(0, 20, shadow, 1'b0, 1'b0, 1'b0, 1'b1);
+    send_update(3, 7, 1'b0, 1'b1, 1'b0, 1'b1);
+    after_edge();
+    core_rst_n = 1'b1;
+    axi_write(REG_CONTROL, 32'h0000_003F);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_003F);
+    require(core_phase == PHASE_SWEEP, "controls_reset_core: CONTROL written and read during the table sweep");
+    wait_tables();
+    wait_requests_sent();
+    require(held_accepted >= earlier + 2, "controls_reset_core: redirect and update held from release accepted at the first ready cycle");
+    cycles(20);
+    k = 21;
+    if (!entry_at(0, k, shadow)) begin
+      fail("controls_reset_core: thread 0 not started at SHADOW by the held redirect");
+      return;
+    end
+
+    send_update_branch(0, index_of(k), conditional_at(PROBE_SLOT, 1'b1, far), no_branch());
+    wait_requests_sent();
+    while (train_wait) cycles(1);
+    send_redirect(0, index_of(k), shadow, 1'b0);
+    wait_requests_sent();
+    k = th.fetch_count;
+    cycles(14);
+    if (!entry_at(0, k, shadow) || th.entries[index_of(k)].taken)
+      fail("controls_reset_core: SHADOW predicted taken with STATIC_DIRECTION set through the core reset");
+    send_update_branch(0, index_of(k), branch_at(BRANCH_RETURN, 6, far), no_branch());
+    wait_requests_sent();
+    while (train_wait) cycles(1);
+    send_redirect(0, index_of(k), shadow, 1'b0);
+    wait_requests_sent();
+    k = th.fetch_count;
+    cycles(14);
+    if (!entry_at(0, k, shadow) || !th.entries[index_of(k)].taken || th.entries[index_of(k)].mask != slot_range(0, 6) ||
+        th.entries[index_of(k)].target != far || th.entries[index_of(k)].op != STACK_NONE)
+      fail("controls_reset_core: return at SHADOW not predicted as a jump to its BTB target with STACK_OFF set through the core reset");
+
+    axi_write(REG_CONTROL, 32'h0000_000F);
+    cycles(8);
+    send_redirect(0, index_of(k), shadow, 1'b0);
+    wait_requests_sent();
+    k = th.fetch_count;
+    cycles(14);
+    if (!entry_at(0, k, shadow) || !th.entries[index_of(k)].taken || th.entries[index_of(k)].mask != slot_range(0, PROBE_SLOT))
+      fail("controls_reset_core: conditional branch at SHADOW not taken once both bits are clear");
+    backend_on = 1'b1;
+    axi_background = 1'b1;
+    start_all();
+  endtask
+
+  // ==========================================================================
   // Run selection and watchdog
   // ==========================================================================
   initial begin : run
