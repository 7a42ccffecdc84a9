diff -ru a/tb/frogfish_tb.sv b/tb/frogfish_tb.sv
--- a/tb/frogfish_tb.sv	2026-12-20 12:51:00.000000000 +0000
+++ b/tb/frogfish_tb.sv	2026-12-20 22:24:15.960799371 +0000
@@ -485,6 +485,15 @@
     return b;
   endfunction
 
+  function automatic bit train_off_settled(longint from);
+    bit sure;
+    for (longint at = from; at < from + 3; at++) begin
+      void'(model.train_off_at(at, sure));
+      if (!sure) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
   function automatic bit only_active(int t);
     for (int u = 0; u < THREADS; u++)
       if (u != t && model.thread[u].active && control_enabled(u)) return 1'b0;
@@ -946,6 +955,8 @@
             break;
           end
         end
+      // the model cannot follow a training update that may see either value of TRAIN_OFF
+      if (train_now && !train_off_settled(now + 1)) train_now = 1'b0;
       u.thread = t;
       u.entry  = b.handed[pick_index].index;
       u.train  = train_now;
@@ -1777,6 +1788,7 @@
              model.control_set_entries, model.control_effects, model.control_two_pairs, model.control_open_stack);
     $display("statistics: hand-over gaps checked against the progress bound %0d, longest %0d cycles",
              progress_windows, longest_progress);
+    $display("statistics: training updates with CONTROL bit 6 set %0d", model.train_off_updates);
     $display("FIGURE cycles %0d", edge_count);
     if (errors == 0) $display("BENCH PASS");
     else begin
@@ -1875,6 +1887,7 @@
     $display("FIGURE throughput_pct %0.2f", pct);
     require(window_trainings > 100, "training updates in the measurement window");
     if (pct < 98.0) fail($sformatf("throughput %0.2f%% is below the 98%% limit", pct));
+    train_off_workload(pct);
     finish_run();
   endtask
 
@@ -2007,6 +2020,7 @@
     require(model.tables.victim_allocations > 0, "allocations by the victim counter");
     require(model.tables.rewrites > 0, "rewrites of a matching way");
     trained_throughput();
+    train_off_tables();
     finish_run();
   endtask
 
@@ -2474,6 +2488,7 @@
     sync_reset_outputs_core();
     controls_reset_core();
     return_from_test();
+    train_off_reset_core();
     require(core_resets >= 10, "core resets in mid-traffic");
     require(held_accepted >= 4, "requests held from release accepted at the first ready cycle");
     require(off_edge_falls >= 2, "core_rst_n dropped off the edge with the core outputs high");
@@ -2561,6 +2576,7 @@
     axi_reset_at_random_phase();
     sync_reset_outputs_axi();
     controls_reset_axi();
+    train_off_reset_axi();
     require(axi_resets >= 4, "AXI resets in mid-traffic");
     require(axi_held_completed >= 6, "accesses held from AXI reset release");
     require(off_edge_falls >= 2, "axi_rst_n dropped off the edge with the AXI outputs high");
@@ -2766,6 +2782,7 @@
     axi_background_percent = 50;
     run_traffic(1500, 80);
     require(axi_errors_seen >= 20, "SLVERR responses");
+    train_off_register();
     finish_run();
   endtask
 
@@ -3679,6 +3696,7 @@
     controls_write_phase();
     run_traffic(600, 80);
     require(bounds_met > 30, "redirect bounds checked");
+    train_off_phase();
     finish_run();
   endtask
 
@@ -3799,11 +3817,11 @@
 
     begin_case("controls_register");
     axi_write(REG_CONTROL, 32'hFFFF_FFFF);
-    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_003F);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_007F);
     axi_write(REG_CONTROL, 32'h0000_0000, 4'b1110);
-    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_003F);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_007F);
     axi_write(REG_CONTROL, 32'h0000_0000, 4'b0000);
-    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_003F);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_007F);
     axi_write(REG_CONTROL, 32'h0000_0030, 4'b0001);
     axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_0030);
     axi_write(REG_CONTROL, 32'hFFFF_FF1A, 4'b0001);
@@ -4328,6 +4346,428 @@
   endtask
 
   // ==========================================================================
+  // Training off
+  // ==========================================================================
+  localparam word_t TABLES_BASE      = 46'h0000_00CC_0000;
+  localparam word_t TRAIN_PHASE_BASE = 46'h0000_00DD_0000;
+
+  // Thread 0 leaves entry k for block with a taken redirect, so that the
+  // new entry keeps k's history when that is all ones. Entry k is retired
+  // first unless a training update has retired it, and k becomes the count
+  // of the new entry.
+  task automatic hop(inout longint k, input word_t block);
+    reference_thread th = model.thread[0];
+    if (th.retire_count <= k) begin
+      send_update(0, index_of(k));
+      wait_requests_sent();
+    end
+    send_redirect(0, index_of(k), block, 1'b1);
+    wait_requests_sent();
+    k = th.fetch_count;
+    cycles(14);
+    if (!entry_at(0, k, block)) fail($sformatf("thread 0 has no entry at %h after its redirect", block));
+  endtask
+
+  task automatic train_entry(longint k, branch_t b0, branch_t b1);
+    send_update_branch(0, index_of(k), b0, b1);
+    wait_requests_sent();
+    while (train_wait) cycles(1);
+    cycles(4);
+  endtask
+
+  // Entry k of thread 0, taken at slot to target or not taken
+  task automatic expect_entry(string what, longint k, bit taken, int slot = 0, word_t target = '0);
+    entry_t e = model.thread[0].entries[index_of(k)];
+    if (model.thread[0].fetch_count <= k) fail({what, ": no entry"});
+    else if (!taken && e.taken)
+      fail($sformatf("%s: predicted taken at slot %0d to %h, expected not taken", what, last_slot(e.mask), e.target));
+    else if (taken && (!e.taken || last_slot(e.mask) != slot || e.target != target))
+      fail($sformatf("%s: predicted %s at slot %0d to %h, expected taken at slot %0d to %h", what,
+                     e.taken ? "taken" : "not taken", last_slot(e.mask), e.target, slot, target));
+  endtask
+
+  // Thread 0 alone on fresh tables, spinning at spin with an all-ones history
+  task automatic spin_alone(word_t spin, output longint k);
+    quiet_core();
+    ready_mode = READY_HIGH;
+    axi_write(REG_CONTROL, 32'h0000_0000);
+    pulse_core_reset(4);
+    wait_tables();
+    axi_write(REG_CONTROL, 32'h0000_0001);
+    plant(0, spin, branch_at(BRANCH_JUMP, 7, spin), no_branch(), k);
+    go_to(0, spin, k);
+    cycles(100);
+    k = model.thread[0].fetch_count - 1;
+    require(model.thread[0].entries[index_of(k)].hist == '1, "thread 0 spinning with an all-ones history");
+  endtask
+
+  // ---------------------------------------------------------------- tables kept
+  // Thread 0 alone trains, with the bit clear, a conditional branch taken
+  // at D (counter 2), one at N taken and then not taken (counter 1), and
+  // jumps at C0 to C3, which fill one BTB set. E is never trained. With
+  // the bit set, training updates that would count D down and N up, write
+  // E, rewrite C0 and C1, and allocate C4 over a full set, each with the
+  // branch in either position, must leave every prediction as it was, and
+  // so must one with bits 5:4 set too. The victim counter shows in a
+  // training of C4 once the bit is clear: it must replace C0, as if none of
+  // the updates before had allocated. TRAINED counts every update.
+  task automatic train_off_tables();
+    bit [31:0] data;
+    word_t     spin = TABLES_BASE;
+    word_t     d = TABLES_BASE + 46'h40;
+    word_t     n = TABLES_BASE + 46'h80;
+    word_t     e = TABLES_BASE + 46'h100;
+    word_t     crowd[5];
+    longint    k;
+    int        sent = 0;
+    int        off_before = model.train_off_updates;
+
+    begin_case("train_off_tables");
+    for (int j = 0; j < 5; j++) crowd[j] = TABLES_BASE + 46'h180 + word_t'(j * 46'h800);
+    spin_alone(spin, k);
+    hop(k, d);
+    train_entry(k, conditional_at(2, 1'b1, spin), no_branch());
+    hop(k, n);
+    train_entry(k, conditional_at(3, 1'b1, spin), no_branch());
+    hop(k, n);
+    train_entry(k, conditional_at(3, 1'b0, spin), no_branch());
+    for (int j = 0; j < 4; j++) begin
+      hop(k, crowd[j]);
+      train_entry(k, branch_at(BRANCH_JUMP, 6, spin), no_branch());
+    end
+    train_off_probe("train_off_tables, trained with the bit clear", k, spin, d, n, e, crowd, 1'b0);
+
+    // updates with the bit set
+    axi_write(REG_CONTROL, 32'h0000_0041);
+    axi_write(REG_COUNTER_CLEAR, 32'h1);
+    for (int position = 0; position < 2; position++) begin
+      branch_t counted[2];
+      branch_t written[2];
+      counted[0] = no_branch();
+      counted[1] = no_branch();
+      hop(k, d);
+      counted[position] = conditional_at(2, 1'b0, spin);
+      train_entry(k, counted[0], counted[1]);
+      hop(k, n);
+      counted[position] = conditional_at(3, 1'b1, spin);
+      train_entry(k, counted[0], counted[1]);
+      written[0] = no_branch();
+      written[1] = no_branch();
+      hop(k, e);
+      written[position] = branch_at(BRANCH_JUMP, 5 - position, spin);
+      train_entry(k, written[0], written[1]);
+      hop(k, crowd[position]);
+      written[position] = branch_at(BRANCH_JUMP, 6, d);
+      train_entry(k, written[0], written[1]);
+      hop(k, crowd[4]);
+      written[position] = branch_at(BRANCH_JUMP, 6, spin);
+      train_entry(k, written[0], written[1]);
+      sent += 5;
+    end
+    hop(k, d);
+    train_entry(k, conditional_at(2, 1'b0, spin), conditional_at(2, 1'b0, spin));
+    hop(k, e);
+    train_entry(k, branch_at(BRANCH_JUMP, 3, spin), conditional_at(6, 1'b1, spin));
+    sent += 2;
+    train_off_probe("train_off_tables, bit 6 set", k, spin, d, n, e, crowd, 1'b0);
+
+    // with bits 5:4 as well, bit 4 still acts on the counter as read
+    axi_write(REG_CONTROL, 32'h0000_0071);
+    hop(k, d);
+    expect_entry("train_off_tables, D with bits 6:4 set", k, 1'b0);
+    hop(k, n);
+    train_entry(k, conditional_at(3, 1'b1, spin), branch_at(BRANCH_CALL, 5, spin));
+    hop(k, crowd[4]);
+    train_entry(k, branch_at(BRANCH_RETURN, 6, spin), no_branch());
+    sent += 2;
+    require(model.train_off_updates == off_before + sent, "train_off_tables: every training update taken with bit 6 set");
+    $display("train_off_tables: %0d training updates with bit 6 set, none of them written", sent);
+    axi_read(12'h10C, data, 1'b1, 1'b1, 32'(sent));
+
+    // bit clear: the same tables, then the victim counter and a counter move
+    axi_write(REG_CONTROL, 32'h0000_0001);
+    train_off_probe("train_off_tables, bit 6 clear again", k, spin, d, n, e, crowd, 1'b0);
+    hop(k, crowd[4]);
+    train_entry(k, branch_at(BRANCH_JUMP, 6, spin), no_branch());
+    train_off_probe("train_off_tables, C4 trained with the bit clear", k, spin, d, n, e, crowd, 1'b1);
+    hop(k, d);
+    train_entry(k, conditional_at(2, 1'b0, spin), no_branch());
+    hop(k, d);
+    expect_entry("train_off_tables, D counted down with the bit clear", k, 1'b0);
+    hop(k, spin);
+
+    axi_write(REG_CONTROL, 32'h0000_000F);
+    backend_on = 1'b1;
+    start_all();
+  endtask
+
+  // D taken at slot 2, N and E not taken, C0 to C3 taken at slot 6. With
+  // C4 trained, C0 is replaced and C4 is taken at slot 6.
+  task automatic train_off_probe(string what, inout longint k, input word_t spin, input word_t d, input word_t n,
+                                 input word_t e, input word_t crowd[5], input bit replaced);
+    hop(k, d);
+    expect_entry({what, ", D"}, k, 1'b1, 2, spin);
+    hop(k, n);
+    expect_entry({what, ", N"}, k, 1'b0);
+    hop(k, e);
+    expect_entry({what, ", E"}, k, 1'b0);
+    for (int j = 0; j < 5; j++) begin
+      hop(k, crowd[j]);
+      if (j == 0 && replaced) expect_entry($sformatf("%s, C0 replaced by the victim counter at zero", what), k, 1'b0);
+      else if (j == 4 && !replaced) expect_entry({what, ", C4"}, k, 1'b0);
+      else expect_entry($sformatf("%s, C%0d", what, j), k, 1'b1, 6, spin);
+    end
+  endtask
+
+  // ---------------------------------------------------------------- cycle of a write
+  // Thread 0 alone trains a jump into a fresh block with its handshake at
+  // several offsets from a CONTROL write, and the next prediction there
+  // shows whether the update wrote. Counting the core cycle that begins at
+  // the write's handshake edge as c1, an update accepted in c2 or later
+  // sees the new bit 6 and one accepted in c1 or earlier the old one.
+  // Writes that change bits 5:4 alone must not move it.
+  task automatic train_off_phase();
+    bit [6:0] first[6]  = '{7'h01, 7'h41, 7'h31, 7'h01, 7'h41, 7'h71};
+    bit [6:0] second[6] = '{7'h41, 7'h01, 7'h71, 7'h31, 7'h71, 7'h01};
+    word_t    spin = TRAIN_PHASE_BASE;
+    longint   k;
+    int       trial = 0;
+
+    begin_case("train_off_phase");
+    spin_alone(spin, k);
+    model.direct_port = 1'b1;
+    for (int sweep = 0; sweep < 6; sweep++) begin
+      bit [3:0] seen = '0;
+      for (int offset = 0; offset < 9; offset++) begin
+        word_t  block = TRAIN_PHASE_BASE + word_t'(46'h40 * (trial % 31 + 1)) + word_t'(46'h800 * (trial / 31));
+        longint base;
+        longint at;
+        bit     wanted;
+        trial++;
+        axi_write(REG_CONTROL, 32'(first[sweep]));
+        hop(k, block);
+        align_axi();
+        base = edge_count;
+        axi_write(REG_CONTROL, 32'(second[sweep]), 4'hF, 1'b0);
+        to_edge(base + offset);
+        send_update_branch(0, index_of(k), branch_at(BRANCH_JUMP, 7, spin), no_branch());
+        wait_requests_sent();
+        wait_writes();
+        while (train_wait) cycles(1);
+        at     = train_at - control_change;
+        wanted = at >= 2 ? !second[sweep][6] : !first[sweep][6];
+        if (at >= 0 && at < 4) seen[at] = 1'b1;
+        hop(k, block);
+        if (wanted) expect_entry($sformatf("train_off_phase %02h to %02h, update in c%0d", first[sweep], second[sweep], at),
+                                 k, 1'b1, 7, spin);
+        else expect_entry($sformatf("train_off_phase %02h to %02h, update in c%0d", first[sweep], second[sweep], at), k, 1'b0);
+      end
+      require(seen == 4'hF, $sformatf("train_off_phase %02h to %02h: updates in c0 to c3 of the write", first[sweep], second[sweep]));
+      $display("train_off_phase %02h to %02h: updates in c0 to c3 of the write checked, old bit 6 up to c1, new from c2",
+               first[sweep], second[sweep]);
+    end
+    retire_handed(0);
+    model.direct_port = 1'b0;
+    axi_write(REG_CONTROL, 32'h0000_000F);
+    backend_on = 1'b1;
+    start_all();
+  endtask
+
+  // ---------------------------------------------------------------- AXI reset
+  // Bit 6 set with traffic running, then AXI resets alone. CONTROL reads
+  // 0x0F from a read held from release, in one round beside a held write
+  // that sets the bit again. Training updates resume after the reset, and
+  // the back end sends none while the bit may be either value. Then thread
+  // 0 alone trains a fresh block at several offsets from the edge at which
+  // CONTROL takes its reset value, which counts as the write's c1.
+  task automatic train_off_reset_axi();
+    bit [31:0] data;
+    word_t     spin = TRAIN_PHASE_BASE + 46'h4000;
+    longint    k;
+    bit [3:0]  seen = '0;
+
+    begin_case("train_off_reset_axi");
+    backend_on = 1'b1;
+    for (int round = 0; round < 2; round++) begin
+      int off_before = model.train_off_updates;
+      int trainings_before;
+      axi_background = 1'b0;
+      axi_write(REG_CONTROL, 32'h0000_004F);
+      run_traffic(300, 90);
+      require(model.train_off_updates > off_before, "train_off_reset_axi: training updates with bit 6 set before the reset");
+      random_phase(1'b1);
+      axi_rst_n = 1'b0;
+      cycles(pick(9, 16));
+      axi_read(REG_CONTROL, data, 1'b0, 1'b1, 32'h0000_000F);
+      if (round == 1) axi_write(REG_CONTROL, 32'h0000_004F, 4'hF, 1'b0);
+      align_axi();
+      axi_rst_n = 1'b1;
+      cycles(40);
+      axi_read(REG_CONTROL, data, 1'b1, 1'b1, round == 1 ? 32'h0000_004F : 32'h0000_000F);
+      off_before       = model.train_off_updates;
+      trainings_before = trainings;
+      run_traffic(300, 90);
+      if (round == 0) begin
+        require(trainings > trainings_before, "train_off_reset_axi: training updates after the reset");
+        if (model.train_off_updates != off_before) fail("train_off_reset_axi: training updates with bit 6 set after the AXI reset");
+      end
+    end
+
+    spin_alone(spin, k);
+    model.axi_reset_exact = 1'b1;
+    for (int offset = 0; offset < 6; offset++) begin
+      word_t  block = spin + word_t'(46'h40 * (offset + 1));
+      longint base;
+      longint at;
+      axi_write(REG_CONTROL, 32'h0000_0041);
+      hop(k, block);
+      align_axi();
+      base = edge_count;
+      axi_rst_n = 1'b0;
+      to_edge(base + offset + 2);
+      send_update_branch(0, index_of(k), branch_at(BRANCH_JUMP, 7, spin), no_branch());
+      wait_requests_sent();
+      while (train_wait) cycles(1);
+      at = train_at - (axi_reset_edge + 4);
+      if (at >= 0 && at < 4) seen[at] = 1'b1;
+      cycles(8);
+      align_axi();
+      axi_rst_n = 1'b1;
+      cycles(10);
+      hop(k, block);
+      if (at >= 2) expect_entry($sformatf("train_off_reset_axi, update in c%0d of the reset value", at), k, 1'b1, 7, spin);
+      else expect_entry($sformatf("train_off_reset_axi, update in c%0d of the reset value", at), k, 1'b0);
+    end
+    require(seen == 4'hF, "train_off_reset_axi: updates in c0 to c3 of the reset value");
+    $display("train_off_reset_axi: updates in c0 to c3 of the reset value checked, bit 6 clear from c2");
+    model.axi_reset_exact = 1'b0;
+    retire_handed(0);
+    axi_write(REG_CONTROL, 32'h0000_000F);
+    backend_on = 1'b1;
+    axi_background = 1'b1;
+    start_all();
+  endtask
+
+  // ---------------------------------------------------------------- core reset
+  // A jump at X is trained with the bit clear, and the bit is set before a
+  // reset of the core alone. CONTROL keeps bit 6 through the reset. A
+  // redirect of thread 0 to X and a training update of idle thread 1 (a
+  // violation) are held from release. The sweep has cleared X, a training
+  // with the bit set must leave it clear, and one after the clear writes it.
+  task automatic train_off_reset_core();
+    bit [31:0]       data;
+    word_t           spin = TABLES_BASE + 46'h4000;
+    word_t           x = spin + 46'h40;
+    update_request_t held;
+    int              earlier = held_accepted;
+    longint          k;
+
+    begin_case("train_off_reset_core");
+    axi_background = 1'b0;
+    spin_alone(spin, k);
+    hop(k, x);
+    train_entry(k, branch_at(BRANCH_JUMP, 5, spin), no_branch());
+    hop(k, x);
+    expect_entry("train_off_reset_core, X before the reset", k, 1'b1, 5, spin);
+    retire_handed(0);
+    axi_write(REG_CONTROL, 32'h0000_0041);
+    assert_core_reset();
+    cycles(4);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_0041);
+    send_redirect(0, 20, x, 1'b0, 1'b0, 1'b0, 1'b1);
+    held.thread    = 1;
+    held.entry     = 7;
+    held.train     = 1'b1;
+    held.branch[0] = branch_at(BRANCH_JUMP, 7, spin);
+    held.branch[1] = conditional_at(2, 1'b1, spin);
+    held.violation = 1'b1;
+    held.together  = 1'b0;
+    held.hold      = 1'b1;
+    update_directed.push_back(held);
+    after_edge();
+    core_rst_n = 1'b1;
+    wait_tables();
+    wait_requests_sent();
+    require(held_accepted >= earlier + 2, "train_off_reset_core: redirect and training update held from release accepted at the first ready cycle");
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_0041);
+    axi_read(REG_STATUS, data);
+    if (!data[STATUS_UPDATE_ERROR + 1]) fail("train_off_reset_core: held training update of idle thread 1 not reported as a violation");
+    cycles(20);
+    k = 21;
+    if (!entry_at(0, k, x)) begin
+      fail("train_off_reset_core: thread 0 not started at X by the held redirect");
+      return;
+    end
+    expect_entry("train_off_reset_core, X after the sweep", k, 1'b0);
+    train_entry(k, branch_at(BRANCH_JUMP, 5, spin), no_branch());
+    hop(k, x);
+    expect_entry("train_off_reset_core, X trained with bit 6 kept through the reset", k, 1'b0);
+    axi_write(REG_CONTROL, 32'h0000_0001);
+    train_entry(k, branch_at(BRANCH_JUMP, 5, spin), no_branch());
+    hop(k, x);
+    expect_entry("train_off_reset_core, X trained once bit 6 is clear", k, 1'b1, 5, spin);
+    retire_handed(0);
+    axi_write(REG_STATUS, 32'h0000_0FF0);
+    axi_write(REG_CONTROL, 32'h0000_000F);
+    backend_on = 1'b1;
+    axi_background = 1'b1;
+    start_all();
+  endtask
+
+  // ---------------------------------------------------------------- register
+  // Bit 6 takes byte 0 of a write only and reads back, with bits 31:7 zero.
+  // A read held with axi_rready low returns the value at its own address
+  // handshake while a write of the bit and the next read address arrive.
+  task automatic train_off_register();
+    bit [31:0] data;
+    int        id;
+    int        guard = 0;
+    longint    held_edge;
+
+    begin_case("train_off_register");
+    axi_write(REG_CONTROL, 32'h0000_004F);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_004F);
+    axi_write(REG_CONTROL, 32'h0000_000F, 4'b1110);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_004F);
+    axi_write(REG_CONTROL, 32'h0000_000F, 4'b0000);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_004F);
+    axi_write(REG_CONTROL, 32'hFFFF_FFBF, 4'b0001);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_003F);
+    axi_write(REG_CONTROL, 32'h0000_0040, 4'b0010);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_003F);
+    axi_write(REG_CONTROL, 32'hFFFF_FFC0, 4'b0001);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_0040);
+    axi_write(REG_CONTROL, 32'h0000_00FF, 4'b0011);
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_007F);
+
+    axi_write(REG_CONTROL, 32'h0000_004F);
+    id = axi_next_id;
+    axi_read(REG_CONTROL, data, 1'b0, 1'b1, 32'h0000_004F, 12, 1'b0, 1'b1);
+    while (!(read_state == ENGINE_RESPONSE && read_current.id == id) && guard < 100) begin
+      cycles(1);
+      guard++;
+    end
+    held_edge = read_out_edge;
+    axi_write(REG_CONTROL, 32'h0000_000F, 4'hF, 1'b0);
+    axi_read(REG_CONTROL, data, 1'b0, 1'b1, 32'h0000_000F);
+    axi_wait(id);
+    axi_wait(id + 2);
+    require(control_change > held_edge && read_out_edge > control_change,
+            "train_off_register: CONTROL write accepted between the held read and the next read address");
+    axi_write(REG_CONTROL, 32'h0000_000F);
+  endtask
+
+  // ---------------------------------------------------------------- workload
+  // With bit 6 clear the workload keeps release 1.1's throughput.
+  task automatic train_off_workload(real pct);
+    bit [31:0] data;
+    begin_case("train_off_workload");
+    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_000F);
+    if (model.train_off_updates != 0) fail("train_off_workload: training updates with bit 6 set");
+    if (pct < 100.0) fail($sformatf("throughput %0.2f%% with bit 6 clear, release 1.1 gives 100%%", pct));
+  endtask
+
+  // ==========================================================================
   // Run selection and watchdog
   // ==========================================================================
   initial begin : run
