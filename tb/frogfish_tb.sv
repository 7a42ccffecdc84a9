// ============================================================================
// frogfish_tb.sv : self-checking testbench of Frogfish-FTQ
// ============================================================================
`timescale 1ns/1ps

module frogfish_tb;
  import frogfish_pkg::*;
  import frogfish_reference::*;
  import frogfish_tb_pkg::*;

  // The design's default depth; the testbench does not override parameters.
  localparam int     RAS_DEPTH    = 24;
  localparam int     BOUND_CYCLES = 13;
  localparam int     SWEEP_FIRST  = 256;
  localparam int     SWEEP_LAST   = 262;
  localparam int     AXI_ACCEPT   = 3;
  localparam int     AXI_RESPONSE = 2;
  localparam int     STALL_LIMIT  = 300;
  localparam int     WRITE_SLOT_LIMIT = 100;
  localparam int     ERROR_LIMIT  = 60;
  localparam int     HANDED_LIMIT = QUEUE_ENTRIES - 2;
  localparam int     QUEUE_LIMIT  = QUEUE_ENTRIES - 1;

  // forward progress of an eligible thread
  localparam int     REDIRECT_SPACING = 4;
  localparam int     SLOT_WAIT_BOUND  = 23;
  localparam int     PORT_DELAY_BOUND = 6;
  localparam int     PROGRESS_BOUND   = 4 + SLOT_WAIT_BOUND + PORT_DELAY_BOUND;
  localparam int     SPACING_MARGIN   = 40;
  localparam int     PROGRESS_ROOM    = HANDED_LIMIT - 4;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================
  logic core_clk   = 1'b0;
  logic axi_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n  = 1'b0;

  logic        fetch_valid;
  logic        fetch_ready = 1'b0;
  logic [1:0]  fetch_thread;
  logic [5:0]  fetch_entry;
  logic [47:2] fetch_start;
  logic [47:2] fetch_target;
  logic [7:0]  fetch_slot_mask;
  logic        fetch_taken;

  logic        redirect_valid  = 1'b0;
  logic        redirect_ready;
  logic [1:0]  redirect_thread = '0;
  logic [5:0]  redirect_entry  = '0;
  logic [47:2] redirect_target = '0;
  logic        redirect_taken  = 1'b0;

  logic        update_valid          = 1'b0;
  logic        update_ready;
  logic [1:0]  update_thread         = '0;
  logic [5:0]  update_entry          = '0;
  logic        update_train          = 1'b0;
  logic        update_branch0_valid  = 1'b0;
  logic [2:0]  update_branch0_slot   = '0;
  logic [1:0]  update_branch0_type   = '0;
  logic        update_branch0_taken  = 1'b0;
  logic [47:2] update_branch0_target = '0;
  logic        update_branch1_valid  = 1'b0;
  logic [2:0]  update_branch1_slot   = '0;
  logic [1:0]  update_branch1_type   = '0;
  logic        update_branch1_taken  = 1'b0;
  logic [47:2] update_branch1_target = '0;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr  = '0;
  logic        axi_wvalid  = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata   = '0;
  logic [3:0]  axi_wstrb   = '0;
  logic        axi_bvalid;
  logic        axi_bready  = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr  = '0;
  logic        axi_rvalid;
  logic        axi_rready  = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic                   scan_en   = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in   = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  longint edge_count = 0;
  real    period_ns  = 1.111;
  real    quarter_ns = 0.277;

  // axi_clk toggles on every core_clk rising edge, so its rising edges fall
  // on every second one.
  initial begin : clock_source
    real    requested;
    longint period_ps;
    if ($value$plusargs("period_ns=%f", requested)) period_ns = requested;
    period_ps  = longint'($rtoi(period_ns * 1000.0 + 0.5));
    quarter_ns = real'(period_ps / 4) / 1000.0;
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      edge_count++;
      axi_clk  = ~axi_clk;
      core_clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  frogfish dut (
    .core_clk              (core_clk),
    .axi_clk               (axi_clk),
    .core_rst_n            (core_rst_n),
    .axi_rst_n             (axi_rst_n),
    .fetch_valid           (fetch_valid),
    .fetch_ready           (fetch_ready),
    .fetch_thread          (fetch_thread),
    .fetch_entry           (fetch_entry),
    .fetch_start           (fetch_start),
    .fetch_target          (fetch_target),
    .fetch_slot_mask       (fetch_slot_mask),
    .fetch_taken           (fetch_taken),
    .redirect_valid        (redirect_valid),
    .redirect_ready        (redirect_ready),
    .redirect_thread       (redirect_thread),
    .redirect_entry        (redirect_entry),
    .redirect_target       (redirect_target),
    .redirect_taken        (redirect_taken),
    .update_valid          (update_valid),
    .update_ready          (update_ready),
    .update_thread         (update_thread),
    .update_entry          (update_entry),
    .update_train          (update_train),
    .update_branch0_valid  (update_branch0_valid),
    .update_branch0_slot   (update_branch0_slot),
    .update_branch0_type   (update_branch0_type),
    .update_branch0_taken  (update_branch0_taken),
    .update_branch0_target (update_branch0_target),
    .update_branch1_valid  (update_branch1_valid),
    .update_branch1_slot   (update_branch1_slot),
    .update_branch1_type   (update_branch1_type),
    .update_branch1_taken  (update_branch1_taken),
    .update_branch1_target (update_branch1_target),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_awaddr            (axi_awaddr),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bresp             (axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================
  int    errors    = 0;
  bit    trace     = 1'b0;
  string test_name = "random";
  int    seed      = 1;

  int    error_limit = ERROR_LIMIT;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) $display("BENCH FAIL [edge %0d] %s", edge_count, message);
  endfunction

  function automatic void begin_case(string name);
    $display("case %s from edge %0d", name, edge_count);
  endfunction

  function automatic void require(bit condition, string what);
    if (!condition) fail({"run did not reach: ", what});
  endfunction

  // ==========================================================================
  // Models
  // ==========================================================================
  frogfish_reference model;
  frogfish_program   code;
  backend_thread     backend[THREADS];

  // ---------------------------------------------------------------- core domain phase
  localparam int PHASE_OFF   = 0;
  localparam int PHASE_RESET = 1;
  localparam int PHASE_SWEEP = 2;
  localparam int PHASE_RUN   = 3;

  int     core_phase       = PHASE_OFF;
  longint core_release     = 0;
  bit     redirect_up      = 1'b0;
  bit     update_up        = 1'b0;
  longint redirect_up_at   = 0;
  longint update_up_at     = 0;
  bit     sweep_reported   = 1'b0;
  int     core_resets      = 0;
  longint core_seen_low    = 0;
  bit     core_was_running = 1'b0;

  // ---------------------------------------------------------------- fetch port history
  bit       hold_valid  = 1'b0;
  int       hold_thread = 0;
  int       hold_entry  = 0;
  word_t    hold_start  = '0;
  word_t    hold_target = '0;
  bit [7:0] hold_mask   = '0;
  bit       hold_taken  = 1'b0;
  int       redirected_thread  = -1;
  bit       redirected_applied = 1'b0;
  bit       redirected_withdraw = 1'b0;

  // ---------------------------------------------------------------- training in flight
  bit     train_wait      = 1'b0;
  longint train_at        = 0;
  bit     train_violation = 1'b0;
  longint write_slot_delay     = 0;
  longint last_training_done   = -100;
  longint longest_write_slot   = 0;
  int     exact_write_slots    = 0;

  // ---------------------------------------------------------------- violating redirects
  int     represent_thread = -1;
  longint represent_at     = 0;
  int     represented      = 0;

  // ---------------------------------------------------------------- timing assertions
  bit     bound_active[THREADS];
  longint bound_start[THREADS];
  longint last_handover[THREADS];
  longint last_present[THREADS];
  longint last_progress[THREADS];
  longint last_backlog[THREADS];
  longint last_restart[THREADS];
  longint last_ready_low = 0;
  longint last_update    = 0;
  longint last_redirect  = 0;
  longint last_redirect_any = -100;
  longint last_close_redirects = -1000;
  longint restore_at[THREADS];
  longint first_new_at[THREADS];

  // hand-over gaps of a thread under the traffic of the progress bound
  longint progress_from[THREADS];
  bit     progress_void[THREADS];
  int     progress_windows  = 0;
  longint longest_progress  = 0;
  longint control_change = 0;
  longint enable_change[THREADS];
  bit     enable_moving[THREADS];

  // ---------------------------------------------------------------- statistics
  int handovers         = 0;
  int presented_total   = 0;
  int redirects_applied = 0;
  int updates_applied   = 0;
  int trainings         = 0;
  int two_branch_trainings = 0;
  int trained_kinds[4] = '{0, 0, 0, 0};
  int violations_seen   = 0;
  int bounds_met        = 0;
  int loop_checks       = 0;
  int withdrawals       = 0;
  int redirect_fetch_collisions  = 0;
  int redirect_update_collisions = 0;
  int redirect_training_collisions = 0;
  int held_accepted     = 0;
  int own_handover_redirects = 0;
  int own_handover_updates   = 0;
  int reads_in_core_reset    = 0;
  int early_reset_reads      = 0;
  int output_changes         = 0;
  int off_edge_falls         = 0;
  int overlap_reads          = 0;

  // handshake logs of directed cases
  int     log_thread = -1;
  longint handover_log[$];
  bit     log_updates = 1'b0;
  longint update_log[$];

  bit     measuring         = 1'b0;
  longint window_handovers  = 0;
  longint window_trainings  = 0;
  longint window_cycles     = 0;

  // ==========================================================================
  // Core-side requests and knobs
  // ==========================================================================
  typedef struct {
    int    thread;
    int    entry;
    word_t target;
    bit    taken;
    bit    violation;
    bit    together;
    bit    hold;
  } redirect_request_t;

  typedef struct {
    int      thread;
    int      entry;
    bit      train;
    branch_t branch[2];
    bit      violation;
    bit      together;
    bit      hold;
  } update_request_t;

  redirect_request_t redirect_directed[$];
  update_request_t   update_directed[$];
  bit                redirect_busy = 1'b0;
  redirect_request_t redirect_current;
  bit                update_busy = 1'b0;
  update_request_t   update_current;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_SELECT = 3;

  int  ready_mode      = READY_HIGH;
  int  ready_percent   = 100;
  bit  backend_on      = 1'b0;
  bit  retire_enable[THREADS];
  int  latency_min     = 2;
  int  latency_max     = 10;
  int  train_percent   = 20;
  int  train_interval  = 0;
  longint next_train   = 0;
  int  storm_percent[THREADS];
  int  storm_far_percent = 30;
  int  storm_retired_percent = 10;
  int  round_robin     = 0;
  int  update_period   = 1;
  // every hand-over retired and trained on its own, the next update held
  // at the port while update_ready is low
  bit  train_every     = 1'b0;

  // In READY_SELECT the testbench takes only entries it has already seen
  // presented, up to take_left[t] of thread t (-1 for no limit).
  int  take_left[THREADS];

  // port checks paused during scan shift
  bit  in_test = 1'b0;

  // A trigger redirects a thread in the cycle after its entry is seen
  // presented and not taken, so that the redirect meets that entry.
  int    trigger_thread = -1;
  bit    trigger_ready  = 1'b1;
  bit    trigger_update = 1'b0;
  int    trigger_update_offset = 0;
  int    trigger_redirect_offset = 0;
  bit    trigger_update_train  = 1'b0;
  int    triggers_fired = 0;
  int    trigger_hold_cycles = 6;
  int    trigger_held = 0;

  // ==========================================================================
  // AXI-side requests
  // ==========================================================================
  typedef struct {
    int        id;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        address_delay;
    int        data_delay;
    int        response_delay;
    bit        pair;
    bit        overlap;
    bit        check;
    bit [31:0] wanted;
  } axi_command_t;

  axi_command_t write_queue[$];
  axi_command_t read_queue[$];
  bit           axi_done[int];
  bit           axi_lost[int];
  bit [31:0]    axi_result[int];
  int           axi_next_id = 1;

  localparam int ENGINE_IDLE     = 0;
  localparam int ENGINE_REQUEST  = 1;
  localparam int ENGINE_RESPONSE = 2;

  int           write_state = ENGINE_IDLE;
  axi_command_t write_current;
  axi_command_t write_next;
  bit           write_next_active = 1'b0;
  int           write_count = 0;
  int           read_state = ENGINE_IDLE;
  axi_command_t read_current;
  int           read_count = 0;

  localparam int AXI_OFF   = 0;
  localparam int AXI_RESET = 1;
  localparam int AXI_RUN   = 2;

  int        axi_phase   = AXI_OFF;
  longint    axi_edges   = 0;
  longint    axi_release = 0;
  int        axi_resets  = 0;
  longint    axi_seen_low = 0;

  bit        write_out      = 1'b0;
  bit [11:0] write_out_addr = '0;
  longint    write_out_axi  = 0;
  bit        write_answered = 1'b0;
  bit        read_out       = 1'b0;
  bit [11:0] read_out_addr  = '0;
  longint    read_out_edge  = 0;
  longint    read_out_axi   = 0;
  bit        read_answered  = 1'b0;
  bit        prev_bvalid    = 1'b0;
  bit        prev_bready    = 1'b0;
  bit [1:0]  prev_bresp     = '0;
  bit        prev_rvalid    = 1'b0;
  bit        prev_rready    = 1'b0;
  bit [31:0] prev_rdata     = '0;
  bit [1:0]  prev_rresp     = '0;
  int        write_waiting  = 0;
  int        read_waiting   = 0;

  int        axi_writes     = 0;
  int        axi_reads      = 0;
  int        axi_errors_seen = 0;
  int        same_cycle_collisions = 0;
  int        axi_held_completed = 0;
  bit        axi_background = 1'b0;
  int        axi_background_percent = 10;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic bit control_enabled(int t);
    return model.control_value[t];
  endfunction

  function automatic bit enabled_stable(int t, longint now);
    return model.control_value[t] && !enable_moving[t] && now - enable_change[t] > 16;
  endfunction

  function automatic branch_t sampled_branch(int n);
    branch_t b;
    b.valid  = n == 0 ? update_branch0_valid  : update_branch1_valid;
    b.slot   = n == 0 ? update_branch0_slot   : update_branch1_slot;
    b.kind   = n == 0 ? update_branch0_type   : update_branch1_type;
    b.taken  = n == 0 ? update_branch0_taken  : update_branch1_taken;
    b.target = n == 0 ? update_branch0_target : update_branch1_target;
    return b;
  endfunction

  function automatic bit only_active(int t);
    for (int u = 0; u < THREADS; u++)
      if (u != t && model.thread[u].active && control_enabled(u)) return 1'b0;
    return model.thread[t].active && control_enabled(t);
  endfunction

  // ==========================================================================
  // Core domain: checks
  // ==========================================================================
  task automatic core_enter_reset(longint now);
    core_was_running = core_phase == PHASE_RUN;
    core_seen_low    = now;
    core_phase = PHASE_RESET;
    core_resets++;
    model.core_reset(now);
    foreach (backend[t]) backend[t].reset();
    hold_valid        = 1'b0;
    redirected_thread = -1;
    train_wait        = 1'b0;
    redirect_busy     = 1'b0;
    update_busy       = 1'b0;
    redirect_up       = 1'b0;
    update_up         = 1'b0;
    sweep_reported    = 1'b0;
    foreach (bound_active[t]) bound_active[t] = 1'b0;
    foreach (progress_void[t]) progress_void[t] = 1'b1;
  endtask

  task automatic check_sweep(longint now);
    longint k = now - core_release;
    if (redirect_ready === 1'b1 && !redirect_up) begin
      if (k < SWEEP_FIRST || k > SWEEP_LAST)
        fail($sformatf("redirect_ready rose %0d cycles after core reset release, expected %0d to %0d",
                       k, SWEEP_FIRST, SWEEP_LAST));
      redirect_up    = 1'b1;
      redirect_up_at = now;
      model.sweep_done(now);
    end
    if (update_ready === 1'b1 && !update_up) begin
      if (k < SWEEP_FIRST || k > SWEEP_LAST)
        fail($sformatf("update_ready rose %0d cycles after core reset release, expected %0d to %0d",
                       k, SWEEP_FIRST, SWEEP_LAST));
      update_up    = 1'b1;
      update_up_at = now;
    end
    if (k > SWEEP_LAST && !(redirect_up && update_up) && !sweep_reported) begin
      fail($sformatf("table sweep not over %0d cycles after core reset release", k));
      sweep_reported = 1'b1;
    end
    if (redirect_up && update_up) core_phase = PHASE_RUN;
  endtask

  task automatic check_fetch_hold(longint now);
    bit same;
    if (represent_at == now) begin
      if (redirected_thread != represent_thread && !fetch_valid)
        fail($sformatf("port empty in r2 of a violating redirect of thread %0d, whose entry is presented again from r2",
                       represent_thread));
      else represented++;
      represent_at = 0;
    end
    if (!hold_valid) return;
    same = fetch_valid && fetch_thread == hold_thread && fetch_entry == hold_entry &&
           fetch_start == hold_start && fetch_target == hold_target &&
           fetch_slot_mask == hold_mask && fetch_taken == hold_taken;
    if (redirected_thread == hold_thread) begin
      // withdrawn in r1 after a redirect, applied or not
      if (fetch_valid && fetch_thread == hold_thread)
        fail($sformatf("thread %0d entry %0d not withdrawn in the cycle after its redirect",
                       hold_thread, fetch_entry));
      else begin
        withdrawals++;
        if (!redirected_applied) begin
          represent_thread = hold_thread;
          represent_at     = now + 1;
        end
      end
    end else if (!same)
      fail($sformatf("thread %0d entry %0d changed or dropped before it was taken",
                     hold_thread, hold_entry));
  endtask

  task automatic check_loop(int t, longint now);
    longint p = last_handover[t];
    bit     quiet = 1'b1;
    if (p <= 0 || !only_active(t)) return;
    if (last_backlog[t] >= last_restart[t] && last_backlog[t] >= p - 120) return;
    for (int u = 0; u < THREADS; u++)
      if (u != t && last_present[u] >= p - 8) quiet = 1'b0;
    if (!quiet || last_ready_low >= p || last_update >= p - 12 || train_wait || last_training_done >= p - 12 ||
        last_redirect >= p - 16 || control_change >= p - 16 || enable_moving[t] ||
        model.thread[t].since_redirect < 5 || model.thread[t].unretired() >= 56 ||
        now < redirect_up_at + 30)
      return;
    loop_checks++;
    if (now - p != 4)
      fail($sformatf("thread %0d alone: entries %0d cycles apart, the loop is four cycles", t, now - p));
  endtask

  // A training update alone reads the tables in u2, so update_ready is back
  // in u3 and the write slot is u4. Restored threads can push the read slot
  // back, so the check keeps eight cycles before the handshake clear of
  // redirects, and any redirect after it.
  function automatic bit quiet_training(longint now);
    return last_redirect_any < train_at - 8;
  endfunction

  // With fetch_ready high, an enabled and active thread with room hands
  // over its entries at most PROGRESS_BOUND cycles apart while redirects
  // come at least REDIRECT_SPACING cycles apart. A window opens at a
  // hand-over of the thread and closes at its next one; anything outside
  // that traffic voids it.
  task automatic check_progress(int t, longint now, bit handed);
    if (core_phase != PHASE_RUN || !fetch_ready || !model.thread[t].active || !enabled_stable(t, now) ||
        model.thread[t].unretired() >= PROGRESS_ROOM || last_close_redirects >= progress_from[t] - SPACING_MARGIN)
      progress_void[t] = 1'b1;
    if (handed) begin
      if (!progress_void[t]) begin
        progress_windows++;
        if (now - progress_from[t] > longest_progress) longest_progress = now - progress_from[t];
        if (now - progress_from[t] > PROGRESS_BOUND)
          fail($sformatf("thread %0d: hand-overs at edges %0d and %0d, more than %0d cycles apart with fetch_ready high and redirects %0d cycles apart",
                         t, progress_from[t], now, PROGRESS_BOUND, REDIRECT_SPACING));
      end
      progress_from[t] = now;
      progress_void[t] = core_phase != PHASE_RUN || redirected_thread == t || last_close_redirects >= now - SPACING_MARGIN;
    end else if (!progress_void[t] && now - progress_from[t] >= PROGRESS_BOUND) begin
      fail($sformatf("thread %0d: no hand-over within %0d cycles of edge %0d, with fetch_ready high and redirects %0d cycles apart",
                     t, PROGRESS_BOUND, progress_from[t], REDIRECT_SPACING));
      progress_void[t] = 1'b1;
    end
  endtask

  task automatic core_cycle(longint now);
    string err;
    bit    applied;
    bit    handshake;

    if (in_test) return;
    if (core_rst_n !== 1'b1) begin
      if (core_phase != PHASE_RESET) core_enter_reset(now);
      // The pin is first seen low at this edge k. The outputs keep running
      // through edge k + 1 and are low from edge k + 2.
      if (now >= core_seen_low + 2) begin
        if (fetch_valid !== 1'b0 || redirect_ready !== 1'b0 || update_ready !== 1'b0)
          fail($sformatf("fetch_valid, redirect_ready and update_ready must be low from the second edge after core_rst_n is seen low (edge %0d)",
                         core_seen_low));
      end else if (core_was_running && redirect_ready !== 1'b1)
        fail($sformatf("redirect_ready low %0d edges after core_rst_n was first seen low, the reset is synchronized by two flops",
                       now - core_seen_low));
      return;
    end
    if (core_phase == PHASE_OFF) return;
    if (core_phase == PHASE_RESET) begin
      core_phase   = PHASE_SWEEP;
      core_release = now;
      model.core_released(now);
    end

    if ($isunknown({fetch_valid, redirect_ready, update_ready})) begin
      fail("unknown value on fetch_valid, redirect_ready or update_ready");
      return;
    end
    if (fetch_valid && $isunknown({fetch_thread, fetch_entry})) begin
      fail("unknown fetch_thread or fetch_entry while fetch_valid is high");
      return;
    end

    if (trace)
      $display("trace %0d fetch %b%b %0d.%0d %h %h %b %b redirect %b%b %0d.%0d update %b%b%b %0d.%0d", now, fetch_valid,
               fetch_ready, fetch_thread, fetch_entry, fetch_start, fetch_target, fetch_slot_mask, fetch_taken,
               redirect_valid, redirect_ready, redirect_thread, redirect_entry, update_valid, update_ready, update_train,
               update_thread, update_entry);
    if (core_phase == PHASE_SWEEP) check_sweep(now);
    else begin
      if (!redirect_ready) fail("redirect_ready low outside reset and sweep");
    end
    if (!fetch_ready) last_ready_low = now;

    // ---------------------------------------------------------------- update_ready
    if (update_up && update_up_at != now) begin
      if (train_wait) begin
        longint d = now - train_at;
        if (train_violation) begin
          // a violating training update holds update_ready low for one cycle
          if (d == 1 && update_ready) fail("update_ready high in the cycle after a violating training update");
          if (d >= 2) begin
            if (!update_ready) fail($sformatf("update_ready low %0d cycles after a violating training update", d));
            train_wait         = 1'b0;
            last_training_done = now;
          end
        end else if (update_ready) begin
          // update_ready returns in the cycle after the read slot, and the
          // write slot follows the read slot by two cycles
          if (d < 3)
            fail($sformatf("update_ready high %0d cycles after a training update, the read slot is at least 2 cycles after it", d));
          if (d == 3 && quiet_training(now)) exact_write_slots++;
          train_wait         = 1'b0;
          last_training_done = now;
          write_slot_delay = d + 1;
          if (d + 1 > longest_write_slot) longest_write_slot = d + 1;
          model.training_written(now + 1);
        end else if (d == 3 && quiet_training(now)) begin
          fail("update_ready low in u3 of a training update with no redirect near it");
          exact_write_slots++;
        end else if (d > WRITE_SLOT_LIMIT) begin
          fail($sformatf("update_ready still low %0d cycles after a training update", d));
          train_wait = 1'b0;
          model.training_written(now + 1);
        end
      end else if (!update_ready)
        fail("update_ready low with no training update in flight");
    end

    // ---------------------------------------------------------------- fetch port
    check_fetch_hold(now);
    if (fetch_valid) begin
      int t = int'(fetch_thread);
      if (!model.thread[t].pending) presented_total++;
      err = model.present(t, int'(fetch_entry), fetch_start, fetch_target, fetch_slot_mask,
                          fetch_taken, $isunknown(fetch_target),
                          $isunknown({fetch_start, fetch_slot_mask, fetch_taken}), now);
      if (err != "") fail(err);
      last_present[t]  = now;
      last_progress[t] = now;
      if (first_new_at[t] < 0 && restore_at[t] >= 0) first_new_at[t] = now;
      if (bound_active[t]) begin
        bound_active[t] = 1'b0;
        bounds_met++;
      end
    end

    handshake = fetch_valid && fetch_ready;
    if (handshake) begin
      int t = int'(fetch_thread);
      err = model.fetch_handshake(t, int'(fetch_entry), now);
      if (err != "") fail(err);
      handovers++;
      if (take_left[t] > 0) take_left[t]--;
      if (t == log_thread) handover_log.push_back(now);
      if (measuring) window_handovers++;
      check_loop(t, now);
      last_handover[t] = now;
      backend[t].handover(model.thread[t].fetch_count - 1, int'(fetch_entry), fetch_start, fetch_target,
                          fetch_slot_mask, fetch_taken, now, pick(latency_min, latency_max), train_percent,
                          model.thread[t].entries[int'(fetch_entry)].unknown || model.thread[t].tainted);
    end

    hold_valid  = fetch_valid && !fetch_ready;
    hold_thread = int'(fetch_thread);
    hold_entry  = int'(fetch_entry);
    hold_start  = fetch_start;
    hold_target = fetch_target;
    hold_mask   = fetch_slot_mask;
    hold_taken  = fetch_taken;

    // ---------------------------------------------------------------- redirect port
    redirected_thread = -1;
    if (redirect_up && redirect_valid && redirect_ready) begin
      int t        = int'(redirect_thread);
      bit was_idle = !model.thread[t].active;
      bit restart  = model.thread[t].restart_point(int'(redirect_entry));
      if (handshake && int'(fetch_thread) == t) redirect_fetch_collisions++;
      if (redirect_busy && redirect_current.hold && now == redirect_up_at) held_accepted++;
      err = model.redirect(t, int'(redirect_entry), redirect_target, redirect_taken, now, applied);
      if (now - last_redirect_any < REDIRECT_SPACING) last_close_redirects = now;
      last_redirect_any = now;
      progress_void[t]  = 1'b1;
      if (applied && handshake && int'(fetch_thread) == t && fetch_entry == redirect_entry)
        own_handover_redirects++;
      if (!applied) begin
        violations_seen++;
        if (!(redirect_busy && redirect_current.violation)) fail({"back end named a bad entry: ", err});
      end else begin
        if (redirect_busy && redirect_current.violation)
          fail($sformatf("redirect of thread %0d entry %0d meant as a violation was applied", t, redirect_entry));
        redirects_applied++;
        last_redirect    = now;
        last_restart[t]  = now;
        last_progress[t] = now;
        restore_at[t]    = now;
        first_new_at[t]  = -1;
        if (was_idle || restart) backend[t].started(redirect_target);
        else backend[t].redirected(model.thread[t].fetch_count - 1, redirect_target);
        bound_active[t] = fetch_ready && enabled_stable(t, now) && model.thread[t].unretired() < HANDED_LIMIT;
        bound_start[t]  = now;
      end
      redirected_thread  = t;
      redirected_applied = applied;
      redirect_busy      = 1'b0;
    end

    // ---------------------------------------------------------------- update port
    if (update_up && update_valid && update_ready) begin
      int      t = int'(update_thread);
      branch_t branch[2];
      branch[0] = sampled_branch(0);
      branch[1] = sampled_branch(1);
      if (redirected_thread == t) begin
        redirect_update_collisions++;
        if (update_train) redirect_training_collisions++;
      end
      if (update_busy && update_current.hold && now == update_up_at) held_accepted++;
      err = model.update(t, int'(update_entry), update_train, branch, now, applied);
      if (applied && err != "") fail(err);
      if (applied && handshake && int'(fetch_thread) == t && fetch_entry == update_entry)
        own_handover_updates++;
      if (log_updates) update_log.push_back(now);
      if (!applied) begin
        violations_seen++;
        if (!(update_busy && update_current.violation)) fail({"back end named a bad entry: ", err});
      end else begin
        if (update_busy && update_current.violation)
          fail($sformatf("update of thread %0d entry %0d meant as a violation was applied", t, update_entry));
        updates_applied++;
        backend[t].retired(model.thread[t].retire_count - 1);
        if (update_train) begin
          trainings++;
          if (branch[0].valid && branch[1].valid) two_branch_trainings++;
          for (int n = 0; n < 2; n++) if (branch[n].valid && branch[n].taken) trained_kinds[branch[n].kind]++;
          if (measuring) window_trainings++;
        end
      end
      if (update_train) begin
        train_wait      = 1'b1;
        train_at        = now;
        train_violation = !applied;
      end
      last_update = now;
      update_busy = 1'b0;
    end

    // ---------------------------------------------------------------- bounds and progress
    for (int t = 0; t < THREADS; t++) begin
      // a thread may have entries waiting after the port was held or full
      if (!fetch_ready || model.thread[t].unretired() >= HANDED_LIMIT - 1 ||
          (fetch_valid && int'(fetch_thread) != t) || !enabled_stable(t, now))
        last_backlog[t] = now;
      if (bound_active[t]) begin
        if (!fetch_ready || enable_moving[t] || enable_change[t] > bound_start[t] - 16) bound_active[t] = 1'b0;
        else if (now - bound_start[t] >= BOUND_CYCLES) begin
          fail($sformatf("thread %0d: first entry after the redirect at edge %0d not presented by r%0d",
                         t, bound_start[t], BOUND_CYCLES));
          bound_active[t] = 1'b0;
        end
      end
      if (!model.thread[t].active || !enabled_stable(t, now) || !fetch_ready ||
          model.thread[t].unretired() >= HANDED_LIMIT - 1 || core_phase != PHASE_RUN)
        last_progress[t] = now;
      else if (now - last_progress[t] > STALL_LIMIT) begin
        fail($sformatf("thread %0d presents nothing for %0d cycles while enabled with room", t, STALL_LIMIT));
        last_progress[t] = now;
      end
    end
    for (int t = 0; t < THREADS; t++) check_progress(t, now, handshake && int'(fetch_thread) == t);
    if (measuring) window_cycles++;
  endtask

  // ==========================================================================
  // Core domain: stimulus
  // ==========================================================================
  function automatic redirect_request_t backend_redirect(longint now);
    redirect_request_t r;
    r.thread = -1;
    for (int k = 0; k < THREADS; k++) begin
      int            t = (round_robin + k) % THREADS;
      backend_thread b = backend[t];
      if (!model.thread[t].active) continue;
      if (b.redirect_due && now >= b.redirect_edge && model.thread[t].find(int'(b.redirect_count % QUEUE_ENTRIES)) == b.redirect_count) begin
        r.thread = t;
        r.entry  = int'(b.redirect_count % QUEUE_ENTRIES);
        r.target = b.redirect_target;
        r.taken  = b.redirect_taken;
      end else if (storm_percent[t] > 0 && chance(storm_percent[t])) begin
        backend_entry candidates[$];
        longint       floor_count = -1;
        candidates.delete();
        if (update_busy && update_current.thread == t)
          floor_count = model.thread[t].find(update_current.entry);
        foreach (b.handed[i])
          if (!b.handed[i].wrong && !b.handed[i].unknown && b.handed[i].count >= floor_count)
            candidates.push_back(b.handed[i]);
        // now and then the newest retired entry, or the start entry before any retire
        if (floor_count < 0 && chance(storm_retired_percent)) begin
          reference_thread th = model.thread[t];
          candidates.delete();
          if (b.last_retired != null && th.newest_retired() == b.last_retired.count && !b.last_retired.unknown)
            candidates.push_back(b.last_retired);
          else if (th.retire_count == th.start_count) begin
            r.thread = t;
            r.entry  = index_of(th.retire_count - 1);
            r.target = code.starts[pick(0, code.starts.size() - 1)] + word_t'(pick(0, 7));
            r.taken  = chance(50);
            round_robin = (t + 1) % THREADS;
            break;
          end
        end
        if (candidates.size() == 0) continue;
        begin
          backend_entry e = candidates[pick(0, candidates.size() - 1)];
          r.thread = t;
          r.entry  = e.index;
          if (b.follow_program && !chance(storm_far_percent)) begin
            r.target = e.next_pc;
            r.taken  = e.next_taken;
          end else begin
            r.target = code.starts[pick(0, code.starts.size() - 1)] + word_t'(pick(0, 7));
            r.taken  = chance(50);
          end
        end
      end
      if (r.thread >= 0) begin
        round_robin = (t + 1) % THREADS;
        break;
      end
    end
    r.violation = 1'b0;
    r.together  = 1'b0;
    r.hold      = 1'b0;
    return r;
  endfunction

  function automatic update_request_t backend_update(longint now);
    update_request_t u;
    u.thread = -1;
    for (int k = 0; k < THREADS; k++) begin
      int            t = (round_robin + k) % THREADS;
      backend_thread b = backend[t];
      int            n;
      int            pick_index;
      bit            train_now;
      if (!retire_enable[t] || !model.thread[t].active) continue;
      n = b.retirable(now);
      if (redirect_busy && redirect_current.thread == t) begin
        longint limit = model.thread[t].find(redirect_current.entry);
        while (n > 0 && b.handed[n-1].count > limit) n--;
      end
      if (n == 0) continue;
      pick_index = n - 1;
      train_now  = 1'b0;
      if (train_every) begin
        pick_index = 0;
        train_now  = !b.handed[0].unknown;
      end else if (!train_wait && (train_interval == 0 || now >= next_train))
        for (int i = 0; i < n; i++) begin
          if (train_interval > 0 ? b.handed[i].branches > 0 : b.handed[i].want_training) begin
            pick_index = i;
            train_now  = 1'b1;
            break;
          end
        end
      u.thread = t;
      u.entry  = b.handed[pick_index].index;
      u.train  = train_now;
      u.branch = b.handed[pick_index].branch;
      if (train_now && train_interval > 0) next_train = now + train_interval;
      round_robin = (t + 1) % THREADS;
      break;
    end
    u.violation = 1'b0;
    u.together  = 1'b0;
    u.hold      = 1'b0;
    return u;
  endfunction

  task automatic drive_redirect_fields();
    if (redirect_busy && core_rst_n === 1'b1) begin
      redirect_valid  <= 1'b1;
      redirect_thread <= 2'(redirect_current.thread);
      redirect_entry  <= 6'(redirect_current.entry);
      redirect_target <= redirect_current.target;
      redirect_taken  <= redirect_current.taken;
    end else begin
      redirect_valid  <= 1'b0;
      redirect_thread <= 2'(pick(0, 3));
      redirect_entry  <= 6'(pick(0, 63));
      redirect_target <= {14'(pick(0, 16383)), 32'(random_word())};
      redirect_taken  <= chance(50);
    end
  endtask

  task automatic drive_update_fields();
    branch_t b0;
    branch_t b1;
    if (update_busy) begin
      b0 = update_current.branch[0];
      b1 = update_current.branch[1];
      if (!b0.valid) b0.slot = 3'(pick(0, 7));
      if (!b1.valid) b1.slot = 3'(pick(0, 7));
      update_valid  <= core_rst_n === 1'b1;
      update_thread <= 2'(update_current.thread);
      update_entry  <= 6'(update_current.entry);
      update_train  <= update_current.train;
    end else begin
      b0.valid = chance(50); b0.slot = 3'(pick(0, 7)); b0.kind = 2'(pick(0, 3)); b0.taken = chance(50);
      b1.valid = chance(50); b1.slot = 3'(pick(0, 7)); b1.kind = 2'(pick(0, 3)); b1.taken = chance(50);
      b0.target = {14'(pick(0, 16383)), 32'(random_word())};
      b1.target = {14'(pick(0, 16383)), 32'(random_word())};
      update_valid  <= 1'b0;
      update_thread <= 2'(pick(0, 3));
      update_entry  <= 6'(pick(0, 63));
      update_train  <= chance(50);
    end
    update_branch0_valid  <= b0.valid;
    update_branch0_slot   <= b0.slot;
    update_branch0_type   <= b0.kind;
    update_branch0_taken  <= b0.taken;
    update_branch0_target <= b0.target;
    update_branch1_valid  <= b1.valid;
    update_branch1_slot   <= b1.slot;
    update_branch1_type   <= b1.kind;
    update_branch1_taken  <= b1.taken;
    update_branch1_target <= b1.target;
  endtask

  task automatic core_drive(longint now);
    bit next_ready;
    bit in_reset = core_rst_n !== 1'b1 || core_phase == PHASE_RESET || core_phase == PHASE_OFF;

    case (ready_mode)
      READY_HIGH:   next_ready = 1'b1;
      READY_RANDOM: next_ready = chance(ready_percent);
      READY_SELECT: next_ready = fetch_valid === 1'b1 && !fetch_ready && redirected_thread != int'(fetch_thread) &&
                                 take_left[int'(fetch_thread)] != 0;
      default:      next_ready = 1'b0;
    endcase

    // triggered redirect meeting a presented entry
    if (trigger_thread >= 0 && !in_reset && core_phase == PHASE_RUN) begin
      if (fetch_valid === 1'b1 && int'(fetch_thread) == trigger_thread && !fetch_ready) trigger_held++;
      else trigger_held = 0;
      // take the other threads' entries so that the armed thread backs up
      next_ready = fetch_valid === 1'b1 && !fetch_ready && int'(fetch_thread) != trigger_thread;
    end
    if (trigger_thread >= 0 && !in_reset && core_phase == PHASE_RUN && !redirect_busy &&
        trigger_held >= trigger_hold_cycles &&
        (!trigger_update || (!update_busy && !train_wait)) &&
        (model.thread[trigger_thread].unretired() > trigger_redirect_offset ||
         (trigger_redirect_offset == 0 && !trigger_update && model.thread[trigger_thread].newest_retired() >= 0))) begin
      // with nothing handed over unretired, the youngest is the newest retired entry
      reference_thread th = model.thread[trigger_thread];
      longint          youngest = th.fetch_count - 1;
      longint          r = youngest - trigger_redirect_offset;
      backend_entry    e = backend[trigger_thread].find(r);
      redirect_current.thread    = trigger_thread;
      redirect_current.entry     = int'(r % QUEUE_ENTRIES);
      redirect_current.target    = code.starts[pick(0, code.starts.size() - 1)];
      redirect_current.taken     = chance(50);
      // The handle is tested on its own, because Verilator dereferenced
      // a null handle inside one && expression.
      if (e != null) begin
        if (!e.wrong && backend[trigger_thread].follow_program) begin
          redirect_current.target = e.next_pc;
          redirect_current.taken  = e.next_taken;
        end
      end
      redirect_current.violation = 1'b0;
      redirect_current.hold      = 1'b0;
      redirect_busy              = 1'b1;
      if (trigger_update) begin
        longint       u  = youngest - trigger_update_offset;
        backend_entry eu = backend[trigger_thread].find(u);
        update_current.thread    = trigger_thread;
        update_current.entry     = int'(u % QUEUE_ENTRIES);
        update_current.train     = 1'b0;
        if (eu != null) begin
          update_current.train  = trigger_update_train && !eu.unknown;
          update_current.branch = eu.branch;
        end
        update_current.violation = u > r || u < th.retire_count;
        update_current.hold      = 1'b0;
        update_busy              = 1'b1;
      end
      next_ready     = trigger_ready;
      ready_mode     = READY_HIGH;
      trigger_thread = -1;
      trigger_held   = 0;
      triggers_fired++;
    end

    if (!in_reset) begin
      bit sweep_ok = core_phase == PHASE_RUN;
      if (!redirect_busy && redirect_directed.size() > 0 && (sweep_ok || redirect_directed[0].hold) &&
          (!redirect_directed[0].together ||
           (!update_busy && update_directed.size() > 0 && update_directed[0].together))) begin
        redirect_current = redirect_directed.pop_front();
        redirect_busy    = 1'b1;
        if (redirect_current.together) begin
          update_current = update_directed.pop_front();
          update_busy    = 1'b1;
        end
      end
      if (!update_busy && update_directed.size() > 0 && !update_directed[0].together &&
          (sweep_ok || update_directed[0].hold)) begin
        update_current = update_directed.pop_front();
        update_busy    = 1'b1;
      end
      if (backend_on && sweep_ok) begin
        if (!redirect_busy) begin
          redirect_request_t r = backend_redirect(now);
          if (r.thread >= 0) begin
            redirect_current = r;
            redirect_busy    = 1'b1;
          end
        end
        if (!update_busy && (train_every || (update_ready === 1'b1 && !train_wait)) && now % update_period == 0) begin
          update_request_t u = backend_update(now);
          if (u.thread >= 0) begin
            update_current = u;
            update_busy    = 1'b1;
          end
        end
      end
    end else begin
      redirect_busy = redirect_busy && redirect_current.hold;
      update_busy   = update_busy && update_current.hold;
    end

    fetch_ready <= next_ready && core_rst_n === 1'b1;
    drive_redirect_fields();
    drive_update_fields();
  endtask

  // ==========================================================================
  // AXI domain
  // ==========================================================================
  task automatic axi_lose_inflight();
    if (write_state != ENGINE_IDLE) begin
      axi_lost[write_current.id] = 1'b1;
      axi_done[write_current.id] = 1'b1;
    end
    if (write_next_active) begin
      axi_lost[write_next.id] = 1'b1;
      axi_done[write_next.id] = 1'b1;
    end
    if (read_state != ENGINE_IDLE) begin
      axi_lost[read_current.id] = 1'b1;
      axi_done[read_current.id] = 1'b1;
    end
    write_state       = ENGINE_IDLE;
    write_next_active = 1'b0;
    read_state        = ENGINE_IDLE;
    write_out         = 1'b0;
    read_out          = 1'b0;
    prev_bvalid       = 1'b0;
    prev_rvalid       = 1'b0;
    write_waiting     = 0;
    read_waiting      = 0;
  endtask

  task automatic axi_check(longint now);
    bit aw_handshake = axi_awvalid && axi_awready;
    bit w_handshake  = axi_wvalid && axi_wready;
    bit b_handshake  = axi_bvalid && axi_bready;
    bit ar_handshake = axi_arvalid && axi_arready;
    bit r_handshake  = axi_rvalid && axi_rready;
    string err;

    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
      fail("unknown value on an AXI ready or valid output");
      return;
    end
    if (axi_bvalid && $isunknown(axi_bresp)) fail("unknown axi_bresp while axi_bvalid");
    if (axi_rvalid && $isunknown({axi_rdata, axi_rresp})) fail("unknown axi_rdata or axi_rresp while axi_rvalid");

    // ---------------------------------------------------------------- handshake rules
    if (axi_awready != axi_wready) fail("axi_awready and axi_wready differ");
    if (axi_awready && !(axi_awvalid && axi_wvalid)) fail("axi_awready high without both write valids");
    if (axi_awready && axi_bvalid) fail("write accepted while a write response is waiting");
    if (axi_arready && !axi_arvalid) fail("axi_arready high without axi_arvalid");
    if (axi_arready && axi_rvalid) fail("read accepted while a read response is waiting");
    if (prev_bvalid && !prev_bready && (!axi_bvalid || axi_bresp != prev_bresp))
      fail("write response changed before it was taken");
    if (prev_rvalid && !prev_rready && (!axi_rvalid || axi_rdata != prev_rdata || axi_rresp != prev_rresp))
      fail("read response changed before it was taken");
    if (axi_bvalid && !write_out) fail("axi_bvalid with no write accepted");
    if (axi_rvalid && !read_out) fail("axi_rvalid with no read accepted");
    if (axi_bvalid && axi_bresp != 2'b00 && axi_bresp != 2'b10) fail($sformatf("axi_bresp %0d", axi_bresp));
    if (axi_rvalid && axi_rresp != 2'b00 && axi_rresp != 2'b10) fail($sformatf("axi_rresp %0d", axi_rresp));

    // ---------------------------------------------------------------- acceptance and response time
    if (axi_awvalid && axi_wvalid && !aw_handshake && !axi_bvalid && !write_out) begin
      write_waiting++;
      if (write_waiting == AXI_ACCEPT) fail($sformatf("write to 0x%03h not accepted within %0d axi_clk cycles", axi_awaddr, AXI_ACCEPT));
    end else write_waiting = 0;
    if (axi_arvalid && !ar_handshake && !axi_rvalid && !read_out) begin
      read_waiting++;
      if (read_waiting == AXI_ACCEPT) fail($sformatf("read of 0x%03h not accepted within %0d axi_clk cycles", axi_araddr, AXI_ACCEPT));
    end else read_waiting = 0;
    if (write_out && !write_answered) begin
      if (axi_bvalid) write_answered = 1'b1;
      else if (axi_edges - write_out_axi >= AXI_RESPONSE) begin
        fail($sformatf("no write response %0d axi_clk cycles after the write to 0x%03h", AXI_RESPONSE, write_out_addr));
        write_answered = 1'b1;
      end
    end
    if (read_out && !read_answered) begin
      if (axi_rvalid) read_answered = 1'b1;
      else if (axi_edges - read_out_axi >= AXI_RESPONSE) begin
        fail($sformatf("no read response %0d axi_clk cycles after the read of 0x%03h", AXI_RESPONSE, read_out_addr));
        read_answered = 1'b1;
      end
    end

    // ---------------------------------------------------------------- transfers
    if (b_handshake && write_out) begin
      bit [1:0] want = model.expected_response(write_out_addr);
      foreach (enable_moving[t])
        if (enable_moving[t]) begin
          enable_moving[t] = 1'b0;
          enable_change[t] = now;
        end
      if (axi_bresp != want)
        fail($sformatf("write to 0x%03h answered %0d, expected %0d", write_out_addr, axi_bresp, want));
      if (axi_bresp == 2'b10) axi_errors_seen++;
      model.write_completed(now);
      write_out = 1'b0;
    end
    if (r_handshake && read_out) begin
      err = model.check_read(read_out_addr, axi_rdata, axi_rresp, read_out_edge, now);
      if (err != "") fail(err);
      if (axi_rresp == 2'b10) axi_errors_seen++;
      if (read_state == ENGINE_RESPONSE && read_current.check && axi_rdata != read_current.wanted)
        fail($sformatf("read of 0x%03h gave %0d, the test expects exactly %0d", read_out_addr, axi_rdata, read_current.wanted));
      if (read_state == ENGINE_RESPONSE) axi_result[read_current.id] = axi_rdata;
      read_out = 1'b0;
    end
    if (aw_handshake != w_handshake) fail("write address and write data accepted in different cycles");
    if (aw_handshake) begin
      if (axi_awaddr == REG_CONTROL && axi_wstrb[0]) begin
        control_change = now;
        foreach (enable_moving[t])
          if (axi_wdata[t] != model.control_value[t]) begin
            enable_moving[t] = 1'b1;
            enable_change[t] = now;
          end
      end
      model.write_accepted(axi_awaddr, axi_wdata, axi_wstrb, now);
      write_out      = 1'b1;
      write_out_addr = axi_awaddr;
      write_out_axi  = axi_edges;
      write_answered = 1'b0;
      axi_writes++;
    end
    if (trace && (ar_handshake || r_handshake || aw_handshake || b_handshake))
      $display("trace %0d axi aw %b %03h b %b ar %b %03h r %b %h core_rst_n %b", now, aw_handshake, axi_awaddr,
               b_handshake, ar_handshake, axi_araddr, r_handshake, axi_rdata, core_rst_n);
    if (ar_handshake) begin
      if (aw_handshake && axi_araddr == axi_awaddr) same_cycle_collisions++;
      if (write_out && !aw_handshake && (axi_araddr == write_out_addr ||
          (write_out_addr == REG_COUNTER_CLEAR && axi_araddr >= REG_COUNTERS)))
        overlap_reads++;
      // reads at the two edges before the synchronized reset still see the counts
      if (core_rst_n !== 1'b1 && core_phase == PHASE_RESET) begin
        if (now < core_seen_low + 2) early_reset_reads++;
        else reads_in_core_reset++;
      end
      read_out       = 1'b1;
      read_out_addr  = axi_araddr;
      read_out_edge  = now;
      read_out_axi   = axi_edges;
      read_answered  = 1'b0;
      axi_reads++;
    end

    prev_bvalid = axi_bvalid;
    prev_bready = axi_bready;
    prev_bresp  = axi_bresp;
    prev_rvalid = axi_rvalid;
    prev_rready = axi_rready;
    prev_rdata  = axi_rdata;
    prev_rresp  = axi_rresp;
  endtask

  task automatic axi_engines(bit aw_handshake, bit b_handshake, bit ar_handshake, bit r_handshake);
    // ---------------------------------------------------------------- write engine
    case (write_state)
      ENGINE_REQUEST:
        if (aw_handshake) begin
          write_state = ENGINE_RESPONSE;
          write_count = 0;
        end
      ENGINE_RESPONSE: begin
        if (aw_handshake && write_next_active) fail("second write accepted while a write response is waiting");
        if (b_handshake) begin
          axi_done[write_current.id] = 1'b1;
          if (write_next_active) begin
            write_current     = write_next;
            write_next_active = 1'b0;
            write_state       = ENGINE_REQUEST;
            write_count       = 1000;
          end else write_state = ENGINE_IDLE;
        end else if (write_current.overlap && !write_next_active && write_queue.size() > 0) begin
          write_next        = write_queue.pop_front();
          write_next_active = 1'b1;
        end
      end
      default: ;
    endcase
    if (write_state == ENGINE_IDLE && write_queue.size() > 0 &&
        (!write_queue[0].pair || (read_state == ENGINE_IDLE && read_queue.size() > 0 && read_queue[0].pair))) begin
      write_current = write_queue.pop_front();
      write_state   = ENGINE_REQUEST;
      write_count   = 0;
      if (write_current.pair) begin
        read_current = read_queue.pop_front();
        read_state   = ENGINE_REQUEST;
        read_count   = 0;
      end
    end

    // ---------------------------------------------------------------- read engine
    case (read_state)
      ENGINE_REQUEST:
        if (ar_handshake) begin
          read_state = ENGINE_RESPONSE;
          read_count = 0;
        end
      ENGINE_RESPONSE:
        if (r_handshake) begin
          axi_done[read_current.id] = 1'b1;
          read_state = ENGINE_IDLE;
        end
      default: ;
    endcase
    if (read_state == ENGINE_IDLE && read_queue.size() > 0 && !read_queue[0].pair) begin
      read_current = read_queue.pop_front();
      read_state   = ENGINE_REQUEST;
      read_count   = 0;
    end
    if (axi_background && read_state == ENGINE_IDLE && read_queue.size() == 0 && chance(axi_background_percent)) begin
      axi_command_t c;
      int           roll = pick(0, 99);
      c.id             = axi_next_id++;
      c.addr           = roll < 50 ? 12'h100 + 12'(pick(0, 15) * 4) : roll < 70 ? REG_STATUS :
                         roll < 80 ? 12'(pick(0, 3) * 4) : roll < 90 ? 12'(pick(0, 4095)) : REG_CONTROL;
      c.address_delay  = pick(0, 1);
      c.response_delay = pick(0, 2);
      c.pair           = 1'b0;
      c.check          = 1'b0;
      read_current     = c;
      read_state       = ENGINE_REQUEST;
      read_count       = 0;
    end
  endtask

  task automatic axi_drive();
    axi_command_t w;
    bit           present_write = 1'b0;
    if (write_state == ENGINE_REQUEST) begin
      w = write_current;
      axi_awvalid <= write_count >= w.address_delay;
      axi_wvalid  <= write_count >= w.data_delay;
      present_write = 1'b1;
    end else if (write_state == ENGINE_RESPONSE && write_next_active) begin
      w = write_next;
      axi_awvalid <= 1'b1;
      axi_wvalid  <= 1'b1;
      present_write = 1'b1;
    end else begin
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
    end
    if (present_write) begin
      axi_awaddr <= w.addr;
      axi_wdata  <= w.data;
      axi_wstrb  <= w.strobe;
    end else begin
      axi_awaddr <= 12'(pick(0, 4095));
      axi_wdata  <= 32'(random_word());
      axi_wstrb  <= 4'(pick(0, 15));
    end
    axi_bready <= write_state == ENGINE_RESPONSE && write_count >= write_current.response_delay;
    write_count++;

    if (read_state == ENGINE_REQUEST) begin
      axi_arvalid <= read_count >= read_current.address_delay;
      axi_araddr  <= read_current.addr;
    end else begin
      axi_arvalid <= 1'b0;
      axi_araddr  <= 12'(pick(0, 4095));
    end
    axi_rready <= read_state == ENGINE_RESPONSE && read_count >= read_current.response_delay;
    read_count++;
  endtask

  task automatic axi_cycle(longint now);
    bit aw_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    axi_edges++;
    if (in_test) return;
    if (axi_rst_n !== 1'b1) begin
      if (axi_phase != AXI_RESET) begin
        axi_phase    = AXI_RESET;
        axi_seen_low = axi_edges;
        axi_resets++;
        model.axi_reset(now);
        control_change = now;
        foreach (enable_change[t]) begin
          enable_change[t] = now;
          enable_moving[t] = 1'b0;
        end
        axi_lose_inflight();
      end
      if (axi_edges >= axi_seen_low + 2 &&
          (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
           axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
        fail("AXI ready and valid outputs must be low from the second axi_clk edge after axi_rst_n is seen low");
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_bready  <= 1'b0;
      axi_rready  <= 1'b0;
      return;
    end
    if (axi_phase == AXI_OFF) return;
    if (axi_phase == AXI_RESET) begin
      axi_phase   = AXI_RUN;
      axi_release = axi_edges;
    end

    aw_handshake = axi_awvalid && axi_awready === 1'b1;
    b_handshake  = axi_bvalid === 1'b1 && axi_bready;
    ar_handshake = axi_arvalid && axi_arready === 1'b1;
    r_handshake  = axi_rvalid === 1'b1 && axi_rready;
    axi_check(now);
    if (axi_edges - axi_release <= AXI_ACCEPT) axi_held_completed += int'(aw_handshake) + int'(ar_handshake);
    axi_engines(aw_handshake, b_handshake, ar_handshake, r_handshake);
    axi_drive();
  endtask

  // ==========================================================================
  // Clocked monitor and driver
  // ==========================================================================
  always @(posedge core_clk) begin : monitor
    automatic longint now = edge_count;
    core_cycle(now);
    if (axi_clk) axi_cycle(now);
    core_drive(now);
  end

  // ---------------------------------------------------------------- requesters at a reset pin
  // The requesters share the domain's reset, so they drop their valids and
  // fetch_ready as the pin falls, between clock edges.
  always @(negedge core_rst_n) begin : core_requesters_reset
    if (!in_test) begin
      fetch_ready    = 1'b0;
      redirect_valid = 1'b0;
      update_valid   = 1'b0;
    end
  end

  always @(negedge axi_rst_n) begin : axi_requesters_reset
    if (!in_test) begin
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready  = 1'b0;
      axi_rready  = 1'b0;
    end
  end

  // ---------------------------------------------------------------- outputs move on clock edges only
  // Each output may change only in the time step of a rising edge of its
  // own clock. The check waits 1 ps so that the edge time of the same step
  // is recorded whatever the order of the processes.
  realtime core_rise = -1.0;
  realtime axi_rise  = -1.0;

  always @(posedge core_clk) core_rise = $realtime;
  always @(posedge axi_clk) axi_rise = $realtime;

  function automatic bit outputs_judged();
    return !in_test && test_mode === 1'b0 && scan_en === 1'b0 && core_rise >= 0.0;
  endfunction

  always @(fetch_valid or fetch_thread or fetch_entry or fetch_start or fetch_target or
           fetch_slot_mask or fetch_taken or redirect_ready or update_ready) begin : core_output_edges
    automatic realtime changed = $realtime;
    #0.001;
    if (outputs_judged()) begin
      output_changes++;
      if (changed != core_rise)
        fail($sformatf("a core output changed at %0.3f ns, off the rising edge of core_clk at %0.3f ns (core_rst_n %b)",
                       changed, core_rise, core_rst_n));
    end
  end

  always @(axi_awready or axi_wready or axi_bvalid or axi_bresp or axi_arready or axi_rvalid or
           axi_rdata or axi_rresp) begin : axi_output_edges
    automatic realtime changed = $realtime;
    #0.001;
    if (outputs_judged()) begin
      output_changes++;
      if (changed != axi_rise)
        fail($sformatf("an AXI output changed at %0.3f ns, off the rising edge of axi_clk at %0.3f ns (axi_rst_n %b)",
                       changed, axi_rise, axi_rst_n));
    end
  end

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic after_edge();
    @(posedge core_clk);
    #(quarter_ns);
  endtask

  task automatic wait_tables();
    int guard = 0;
    while (core_phase != PHASE_RUN && guard < 400) begin
      cycles(1);
      guard++;
    end
    cycles(2);
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    cycles(10);
    after_edge();
    axi_rst_n = 1'b1;
    cycles(1);
    after_edge();
    core_rst_n = 1'b1;
    wait_tables();
  endtask

  // random phase after a rising edge
  task automatic random_phase(bit axi_side = 1'b0);
    if (axi_side) @(posedge axi_clk);
    else @(posedge core_clk);
    #(real'(pick(5, 95)) * (axi_side ? 2.0 : 1.0) * period_ns / 100.0);
  endtask

  task automatic assert_core_reset();
    random_phase();
    core_rst_n = 1'b0;
  endtask

  task automatic pulse_core_reset(int length);
    assert_core_reset();
    cycles(length);
    after_edge();
    core_rst_n = 1'b1;
  endtask

  task automatic align_axi();
    @(posedge axi_clk);
    #(quarter_ns);
  endtask

  task automatic quiet_core();
    backend_on = 1'b0;
    foreach (storm_percent[t]) storm_percent[t] = 0;
    trigger_thread = -1;
    wait_requests_sent();
    while (train_wait) cycles(1);
  endtask

  task automatic wait_taken(int t, int guard = 400);
    while (take_left[t] > 0 && guard > 0) begin
      cycles(1);
      guard--;
    end
  endtask

  function automatic int index_of(longint k);
    return int'(k % QUEUE_ENTRIES);
  endfunction

  task automatic wait_requests_sent();
    int guard = 0;
    while ((redirect_busy || update_busy || redirect_directed.size() > 0 || update_directed.size() > 0) && guard < 2000) begin
      cycles(1);
      guard++;
    end
  endtask

  task automatic send_redirect(int t, int entry, word_t target, bit taken = 1'b0,
                               bit violation = 1'b0, bit together = 1'b0, bit hold = 1'b0);
    redirect_request_t r;
    r.thread    = t;
    r.entry     = entry;
    r.target    = target;
    r.taken     = taken;
    r.violation = violation;
    r.together  = together;
    r.hold      = hold;
    redirect_directed.push_back(r);
  endtask

  task automatic send_update(int t, int entry, bit train = 1'b0, bit violation = 1'b0,
                             bit together = 1'b0, bit hold = 1'b0);
    update_request_t u;
    backend_entry    e = null;
    longint          k = model.thread[t].find(entry);
    if (k >= 0) e = backend[t].find(k);
    u.thread    = t;
    u.entry     = entry;
    u.train     = train && !(k >= 0 && model.thread[t].entries[entry].unknown);
    u.violation = violation;
    u.together  = together;
    u.hold      = hold;
    u.branch[0].valid = 1'b0;
    u.branch[1].valid = 1'b0;
    if (e != null) u.branch = e.branch;
    update_directed.push_back(u);
  endtask

  task automatic send_update_branch(int t, int entry, branch_t b0, branch_t b1);
    update_request_t u;
    u.thread    = t;
    u.entry     = entry;
    u.train     = !model.thread[t].entries[entry].unknown;
    u.violation = 1'b0;
    u.together  = 1'b0;
    u.hold      = 1'b0;
    u.branch[0] = b0;
    u.branch[1] = b1;
    update_directed.push_back(u);
  endtask

  // A redirect to the path the back end resolved after entry k, or home
  // where the back end does not know it.
  task automatic send_resolved_redirect(int t, longint k, bit together = 1'b0);
    backend_entry e = backend[t].find(k);
    word_t        target = code.home;
    bit           taken  = 1'b0;
    if (e != null) begin
      if (!e.wrong && backend[t].follow_program) begin
        target = e.next_pc;
        taken  = e.next_taken;
      end
    end
    send_redirect(t, index_of(k), target, taken, 1'b0, together);
  endtask

  task automatic start_thread(int t, int entry, word_t target);
    send_redirect(t, entry, target);
    wait_requests_sent();
  endtask

  task automatic start_all(bit all_threads = 1'b1);
    for (int t = 0; t < THREADS; t++)
      if ((all_threads || t == 0) && !model.thread[t].active)
        send_redirect(t, pick(0, 63), code.starts[t % code.starts.size()]);
    wait_requests_sent();
  endtask

  function automatic int next_id();
    return axi_next_id++;
  endfunction

  task automatic axi_wait(int id, int limit = 400);
    int guard = 0;
    while (!axi_done.exists(id) && guard < limit) begin
      cycles(1);
      guard++;
    end
    if (!axi_done.exists(id)) fail($sformatf("AXI command %0d never completed", id));
  endtask

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe = 4'hF,
                           bit wait_done = 1'b1, int address_delay = 0, int data_delay = 0,
                           int response_delay = 0, bit overlap = 1'b0, bit pair = 1'b0);
    axi_command_t c;
    c.id             = next_id();
    c.addr           = addr;
    c.data           = data;
    c.strobe         = strobe;
    c.address_delay  = address_delay;
    c.data_delay     = data_delay;
    c.response_delay = response_delay;
    c.pair           = pair;
    c.overlap        = overlap;
    c.check          = 1'b0;
    c.wanted         = '0;
    write_queue.push_back(c);
    if (wait_done) axi_wait(c.id);
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data, input bit wait_done = 1'b1,
                          input bit check = 1'b0, input bit [31:0] wanted = '0,
                          input int response_delay = 0, input bit pair = 1'b0);
    axi_command_t c;
    c.id             = next_id();
    c.addr           = addr;
    c.data           = '0;
    c.strobe         = '0;
    c.address_delay  = 0;
    c.data_delay     = 0;
    c.response_delay = response_delay;
    c.pair           = pair;
    c.overlap        = 1'b0;
    c.check          = check;
    c.wanted         = wanted;
    read_queue.push_back(c);
    data = '0;
    if (wait_done) begin
      axi_wait(c.id);
      if (axi_result.exists(c.id)) data = axi_result[c.id];
    end
  endtask

  task automatic read_all_registers();
    bit [31:0] data;
    axi_read(REG_ID, data);
    axi_read(REG_CONTROL, data);
    axi_read(REG_STATUS, data);
    for (int i = 0; i < 16; i++) axi_read(12'h100 + 12'(i * 4), data);
  endtask

  task automatic drain();
    foreach (storm_percent[t]) storm_percent[t] = 0;
    trigger_thread = -1;
    ready_mode = READY_HIGH;
    foreach (retire_enable[t]) retire_enable[t] = 1'b1;
    wait_requests_sent();
    axi_write(REG_CONTROL, 32'h0);
    cycles(250);
  endtask

  task automatic finish_run();
    drain();
    axi_background = 1'b0;
    cycles(20);
    read_all_registers();
    cycles(10);
    require(handovers > 0, "an entry handed over");
    require(axi_reads > 0, "an AXI read");
    $display("statistics: presented %0d handed over %0d redirects %0d updates %0d trainings %0d violations %0d",
             presented_total, handovers, redirects_applied, updates_applied, trainings, violations_seen);
    $display("statistics: bounds met %0d loop checks %0d withdrawals %0d axi reads %0d writes %0d",
             bounds_met, loop_checks, withdrawals, axi_reads, axi_writes);
    $display("statistics: stack pushes %0d pops %0d push wraps %0d pop wraps %0d adopted %0d loosely checked %0d table allocations %0d victim %0d",
             model.ras_pushes, model.ras_pops, model.ras_push_wraps, model.ras_pop_wraps,
             model.ras_adopted, model.ras_loose, model.tables.allocations, model.tables.victim_allocations);
    $display("statistics: squashed-prediction searches given up %0d, pops of never-pushed entries %0d, unchecked entries %0d",
             model.speculation_overflows, model.ras_undefined, model.unchecked_entries);
    $display("statistics: taken branches trained by kind %0d %0d %0d %0d, program call depth %0d",
             trained_kinds[0], trained_kinds[1], trained_kinds[2], trained_kinds[3], backend[0].deepest_stack);
    $display("statistics: taken blocks %0d mispredicts %0d %0d %0d %0d",
             model.taken_blocks, backend[0].mispredicts, backend[1].mispredicts, backend[2].mispredicts, backend[3].mispredicts);
    $display("statistics: re-presented after a violating redirect %0d, redirects and updates at their own hand-over %0d %0d",
             represented, own_handover_redirects, own_handover_updates);
    $display("statistics: training write slots at u4 alone %0d, latest write slot u%0d, reads in core reset %0d before it takes effect %0d, reads before a write response %0d",
             exact_write_slots, longest_write_slot, reads_in_core_reset, early_reset_reads, overlap_reads);
    $display("statistics: output changes checked against their clock edge %0d, reset pins dropped off the edge with outputs high %0d",
             output_changes, off_edge_falls);
    $display("statistics: redirects at the newest retired entry %0d, restarts before any retire %0d",
             model.newest_retired_redirects, model.restarts);
    $display("statistics: hand-over gaps checked against the progress bound %0d, longest %0d cycles",
             progress_windows, longest_progress);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d checks failed in test %s", errors, test_name);
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Programs
  // ==========================================================================
  localparam word_t REGION_MAIN    = 46'h0000_0000_4000;
  localparam word_t REGION_SECOND  = 46'h0000_0012_8000;
  localparam word_t REGION_FAR     = 46'h1540_0003_0000;
  localparam word_t REGION_CROWDED = 46'h0000_0080_0000;
  localparam word_t REGION_HIGH    = 46'h0000_7FFF_F800;

  task automatic build_program(bit crowded = 1'b0);
    code.home = REGION_MAIN;
    code.add_region(REGION_MAIN, 96, REGION_FAR);
    code.add_region(REGION_SECOND, 60, REGION_FAR);
    code.add_region(REGION_FAR, 24, REGION_MAIN);
    // every BTB tag bit set, in sets that the main region also fills
    code.add_region(REGION_HIGH, 48, REGION_MAIN);
    if (crowded) begin
      // eight blocks in one BTB set with different tags, chained by jumps
      for (int k = 0; k < 8; k++) begin
        word_t block = REGION_CROWDED + word_t'(k * 46'h800);
        word_t next  = k == 7 ? REGION_CROWDED : REGION_CROWDED + word_t'((k + 1) * 46'h800);
        code.add_empty(block);
        code.add_branch(block, 3'(k % 4), BRANCH_CONDITIONAL, block + 46'd6, ALTERNATE);
        code.add_branch(block, 3'd6, BRANCH_JUMP, next);
      end
      code.starts.push_back(REGION_CROWDED);
    end
  endtask

  // A recursive function deeper than the return stack, and a return with
  // nothing on the program's own stack.
  task automatic build_recursion(word_t base, int depth);
    word_t main_block = base;
    word_t function_block = base + 46'h40;
    word_t leaf_block = base + 46'h80;
    word_t underflow_block = base + 46'hC0;
    code.add_empty(main_block);
    code.add_branch(main_block, 3'd1, BRANCH_CALL, function_block);
    code.add_branch(main_block, 3'd2, BRANCH_CONDITIONAL, underflow_block, ALTERNATE);
    code.add_branch(main_block, 3'd3, BRANCH_JUMP, main_block);
    code.add_empty(function_block);
    code.add_branch(function_block, 3'd0, BRANCH_CONDITIONAL, leaf_block, LOOP_EXIT, depth);
    code.add_branch(function_block, 3'd1, BRANCH_CALL, function_block);
    code.add_branch(function_block, 3'd2, BRANCH_RETURN, '0);
    code.add_empty(leaf_block);
    code.add_branch(leaf_block, 3'd4, BRANCH_RETURN, '0);
    code.add_empty(underflow_block);
    code.add_branch(underflow_block, 3'd5, BRANCH_RETURN, '0);
    code.starts.push_back(main_block);
  endtask

  task automatic run_traffic(int n, int ready = 100);
    ready_mode    = ready >= 100 ? READY_HIGH : READY_RANDOM;
    ready_percent = ready;
    cycles(n);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_workload();
    real pct;
    build_program();
    power_on();
    backend_on     = 1'b1;
    latency_min    = 1;
    latency_max    = 3;
    train_percent  = 40;
    axi_background = 1'b1;
    axi_background_percent = 3;
    start_all();
    // the tables learn the program first, then every prediction is accepted
    run_traffic(2500);
    foreach (backend[t]) backend[t].accept_all();
    train_interval = 32;
    run_traffic(300);
    begin
      int redirects_before = redirects_applied;
      measuring = 1'b1;
      cycles(16000);
      measuring = 1'b0;
      if (redirects_applied != redirects_before) fail("redirects in the measurement window");
    end
    pct = 100.0 * real'(window_handovers) / real'(window_cycles - 2 * window_trainings);
    $display("workload window: %0d cycles, %0d blocks handed over, %0d training updates",
             window_cycles, window_handovers, window_trainings);
    $display("FIGURE throughput_pct %0.2f", pct);
    require(window_trainings > 100, "training updates in the measurement window");
    if (pct < 98.0) fail($sformatf("throughput %0.2f%% is below the 98%% limit", pct));
    finish_run();
  endtask

  // One thread is redirected once, and the others in turn in every cycle
  // after it, 24 times or just once. A training update placed a few cycles
  // earlier puts its write slot near the first thread's r2, so that
  // restored threads queue up. They are served in handshake order, and the
  // first thread still meets its bound while newer restored threads arrive
  // or after they stop.
  task automatic storm_with_training();
    for (int round = 0; round < 4 * THREADS; round++) begin
      int first   = round % THREADS;
      int trained = (first + 2) % THREADS;
      int storm   = round < 2 * THREADS ? 24 : 1;
      int earlier = bounds_met;
      quiet_core();
      ready_mode = READY_HIGH;
      cycles(40);
      // keep a few handed-over entries, well clear of the limit of 62
      for (int t = 0; t < THREADS; t++)
        if (model.thread[t].unretired() > 6) send_update(t, index_of(model.thread[t].fetch_count - 7));
      wait_requests_sent();
      for (int t = 0; t < THREADS; t++)
        require(model.thread[t].unretired() >= 4, $sformatf("handed-over entries of thread %0d before the storm", t));
      after_edge();
      send_update(trained, index_of(model.thread[trained].retire_count), 1'b1);
      cycles(round % (2 * THREADS));
      after_edge();
      send_resolved_redirect(first, model.thread[first].fetch_count - 1);
      for (int i = 0; i < storm; i++) begin
        int t = (first + 1 + i % 3) % THREADS;
        send_resolved_redirect(t, model.thread[t].fetch_count - 1);
      end
      wait_requests_sent();
      cycles(20);
      require(bounds_met >= earlier + (storm > 1 ? 4 : 2), "bounds of the first thread and of the last redirect of every other thread");
      backend_on = 1'b1;
      cycles(60);
    end
  endtask

  task automatic test_redirect_storm(bit all_threads);
    build_program();
    power_on();
    backend_on    = 1'b1;
    train_percent = 25;
    axi_background = 1'b1;
    start_all();
    if (all_threads) foreach (storm_percent[t]) storm_percent[t] = 6;
    else storm_percent[0] = 14;
    run_traffic(3500, all_threads ? 65 : 85);
    if (all_threads) storm_with_training();
    run_traffic(3500, 100);
    require(model.events(2, 0) > 150, "redirects of thread 0");
    if (all_threads) require(redirects_applied > 500, "redirects on every thread");
    require(bounds_met > 50, "redirect bounds checked");
    finish_run();
  endtask

  // Counter walks. Every step trains from an entry at the walk block with
  // zero history and then restarts the thread there, so that the next
  // prediction reads the same counter from the newest tables. Entry x is a
  // handed-over entry of thread 0 with zero history.
  task automatic walk_counter(inout longint x, input word_t block, input int position, input int slot_number,
                              input bit steps[$]);
    branch_t walk;
    branch_t none;
    walk.valid  = 1'b1;
    walk.slot   = 3'(slot_number);
    walk.kind   = BRANCH_CONDITIONAL;
    walk.target = block + 46'h1C4;
    none.valid  = 1'b0;
    none.slot   = 3'(7 - slot_number);
    none.kind   = BRANCH_CONDITIONAL;
    none.taken  = 1'b0;
    none.target = '0;
    for (int i = 0; i <= steps.size() + 1; i++) begin
      entry_t e = model.thread[0].entries[index_of(x)];
      if (model.thread[0].find(index_of(x)) != x || e.hist != '0) begin
        fail($sformatf("counter walk at %h lost its entry at step %0d", block, i));
        return;
      end
      send_redirect(0, index_of(x), block, 1'b0);
      wait_requests_sent();
      cycles(14);
      if (i > 0 && i <= steps.size()) begin
        walk.taken = steps[i - 1];
        if (position == 0) send_update_branch(0, index_of(x), walk, none);
        else send_update_branch(0, index_of(x), none, walk);
        wait_requests_sent();
        while (train_wait) cycles(1);
      end
      x++;
    end
  endtask

  task automatic counter_walk();
    localparam word_t WALK_BLOCK = 46'h0000_0A5A_5A40;
    longint x;
    backend[0].follow_program = 1'b0;
    quiet_core();
    ready_mode = READY_HIGH;
    start_thread(0, 5, WALK_BLOCK);
    cycles(14);
    x = model.thread[0].retire_count;
    // both ends and back
    walk_counter(x, WALK_BLOCK, 0, 3, '{1, 0, 0, 0, 1, 1, 1, 1, 0, 0, 1, 0});
    // up once and down once at every slot of both branch positions
    for (int position = 0; position < 2; position++)
      for (int s = 0; s < SLOTS; s++)
        walk_counter(x, WALK_BLOCK + word_t'(8 * (1 + position * SLOTS + s)), position, s, '{1, 0});
    send_redirect(0, index_of(model.thread[0].fetch_count - 1), code.starts[0]);
    wait_requests_sent();
    backend[0].follow_program = 1'b1;
    backend_on = 1'b1;
  endtask

  task automatic test_updates();
    build_program(1'b1);
    power_on();
    backend_on    = 1'b1;
    train_percent = 70;
    latency_min   = 1;
    latency_max   = 6;
    counter_walk();
    start_all();
    run_traffic(9000, 92);
    require(trainings > 300, "training updates");
    require(two_branch_trainings > 20, "training updates with two branches");
    require(model.tables.victim_allocations > 0, "allocations by the victim counter");
    require(model.tables.rewrites > 0, "rewrites of a matching way");
    trained_throughput();
    finish_run();
  endtask

  // Every block is trained as it is handed over, one training update each,
  // with four threads and the fetch unit always ready. Updates and blocks
  // overlap at one of each every three cycles.
  task automatic trained_throughput();
    real    pct;
    longint blocks;
    longint updates;
    longint span;

    begin_case("trained_throughput");
    quiet_core();
    axi_write(REG_CONTROL, 32'h0000_000F);
    foreach (backend[t]) backend[t].accept_all();
    foreach (retire_enable[t]) retire_enable[t] = 1'b1;
    start_all();
    ready_mode  = READY_HIGH;
    latency_min = 0;
    latency_max = 0;
    train_every = 1'b1;
    backend_on  = 1'b1;
    cycles(1000);
    window_handovers = 0;
    window_trainings = 0;
    window_cycles    = 0;
    measuring = 1'b1;
    cycles(3000);
    measuring = 1'b0;
    blocks  = window_handovers;
    updates = window_trainings;
    span    = window_cycles;
    pct = 100.0 * real'(blocks) / real'(span - 2 * updates);
    $display("trained_throughput window: %0d cycles, %0d blocks handed over, %0d training updates",
             span, blocks, updates);
    $display("FIGURE throughput_trained_pct %0.2f", pct);
    require(updates > span / 4, "training updates in the trained throughput window");
    if (pct < 98.0) fail($sformatf("trained throughput %0.2f%% is below the 98%% limit", pct));
    train_every = 1'b0;
    latency_min = 1;
    latency_max = 6;
  endtask

  // ---------------------------------------------------------------- collisions
  task automatic collide_redirect_and_fetch();
    for (int i = 0; i < 8; i++) begin
      int t = i % THREADS;
      ready_mode = READY_LOW;
      trigger_ready = 1'b1;
      trigger_update = 1'b0;
      trigger_thread = t;
      cycles(40);
      ready_mode = READY_HIGH;
      trigger_thread = -1;
      cycles(30);
    end
    require(redirect_fetch_collisions >= 6, "redirect and hand-over of one thread in one cycle");
  endtask

  task automatic collide_redirect_and_update();
    // The update names an entry below, at or past the redirected one. The
    // last case is flushed by the redirect in the same cycle, a violation.
    for (int i = 0; i < 12; i++) begin
      int t = i % THREADS;
      // a few handed-over entries to name, with the retire stopped
      backend_on = 1'b0;
      wait_requests_sent();
      cycles(16);
      ready_mode = READY_LOW;
      trigger_ready = 1'b1;
      trigger_update = 1'b1;
      trigger_update_train = i % 3 == 1;
      trigger_update_offset = i % 3 == 0 ? 2 : 0;
      trigger_redirect_offset = i % 3 == 2 ? 2 : 0;
      trigger_thread = t;
      backend_on = 1'b0;
      cycles(40);
      ready_mode = READY_HIGH;
      trigger_thread = -1;
      trigger_update = 1'b0;
      trigger_redirect_offset = 0;
      backend_on = 1'b1;
      cycles(60);
    end
    require(redirect_update_collisions >= 10, "redirect and update of one thread in one cycle");
    require(redirect_training_collisions >= 3, "redirect and training update of one thread in one cycle");
  endtask

  task automatic collide_update_after_flush();
    for (int i = 0; i < 4; i++) begin
      int     t = i;
      longint youngest;
      backend_on = 1'b0;
      wait_requests_sent();
      cycles(5);
      youngest = model.thread[t].fetch_count - 1;
      if (youngest - 1 >= model.thread[t].retire_count) begin
        backend_entry e = backend[t].find(youngest - 1);
        send_redirect(t, int'((youngest - 1) % QUEUE_ENTRIES), e != null ? e.next_pc : code.home, 1'b0);
        wait_requests_sent();
        send_update(t, int'(youngest % QUEUE_ENTRIES), i[0], 1'b1);
        wait_requests_sent();
      end
      backend_on = 1'b1;
      cycles(50);
    end
  endtask

  task automatic collide_unhanded_entries();
    bit [31:0] data;
    backend_on = 1'b0;
    wait_requests_sent();
    ready_mode = READY_LOW;
    cycles(4);
    for (int t = 0; t < THREADS; t++)
      if (model.thread[t].unretired() > 0) send_update(t, int'((model.thread[t].fetch_count - 1) % QUEUE_ENTRIES));
    wait_requests_sent();
    cycles(2);
    // Nothing is left between the retire and fetch pointers, so every entry
    // is a violation for an update. A redirect may still name the newest
    // retired entry, so the one before it is used.
    for (int t = 0; t < THREADS; t++) begin
      reference_thread th = model.thread[t];
      send_redirect(t, int'((th.fetch_count + 3) % QUEUE_ENTRIES), code.home, 1'b0, 1'b1);
      wait_requests_sent();
      send_update(t, int'((th.fetch_count + 9) % QUEUE_ENTRIES), t[0], 1'b1);
      wait_requests_sent();
      send_redirect(t, int'((th.retire_count + QUEUE_ENTRIES - 2) % QUEUE_ENTRIES), code.home, 1'b1, 1'b1);
      wait_requests_sent();
      send_update(t, int'((th.retire_count + QUEUE_ENTRIES - 1) % QUEUE_ENTRIES), 1'b1, 1'b1);
      wait_requests_sent();
    end
    cycles(10);
    axi_read(REG_STATUS, data);
    require(data[11:4] == 8'hFF, "error bits of every thread set");
    // clear with strobes one byte at a time
    axi_write(REG_STATUS, 32'h0000_0F00, 4'b0001);
    axi_read(REG_STATUS, data);
    axi_write(REG_STATUS, 32'h0000_00F0, 4'b0010);
    axi_read(REG_STATUS, data);
    axi_write(REG_STATUS, 32'h0000_0050, 4'b0001);
    axi_read(REG_STATUS, data);
    axi_write(REG_STATUS, 32'h0000_0FF0, 4'b0011);
    axi_read(REG_STATUS, data);
    ready_mode = READY_HIGH;
    backend_on = 1'b1;
  endtask

  task automatic collide_axi_write_and_read();
    bit [31:0] data;
    // same register in the same cycle: the read returns the old value
    axi_write(REG_CONTROL, 32'h0000_000B, 4'hF, 1'b0, 0, 0, 0, 1'b0, 1'b1);
    axi_read(REG_CONTROL, data, 1'b1, 1'b0, '0, 0, 1'b1);
    axi_read(REG_CONTROL, data);
    axi_write(REG_CONTROL, 32'h0000_000F, 4'hF, 1'b0, 0, 0, 0, 1'b0, 1'b1);
    axi_read(REG_CONTROL, data, 1'b1, 1'b0, '0, 0, 1'b1);
    axi_write(REG_STATUS, 32'h0000_0FF0, 4'hF, 1'b0, 0, 0, 0, 1'b0, 1'b1);
    axi_read(REG_STATUS, data, 1'b1, 1'b0, '0, 0, 1'b1);
    axi_write(REG_COUNTER_CLEAR, 32'h1, 4'hF, 1'b0, 0, 0, 0, 1'b0, 1'b1);
    axi_read(12'h104, data, 1'b1, 1'b0, '0, 0, 1'b1);
    axi_write(REG_COUNTER_CLEAR, 32'h1, 4'hF, 1'b0, 0, 0, 0, 1'b0, 1'b1);
    axi_read(REG_COUNTER_CLEAR, data, 1'b1, 1'b0, '0, 0, 1'b1);
    axi_write(REG_ID, 32'hFFFF_FFFF, 4'hF, 1'b0, 0, 0, 0, 1'b0, 1'b1);
    axi_read(REG_ID, data, 1'b1, 1'b0, '0, 0, 1'b1);
    cycles(20);
    require(same_cycle_collisions >= 4, "AXI write and read of one register in one cycle");
  endtask

  task automatic axi_read_before_write_response();
    bit [31:0] data;
    int        earlier = overlap_reads;
    for (int i = 0; i < 9; i++) begin
      int        id;
      bit [11:0] write_addr = i % 3 == 0 ? REG_CONTROL : i % 3 == 1 ? REG_STATUS : REG_COUNTER_CLEAR;
      bit [11:0] read_addr  = i % 3 == 2 ? 12'h100 + 12'(pick(0, 15) * 4) : write_addr;
      bit [31:0] value      = i % 3 == 0 ? (i[1] ? 32'h0000_000B : 32'h0000_000F) : i % 3 == 1 ? 32'h0000_0FF0 : 32'h1;
      int        guard      = 0;
      // the response is held back while the read goes through
      id = axi_next_id;
      axi_write(write_addr, value, 4'hF, 1'b0, 0, 0, 6);
      while (!(write_state == ENGINE_RESPONSE && write_current.id == id) && guard < 100) begin
        cycles(1);
        guard++;
      end
      cycles(i % 4);
      axi_read(read_addr, data);
      axi_wait(id);
    end
    axi_write(REG_CONTROL, 32'h0000_000F);
    require(overlap_reads >= earlier + 6, "reads accepted between a write to their register and its response");
  endtask

  // training update behind a run of redirects
  task automatic model_update_redirect_run();
    longint oldest[2];
    int     earlier = bounds_met;
    quiet_core();
    axi_write(REG_CONTROL, 32'h0000_0003);
    ready_mode = READY_HIGH;
    cycles(60);
    for (int t = 0; t < 2; t++) oldest[t] = model.thread[t].retire_count;
    require(model.thread[0].unretired() >= 3 && model.thread[1].unretired() >= 2,
            "handed-over entries of threads 0 and 1 before the redirect run");
    after_edge();
    send_resolved_redirect(1, oldest[1], 1'b1);
    send_update(0, index_of(oldest[0]), 1'b1, 1'b0, 1'b1);
    send_resolved_redirect(0, oldest[0] + 1);
    send_resolved_redirect(1, oldest[1]);
    send_resolved_redirect(0, oldest[0] + 1);
    send_resolved_redirect(1, oldest[1]);
    wait_requests_sent();
    cycles(40);
    require(!train_wait, "update_ready back after the redirect run");
    require(bounds_met >= earlier + 2, "first new entries of the last redirects of threads 0 and 1 presented");
    // The read slot waits for the threads restored by the last redirect in
    // u4, and each of those is served in time for its first entry by r6.
    $display("model_update_redirect_run: write slot at u%0d", write_slot_delay);
    if (write_slot_delay > 4 + 6 + 3)
      fail($sformatf("model_update_redirect_run: write slot at u%0d, later than the restored threads of the last redirect allow", write_slot_delay));
    axi_write(REG_CONTROL, 32'h0000_000F);
    backend_on = 1'b1;
    cycles(100);
  endtask

  // A redirect and a training update of thread 0 in one cycle, with the
  // thread disabled around r1 and r2. The write is placed at several offsets
  // because the enable crosses from the AXI domain.
  task automatic model_update_after_reenable();
    for (int offset = 0; offset < 8; offset++) begin
      longint r;
      int     guard = 0;
      quiet_core();
      ready_mode = READY_HIGH;
      cycles(20);
      ready_mode = READY_LOW;
      cycles(2);
      if (model.thread[0].unretired() == 0) begin
        foreach (take_left[t]) take_left[t] = t == 0 ? 1 : -1;
        ready_mode = READY_SELECT;
        wait_taken(0);
        ready_mode = READY_LOW;
      end
      if (model.thread[0].unretired() > 1) begin
        send_update(0, index_of(model.thread[0].fetch_count - 2));
        wait_requests_sent();
      end
      require(model.thread[0].unretired() == 1, "thread 0 holding one handed-over entry");
      r = model.thread[0].fetch_count - 1;
      align_axi();
      axi_write(REG_CONTROL, 32'h0000_000E, 4'hF, 1'b0);
      axi_write(REG_CONTROL, 32'h0000_000F, 4'hF, 1'b0);
      cycles(offset);
      after_edge();
      send_resolved_redirect(0, r, 1'b1);
      send_update(0, index_of(r), 1'b1, 1'b0, 1'b1);
      ready_mode = READY_HIGH;
      wait_requests_sent();
      while (write_queue.size() > 0 || write_state != ENGINE_IDLE) cycles(1);
      cycles(60);
      require(!train_wait, "update_ready back after the redirect and training update");
      require(model.thread[0].fetch_count > r + 1, "thread 0 predicted again once enabled");
    end
    foreach (take_left[t]) take_left[t] = -1;
    backend_on = 1'b1;
  endtask

  // redirect naming its own hand-over
  task automatic model_redirect_at_own_handover();
    int earlier  = own_handover_redirects;
    int earlier2 = own_handover_updates;
    for (int i = 0; i < 8; i++) begin
      ready_mode = READY_LOW;
      trigger_ready = 1'b1;
      trigger_update = i % 2 == 1;
      trigger_update_train = 1'b0;
      trigger_update_offset = -1;
      trigger_redirect_offset = -1;
      trigger_thread = i % THREADS;
      backend_on = 1'b0;
      cycles(40);
      ready_mode = READY_HIGH;
      trigger_thread = -1;
      trigger_update = 1'b0;
      trigger_update_offset = 0;
      trigger_redirect_offset = 0;
      backend_on = 1'b1;
      cycles(40);
    end
    require(own_handover_redirects >= earlier + 6, "redirects naming the entry handed over in their own cycle");
    require(own_handover_updates >= earlier2 + 3, "updates naming the entry handed over in their own cycle");
  endtask

  task automatic test_collisions();
    build_program();
    power_on();
    backend_on = 1'b1;
    train_percent = 30;
    start_all();
    run_traffic(600);
    collide_redirect_and_fetch();
    collide_redirect_and_update();
    collide_update_after_flush();
    collide_unhanded_entries();
    collide_axi_write_and_read();
    axi_read_before_write_response();
    model_update_redirect_run();
    model_update_after_reenable();
    model_redirect_at_own_handover();
    run_traffic(800, 80);
    require(violations_seen >= 10, "protocol violations");
    finish_run();
  endtask

  // ---------------------------------------------------------------- resets
  task automatic core_reset_at_random_phase();
    bit [31:0] data;
    for (int round = 0; round < 2; round++) begin
      // registers read while the core is in reset, requests held through it
      assert_core_reset();
      cycles(8);
      axi_background = 1'b0;
      axi_read(12'h104, data);
      axi_read(REG_STATUS, data);
      axi_write(REG_CONTROL, 32'h0000_000F);
      axi_read(12'h100 + 12'(pick(0, 15) * 4), data);
      cycles(4);
      send_redirect(round == 0 ? 1 : 2, round == 0 ? 40 : 63, code.starts[1], 1'b0, 1'b0, 1'b0, 1'b1);
      send_update(3, 7, 1'b0, 1'b1, 1'b0, 1'b1);
      after_edge();
      core_rst_n = 1'b1;
      axi_background = 1'b1;
      wait_tables();
      wait_requests_sent();
      cycles(40);
      start_all();
      run_traffic(800 + round * 400, 90);
    end
  endtask

  // The reset pin falls in the core cycle before the read's address
  // handshake, at every offset from the queued read, so that some address
  // handshakes land on the first edge of the reset.
  task automatic counter_read_at_core_reset();
    bit [31:0] data;
    int        earlier = reads_in_core_reset;
    int        first   = early_reset_reads;
    for (int lag = 0; lag < 6; lag++) begin
      bit [11:0] addr = lag[0] ? REG_STATUS : 12'h104 + 12'(pick(0, 3) * 16);
      axi_background = 1'b0;
      run_traffic(150, 90);
      while (read_state != ENGINE_IDLE || read_queue.size() > 0) cycles(1);
      align_axi();
      axi_read(addr, data, 1'b0);
      cycles(lag);
      assert_core_reset();
      axi_read(REG_STATUS, data, 1'b0);
      for (int i = 0; i < 3; i++) axi_read(12'h100 + 12'(pick(0, 15) * 4), data, 1'b0);
      axi_read(addr, data);
      cycles(4);
      after_edge();
      core_rst_n = 1'b1;
      axi_background = 1'b1;
      wait_tables();
      start_all();
    end
    require(reads_in_core_reset >= earlier + 20, "counter and STATUS reads accepted in core reset");
    require(early_reset_reads > first, "a read accepted in the two edges before the synchronized core reset");
  endtask

  task automatic core_reset_after_redirect();
    for (int lag = 0; lag < 4; lag++) begin
      int t = lag;
      run_traffic(120, 90);
      quiet_core();
      if (model.thread[t].unretired() > 0) begin
        send_resolved_redirect(t, model.thread[t].fetch_count - 1);
        wait_requests_sent();
      end
      cycles(lag);
      pulse_core_reset(3);
      backend_on = 1'b1;
      wait_tables();
      // every thread stays idle until its first redirect
      cycles(40);
      start_all();
    end
  endtask

  // Scan shift leaves the state undefined, so functional operation starts
  // from both resets with test_mode already low for two cycles of each clock.
  task automatic return_from_test();
    quiet_core();
    axi_background = 1'b0;
    wait_requests_sent();
    after_edge();
    in_test   = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    // the reset that follows starts from scan state, as at power-on
    core_phase = PHASE_OFF;
    for (int i = 0; i < 120; i++) begin
      scan_in = SCAN_CHAINS'(random_word());
      after_edge();
    end
    scan_en    = 1'b0;
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    cycles(1);
    after_edge();
    test_mode = 1'b0;
    in_test   = 1'b0;
    cycles(10);
    after_edge();
    axi_rst_n = 1'b1;
    cycles(1);
    after_edge();
    core_rst_n = 1'b1;
    wait_tables();
    backend_on = 1'b1;
    axi_background = 1'b1;
    start_all();
    run_traffic(600, 90);
  endtask

  // The pin falls 30% into a core_clk period with the ready outputs high and
  // an entry presented. The monitors then see every output hold until the
  // clock edges, and redirect_ready still high at the two edges before the
  // synchronized reset.
  task automatic sync_reset_outputs_core();
    begin_case("sync_reset_outputs_core");
    for (int round = 0; round < 3; round++) begin
      int guard = 0;
      bit ready = 1'b0;
      run_traffic(200 + round * 50);
      while (!ready && guard < 400) begin
        @(posedge core_clk);
        #(0.3 * period_ns);
        ready = fetch_valid === 1'b1 && redirect_ready === 1'b1 && update_ready === 1'b1 && !train_wait;
        guard++;
      end
      require(ready, "core outputs high before the reset pin falls");
      if (ready) off_edge_falls++;
      core_rst_n = 1'b0;
      cycles(4 + round);
      after_edge();
      core_rst_n = 1'b1;
      wait_tables();
      start_all();
    end
  endtask

  task automatic test_reset_core();
    build_program();
    power_on();
    backend_on = 1'b1;
    axi_background = 1'b1;
    axi_background_percent = 20;
    start_all();
    run_traffic(1200, 90);
    core_reset_at_random_phase();
    counter_read_at_core_reset();
    core_reset_after_redirect();
    sync_reset_outputs_core();
    return_from_test();
    require(core_resets >= 10, "core resets in mid-traffic");
    require(held_accepted >= 4, "requests held from release accepted at the first ready cycle");
    require(off_edge_falls >= 2, "core_rst_n dropped off the edge with the core outputs high");
    finish_run();
  endtask

  task automatic axi_reset_at_random_phase();
    bit [31:0] data;
    for (int round = 0; round < 3; round++) begin
      // disable a thread so that the reset's CONTROL value shows
      axi_write(REG_CONTROL, 32'h0000_0007);
      axi_background = 1'b1;
      axi_background_percent = 60;
      cycles(100);
      if (round == 0) axi_write(REG_STATUS, 32'h0, 4'hF, 1'b0, 0, 0, 30);
      if (round == 1) axi_read(12'h108, data, 1'b0, 1'b0, '0, 30);
      cycles(pick(6, 12));
      random_phase(1'b1);
      axi_rst_n = 1'b0;
      // at least four axi_clk edges with the pin low
      cycles(pick(9, 16));
      axi_background = 1'b0;
      // held from the first axi_clk cycle after release
      axi_write(REG_COUNTER_CLEAR, 32'h0, 4'hF, 1'b0);
      axi_read(REG_CONTROL, data, 1'b0, 1'b1, 32'h0000_000F);
      align_axi();
      axi_rst_n = 1'b1;
      cycles(40);
      axi_read(REG_CONTROL, data);
      read_all_registers();
      run_traffic(500, 90);
    end
  endtask

  // The pin falls 30% into an axi_clk period while a write response and a
  // read response wait. Both stay up through the next axi_clk edge and are
  // gone after the second.
  task automatic sync_reset_outputs_axi();
    begin_case("sync_reset_outputs_axi");
    for (int round = 0; round < 2; round++) begin
      bit [31:0] data;
      int        guard = 0;
      bit        waiting = 1'b0;
      axi_background = 1'b0;
      while ((read_state != ENGINE_IDLE || write_state != ENGINE_IDLE) && guard < 200) begin
        cycles(1);
        guard++;
      end
      axi_write(REG_CONTROL, 32'h0000_000F, 4'hF, 1'b0, 0, 0, 40);
      axi_read(REG_ID, data, 1'b0, 1'b0, '0, 40);
      guard = 0;
      while (!waiting && guard < 100) begin
        @(posedge axi_clk);
        #(0.6 * period_ns);
        waiting = axi_bvalid === 1'b1 && axi_rvalid === 1'b1;
        guard++;
      end
      require(waiting, "AXI write and read responses waiting before the reset pin falls");
      if (waiting) off_edge_falls++;
      axi_rst_n = 1'b0;
      @(posedge axi_clk);
      #(quarter_ns);
      if (waiting && !(axi_bvalid === 1'b1 && axi_rvalid === 1'b1))
        fail("axi_bvalid or axi_rvalid fell at the first axi_clk edge after axi_rst_n fell, the reset is synchronized by two flops");
      @(posedge axi_clk);
      #(quarter_ns);
      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        fail("axi_bvalid or axi_rvalid still high after the second axi_clk edge with axi_rst_n low");
      cycles(6 + 2 * round);
      align_axi();
      axi_rst_n = 1'b1;
      cycles(40);
      read_all_registers();
      axi_background = 1'b1;
      run_traffic(300, 90);
    end
  endtask

  task automatic test_reset_axi();
    build_program();
    power_on();
    backend_on = 1'b1;
    start_all();
    run_traffic(600, 90);
    axi_reset_at_random_phase();
    sync_reset_outputs_axi();
    require(axi_resets >= 4, "AXI resets in mid-traffic");
    require(axi_held_completed >= 6, "accesses held from AXI reset release");
    require(off_edge_falls >= 2, "axi_rst_n dropped off the edge with the AXI outputs high");
    finish_run();
  endtask

  // ---------------------------------------------------------------- registers
  // Results of a sweep must not go back from 1 to 0 as the event moves
  // later against the clear.
  task automatic check_sweep_order(string what, int results[$]);
    for (int i = 1; i < results.size(); i++)
      if (results[i - 1] != 0 && results[i] == 0)
        fail($sformatf("%s: offset %0d gives %0d after offset %0d gave %0d", what, i, results[i], i - 1, results[i - 1]));
    require(results.size() > 0 && results[0] == 0, {what, ": event well before the clear is cleared"});
    require(results.size() > 0 && results[results.size() - 1] != 0, {what, ": event well after the clear is kept"});
  endtask

  task automatic violate(int t, bit redirect_side);
    reference_thread th = model.thread[t];
    if (redirect_side) send_redirect(t, index_of(th.fetch_count + 3), code.home, 1'b0, 1'b1);
    else send_update(t, index_of(th.fetch_count + 9), 1'b0, 1'b1);
  endtask

  task automatic w1c_meets_violation();
    bit [31:0] data;
    quiet_core();
    ready_mode = READY_LOW;
    cycles(4);
    foreach (backend[t])
      if (model.thread[t].unretired() > 0) send_update(t, index_of(model.thread[t].fetch_count - 1));
    wait_requests_sent();
    axi_write(REG_STATUS, 32'h0000_0FF0);
    for (int side = 0; side < 2; side++) begin
      // the redirect side picks the thread whose entry the port holds, so
      // that the entry is withdrawn and presented again
      int t     = side == 1 ? 1 : hold_valid ? hold_thread : 2;
      int field = side == 0 ? STATUS_REDIRECT_ERROR : STATUS_UPDATE_ERROR;
      int results[$];
      for (int offset = 0; offset < 14; offset++) begin
        violate(t, side == 0);
        wait_requests_sent();
        cycles(12);
        axi_read(REG_STATUS, data);
        if (data[11:4] != 8'(1 << (field - 4 + t)))
          fail($sformatf("STATUS reads %h after one violation of thread %0d, expected error bit %0d alone",
                         data, t, field + t));
        align_axi();
        axi_write(REG_STATUS, 32'(1) << (field + t), 4'hF, 1'b0);
        cycles(offset);
        after_edge();
        violate(t, side == 0);
        wait_requests_sent();
        while (write_queue.size() > 0 || write_state != ENGINE_IDLE) cycles(1);
        cycles(12);
        axi_read(REG_STATUS, data);
        results.push_back(int'(data[field + t]));
        axi_write(REG_STATUS, 32'h0000_0FF0);
      end
      check_sweep_order(side == 0 ? "W1C against a redirect violation" : "W1C against an update violation", results);
    end
    ready_mode = READY_HIGH;
    backend_on = 1'b1;
  endtask

  task automatic clear_meets_event();
    bit [31:0] data;
    int        t = 3;
    int        results[$];
    quiet_core();
    ready_mode = READY_HIGH;
    cycles(30);
    for (int offset = 0; offset < 14; offset++) begin
      require(model.thread[t].unretired() > 0, "a handed-over entry of thread 3 to redirect at");
      align_axi();
      axi_write(REG_COUNTER_CLEAR, 32'h1, 4'hF, 1'b0);
      cycles(offset);
      after_edge();
      send_resolved_redirect(t, model.thread[t].fetch_count - 1);
      wait_requests_sent();
      while (write_queue.size() > 0 || write_state != ENGINE_IDLE) cycles(1);
      cycles(12);
      axi_read(12'h108 + 12'(t * 16), data);
      if (data > 1) fail($sformatf("REDIRECTS of thread %0d reads %0d after a clear and one redirect", t, data));
      results.push_back(int'(data));
      cycles(20);
    end
    check_sweep_order("COUNTER_CLEAR against a redirect", results);
    backend_on = 1'b1;
  endtask

  task automatic test_registers();
    bit [31:0] data;
    int        presented_before[THREADS];
    build_program();
    power_on();

    // identity, control and strobes
    axi_read(REG_ID, data, 1'b1, 1'b1, ID_VALUE);
    axi_write(REG_ID, 32'h0);
    axi_read(REG_ID, data);
    axi_write(REG_CONTROL, 32'hFFFF_FFF5);
    axi_read(REG_CONTROL, data);
    axi_write(REG_CONTROL, 32'h0000_000A, 4'b0000);
    axi_read(REG_CONTROL, data);
    axi_write(REG_CONTROL, 32'h0000_000A, 4'b1110);
    axi_read(REG_CONTROL, data);
    axi_write(REG_CONTROL, 32'h0000_000A, 4'b0001);
    axi_read(REG_CONTROL, data);
    axi_write(REG_CONTROL, 32'h0000_000F, 4'b0001, 1'b1, 2, 0);
    axi_write(REG_CONTROL, 32'h0000_0003, 4'b0001, 1'b1, 0, 3);
    axi_read(REG_CONTROL, data);
    axi_write(REG_CONTROL, 32'h0000_000F);
    axi_read(REG_STATUS, data);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_read(REG_STATUS, data);
    axi_read(REG_COUNTER_CLEAR, data);

    // unmapped and unaligned addresses
    for (int i = 0; i < 10; i++) begin
      bit [11:0] a = i == 0 ? 12'h010 : i == 1 ? 12'h0FC : i == 2 ? 12'h140 : i == 3 ? 12'h200 :
                     i == 4 ? 12'hFFC : i == 5 ? 12'h001 : i == 6 ? 12'h006 : i == 7 ? 12'h103 :
                     i == 8 ? 12'h10A : 12'h005;
      axi_write(a, 32'hFFFF_FFFF);
      axi_read(a, data);
    end
    axi_read(REG_CONTROL, data, 1'b1, 1'b1, 32'h0000_000F);

    // exact counters with the traffic quiet
    axi_write(REG_COUNTER_CLEAR, 32'h1);
    read_all_registers();
    foreach (presented_before[t]) presented_before[t] = model.events(0, t);
    foreach (backend[t]) backend[t].follow_program = 1'b0;
    backend_on = 1'b1;
    start_all();
    run_traffic(1500);
    axi_write(REG_CONTROL, 32'h0);
    cycles(200);
    for (int t = 0; t < THREADS; t++)
      axi_read(12'h100 + 12'(t * 16), data, 1'b1, 1'b1,
               32'(model.events(0, t) - presented_before[t]));
    read_all_registers();

    // clear with a zero strobe or a zero bit does nothing, then a real clear
    axi_write(REG_COUNTER_CLEAR, 32'h1, 4'b1110);
    read_all_registers();
    axi_write(REG_COUNTER_CLEAR, 32'hFFFF_FFFE);
    read_all_registers();
    axi_write(REG_COUNTER_CLEAR, 32'h1, 4'b0001);
    read_all_registers();

    // a disabled thread stops, an enabled one resumes
    axi_write(REG_CONTROL, 32'h0000_000D);
    cycles(150);
    begin
      int seen = model.events(0, 1);
      cycles(150);
      if (model.events(0, 1) != seen) fail("thread 1 presented entries while disabled");
    end
    axi_write(REG_CONTROL, 32'h0000_000F);
    cycles(200);

    // a full queue counts 63 entries written, and a redirect that flushes them keeps the count
    backend_on = 1'b0;
    axi_write(REG_CONTROL, 32'h0);
    cycles(100);
    wait_requests_sent();
    foreach (backend[t])
      if (model.thread[t].unretired() > 0) send_update(t, int'((model.thread[t].fetch_count + 63) % QUEUE_ENTRIES));
    wait_requests_sent();
    ready_mode = READY_LOW;
    axi_write(REG_COUNTER_CLEAR, 32'h1);
    axi_write(REG_CONTROL, 32'h0000_0001);
    cycles(400);
    axi_read(12'h100, data, 1'b1, 1'b1, 32'(QUEUE_LIMIT));
    ready_mode = READY_HIGH;
    cycles(1);
    ready_mode = READY_LOW;
    cycles(6);
    axi_write(REG_CONTROL, 32'h0);
    cycles(20);
    if (model.thread[0].unretired() > 0) begin
      longint youngest = model.thread[0].fetch_count - 1;
      send_redirect(0, int'(youngest % QUEUE_ENTRIES), code.home);
      wait_requests_sent();
    end
    cycles(40);
    axi_read(12'h100, data, 1'b1, 1'b1, 32'(QUEUE_LIMIT));
    axi_read(12'h104, data);
    axi_read(12'h108, data, 1'b1, 1'b1, 32'd1);
    ready_mode = READY_HIGH;
    axi_write(REG_CONTROL, 32'h0000_000F);
    backend_on = 1'b1;

    w1c_meets_violation();
    clear_meets_event();

    // write response held while the next write waits
    axi_write(REG_CONTROL, 32'h0000_0007, 4'hF, 1'b0, 0, 0, 6, 1'b1);
    axi_write(REG_CONTROL, 32'h0000_000F, 4'hF, 1'b1);
    axi_read(REG_CONTROL, data, 1'b1, 1'b0, '0, 5);
    axi_background = 1'b1;
    axi_background_percent = 50;
    run_traffic(1500, 80);
    require(axi_errors_seen >= 20, "SLVERR responses");
    finish_run();
  endtask

  // ---------------------------------------------------------------- queue limits
  // untrained update stream
  task automatic untrained_update_stream();
    int first = model.thread[0].unretired();
    update_log.delete();
    log_updates = 1'b1;
    after_edge();
    for (int i = 0; i < 16; i++) send_update(0, index_of(model.thread[0].retire_count + i));
    wait_requests_sent();
    log_updates = 1'b0;
    require(update_log.size() == 16, "a stream of 16 untrained updates");
    for (int i = 1; i < update_log.size(); i++)
      if (update_log[i] != update_log[i - 1] + 1)
        fail($sformatf("untrained update %0d accepted %0d cycles after the one before", i, update_log[i] - update_log[i - 1]));
    require(model.thread[0].unretired() <= first, "the update stream retired entries");
  endtask

  // Thread 0 at 61 handed-over entries with more written: exactly one more
  // can be handed over, and the presented entry is never withdrawn.
  task automatic model_limit_presented_entry();
    longint handed_before;
    longint others;
    quiet_core();
    retire_enable[0] = 1'b0;
    ready_mode = READY_LOW;
    cycles(4);
    if (model.thread[0].unretired() > 0) send_update(0, index_of(model.thread[0].fetch_count - 1));
    wait_requests_sent();
    backend_on = 1'b1;
    foreach (take_left[t]) take_left[t] = t == 0 ? HANDED_LIMIT - 1 : -1;
    ready_mode = READY_SELECT;
    wait_taken(0, 1000);
    require(model.thread[0].unretired() == HANDED_LIMIT - 1, "61 handed-over entries of thread 0");
    ready_mode = READY_LOW;
    cycles(10);
    handed_before = model.thread[0].fetch_count;
    others = model.events(1, 1) + model.events(1, 2) + model.events(1, 3);
    ready_mode = READY_HIGH;
    cycles(150);
    if (model.thread[0].fetch_count - handed_before != 1)
      fail($sformatf("%0d entries of thread 0 handed over from 61, expected exactly one", model.thread[0].fetch_count - handed_before));
    require(model.events(1, 1) + model.events(1, 2) + model.events(1, 3) > others + 30,
            "entries of the other threads flowing past the limit of thread 0");
    foreach (take_left[t]) take_left[t] = -1;
    retire_enable[0] = 1'b1;
    cycles(100);
  endtask

  task automatic test_queue_limits();
    build_program();
    foreach (backend[t]) backend[t].follow_program = 1'b0;
    power_on();
    backend_on = 1'b1;
    latency_min = 1;
    latency_max = 4;
    // one thread: fill to 62, then retire a few at a time
    retire_enable[0] = 1'b0;
    start_thread(0, 50, code.starts[0]);
    cycles(400);
    require(model.thread[0].unretired() == HANDED_LIMIT, "62 handed-over entries of thread 0");
    for (int i = 0; i < 5; i++) begin
      longint earlier = model.thread[0].fetch_count;
      send_update(0, int'((model.thread[0].retire_count + i) % QUEUE_ENTRIES));
      wait_requests_sent();
      cycles(60);
      if (model.thread[0].unretired() != HANDED_LIMIT)
        fail($sformatf("thread 0 holds %0d handed-over entries after retiring %0d, expected 62",
                       model.thread[0].unretired(), i + 1));
      if (model.thread[0].fetch_count - earlier != i + 1)
        fail($sformatf("retiring %0d entries let %0d more be handed over", i + 1, model.thread[0].fetch_count - earlier));
    end
    untrained_update_stream();
    // empty the queue with the port stopped, then go on
    ready_mode = READY_LOW;
    cycles(30);
    send_update(0, int'((model.thread[0].fetch_count - 1) % QUEUE_ENTRIES));
    wait_requests_sent();
    cycles(200);
    ready_mode = READY_HIGH;
    retire_enable[0] = 1'b1;
    update_period = 40;
    cycles(1500);
    update_period = 1;
    require(loop_checks > 30, "four-cycle loop checks on a lone thread");
    require(model.events(1, 0) > 4 * QUEUE_ENTRIES, "queue index wrapped several times");

    // every thread full at once
    foreach (retire_enable[t]) retire_enable[t] = 1'b0;
    start_thread(1, 0, code.starts[1]);
    start_thread(2, 31, code.starts[0] + 46'd3);
    start_thread(3, 62, code.starts[2]);
    cycles(900);
    for (int t = 0; t < THREADS; t++)
      require(model.thread[t].unretired() == HANDED_LIMIT, $sformatf("62 handed-over entries of thread %0d", t));
    foreach (retire_enable[t]) retire_enable[t] = 1'b1;
    run_traffic(1500, 70);
    model_limit_presented_entry();
    run_traffic(300, 70);
    finish_run();
  endtask

  // ---------------------------------------------------------------- return stack
  // Thread 1 makes one call and one return and then spins in a block with
  // no stack operation, while thread 0 keeps calling. A redirect then
  // restores thread 1's pointer from the entry of its return, and the
  // repeated return must read thread 1's own address.
  task automatic stack_isolation();
    localparam word_t CALLER_BASE = 46'h0000_0044_0000;
    localparam word_t SPINNER     = 46'h0000_0055_0000;
    word_t  spinner_return = SPINNER + 46'h40;
    word_t  spinner_loop   = SPINNER + 46'h80;
    longint k = -1;
    code.add_empty(CALLER_BASE);
    code.add_branch(CALLER_BASE, 3'd1, BRANCH_CALL, CALLER_BASE + 46'h40);
    code.add_branch(CALLER_BASE, 3'd7, BRANCH_JUMP, CALLER_BASE);
    code.add_empty(CALLER_BASE + 46'h40);
    code.add_branch(CALLER_BASE + 46'h40, 3'd0, BRANCH_RETURN, '0);
    code.add_empty(SPINNER);
    code.add_branch(SPINNER, 3'd1, BRANCH_CALL, spinner_return);
    code.add_branch(SPINNER, 3'd5, BRANCH_JUMP, spinner_loop);
    code.add_empty(spinner_return);
    code.add_branch(spinner_return, 3'd0, BRANCH_RETURN, '0);
    code.add_empty(spinner_loop);
    code.add_branch(spinner_loop, 3'd7, BRANCH_JUMP, spinner_loop);

    quiet_core();
    pulse_core_reset(4);
    wait_tables();
    foreach (backend[t]) backend[t].follow_program = 1'b1;
    train_percent = 100;
    ready_mode    = READY_HIGH;
    backend_on    = 1'b1;
    start_thread(0, 20, CALLER_BASE);
    start_thread(1, 40, SPINNER);
    // train the spinner's blocks by sending it through them a few times
    for (int pass = 0; pass < 5; pass++) begin
      cycles(120);
      quiet_core();
      send_redirect(1, index_of(model.thread[1].fetch_count - 1), SPINNER, 1'b1);
      wait_requests_sent();
      backend_on = 1'b1;
    end
    retire_enable[1] = 1'b0;
    backend[1].accept_all();
    quiet_core();
    send_redirect(1, index_of(model.thread[1].fetch_count - 1), SPINNER, 1'b1);
    wait_requests_sent();
    backend_on = 1'b1;
    cycles(80);
    for (longint c = model.thread[1].retire_count; c < model.thread[1].fetch_count; c++)
      if (model.thread[1].entries[index_of(c)].start == spinner_return &&
          model.thread[1].entries[index_of(c)].op == STACK_POP)
        k = c;
    require(k >= 0, "the spinner's return predicted from the stack");
    if (k >= 0) begin
      longint pops = model.ras_pops;
      quiet_core();
      send_redirect(1, index_of(k), spinner_return, 1'b1);
      wait_requests_sent();
      backend_on = 1'b1;
      cycles(30);
      require(model.ras_pops > pops, "the spinner's return repeated after the redirect");
    end
    retire_enable[1] = 1'b1;
    cycles(200);
  endtask

  task automatic test_return_stack();
    build_recursion(46'h0000_0020_0000, RAS_DEPTH + 6);
    build_recursion(46'h0000_0031_0000, 9);
    code.home = 46'h0000_0020_0000;
    power_on();
    backend_on    = 1'b1;
    train_percent = 40;
    latency_min   = 1;
    latency_max   = 5;
    foreach (backend[t]) backend[t].stack_limit = 40;
    start_thread(0, 12, code.starts[0]);
    run_traffic(5000);
    // retire in batches so that the lone thread runs without updates for a while
    update_period = 48;
    run_traffic(1500);
    update_period = 1;
    start_thread(1, 44, code.starts[1]);
    start_thread(2, 3, code.starts[0]);
    run_traffic(5000, 85);
    stack_isolation();
    require(model.ras_pop_wraps > 0, "return stack underflow");
    require(model.ras_pops > 200, "returns predicted from the stack");
    require(loop_checks > 20, "four-cycle loop checks on a lone thread");
    finish_run();
  endtask

  // ---------------------------------------------------------------- review cases
  task automatic dr1_redirect_at_release();
    int earlier = held_accepted;
    assert_core_reset();
    cycles(5);
    send_redirect(2, 17, code.starts[0], 1'b0, 1'b0, 1'b0, 1'b1);
    after_edge();
    core_rst_n = 1'b1;
    wait_tables();
    wait_requests_sent();
    cycles(40);
    require(held_accepted > earlier, "redirect held through the sweep accepted at the first ready cycle");
    require(model.thread[2].active, "thread 2 started by the held redirect");
  endtask

  task automatic dr2_first_redirect_idle();
    for (int round = 0; round < 2; round++) begin
      pulse_core_reset(4);
      wait_tables();
      for (int t = 0; t < THREADS; t++) begin
        bit at_end = (t < 2) ^ round[0];
        send_redirect(t, at_end ? 63 : pick(0, 62), code.starts[t % code.starts.size()]);
        wait_requests_sent();
        cycles(3);
      end
      run_traffic(500);
      for (int t = 0; t < THREADS; t++)
        require(model.thread[t].fetch_count - model.thread[t].retire_count >= 0 &&
                model.events(1, t) > 0, $sformatf("thread %0d running after its first redirect", t));
    end
  endtask

  task automatic dr3_squash_output_and_readahead();
    for (int i = 0; i < 12; i++) begin
      int t = i % THREADS;
      run_traffic(30);
      ready_mode     = READY_LOW;
      trigger_ready  = i % 3 != 0;
      trigger_update = 1'b0;
      trigger_thread = t;
      cycles(40);
      trigger_thread = -1;
      ready_mode = READY_HIGH;
      cycles(60);
    end
    require(triggers_fired >= 10, "redirects with the output register and read-ahead buffer full");
    require(withdrawals >= 3, "presented entries withdrawn after a redirect");
  endtask

  task automatic dr4_full_queue_youngest();
    for (int variant = 0; variant < 2; variant++) begin
      int              t = 1 + variant;
      reference_thread th = model.thread[t];
      longint          oldest;
      longint          youngest;
      backend_entry    first;
      branch_t         jump;
      branch_t         none;
      retire_enable[t] = 1'b0;
      backend[t].follow_program = 1'b0;
      wait_requests_sent();
      cycles(400);
      require(th.unretired() == HANDED_LIMIT, $sformatf("thread %0d filled to 62 with retire stalled", t));
      oldest   = th.retire_count;
      youngest = th.fetch_count - 1;
      first    = backend[t].find(oldest);
      backend_on = 1'b0;
      wait_requests_sent();
      if (variant == 0) begin
        // retire the oldest in the same cycle so that the bound applies
        send_redirect(t, int'(youngest % QUEUE_ENTRIES), code.starts[1], 1'b1, 1'b0, 1'b1);
        send_update(t, int'(oldest % QUEUE_ENTRIES), 1'b0, 1'b0, 1'b1);
        wait_requests_sent();
        cycles(20);
      end else begin
        send_redirect(t, int'(youngest % QUEUE_ENTRIES), code.starts[1], 1'b1);
        wait_requests_sent();
        cycles(30);
        if (th.fetch_count - 1 != youngest) fail("a 63rd handed-over entry after the redirect at the youngest");
        send_update(t, int'(oldest % QUEUE_ENTRIES));
        wait_requests_sent();
        cycles(20);
      end
      // train the next-oldest entry with a jump from its own start, then revisit it
      begin
        longint       k = th.retire_count;
        entry_t       e = th.entries[int'(k % QUEUE_ENTRIES)];
        jump.valid  = 1'b1;
        jump.slot   = 3'd7;
        jump.kind   = BRANCH_JUMP;
        jump.taken  = 1'b1;
        jump.target = code.starts[2] + 46'd8;
        none.valid  = 1'b0;
        none.slot   = 3'd0;
        none.kind   = 2'd0;
        none.taken  = 1'b0;
        none.target = '0;
        send_update_branch(t, int'(k % QUEUE_ENTRIES), jump, none);
        wait_requests_sent();
        cycles(15);
        send_redirect(t, int'((k + 1) % QUEUE_ENTRIES), e.start, 1'b0);
        wait_requests_sent();
        cycles(30);
      end
      retire_enable[t] = 1'b1;
      backend_on = 1'b1;
      cycles(200);
    end
  endtask

  task automatic dr5_updates_then_two_redirects();
    for (int offset = 0; offset < 12; offset++) begin
      int a = offset % THREADS;
      int b = (offset + 1) % THREADS;
      backend_on = 1'b0;
      wait_requests_sent();
      cycles(20);
      for (int n = 0; n < 3; n++) begin
        int t = (offset + n + 2) % THREADS;
        if (model.thread[t].unretired() > n) send_update(t, int'((model.thread[t].retire_count + n) % QUEUE_ENTRIES), 1'b1);
      end
      cycles(offset);
      for (int k = 0; k < 2; k++) begin
        int              t = k == 0 ? a : b;
        reference_thread th = model.thread[t];
        if (th.unretired() > 0) begin
          longint       r = th.fetch_count - 1;
          backend_entry e = backend[t].find(r);
          send_redirect(t, int'(r % QUEUE_ENTRIES), e != null && !e.wrong ? e.next_pc : code.home, 1'b1);
        end
      end
      wait_requests_sent();
      backend_on = 1'b1;
      cycles(60);
    end
  endtask

  // lone thread, no redirect or update
  task automatic model_single_thread_loop();
    bit [31:0] data;
    longint    started;
    longint    last;
    quiet_core();
    pulse_core_reset(4);
    wait_tables();
    ready_mode = READY_HIGH;
    handover_log.delete();
    log_thread = 1;
    send_redirect(1, pick(0, 63), code.starts[0]);
    wait_requests_sent();
    started = edge_count;
    cycles(44);
    log_thread = -1;
    axi_read(12'h110, data);
    last = edge_count;
    require(handover_log.size() >= 8, "entries of a lone thread handed over");
    for (int i = 1; i < handover_log.size(); i++)
      if (handover_log[i] - handover_log[i - 1] < 4)
        fail($sformatf("lone thread 1 handed over entries %0d cycles apart, one prediction takes four",
                       handover_log[i] - handover_log[i - 1]));
    if (longint'(data) > (last - started) / 4 + 1)
      fail($sformatf("PREDICTED of lone thread 1 reads %0d after %0d cycles", data, last - started));
    backend_on = 1'b1;
    start_all();
  endtask

  // training update alone
  task automatic model_training_alone();
    int earlier = exact_write_slots;
    for (int t = 0; t < THREADS; t++) begin
      quiet_core();
      ready_mode = READY_HIGH;
      cycles(20);
      if (model.thread[t].unretired() > 0) begin
        send_update(t, index_of(model.thread[t].retire_count), 1'b1);
        wait_requests_sent();
        cycles(12);
      end
    end
    require(exact_write_slots >= earlier + 3, "training updates alone with update_ready back in u3");
    backend_on = 1'b1;
  endtask

  // The port must share itself fairly enough that a redirected thread meets
  // r13 while three other threads have full queues waiting.
  task automatic redirect_bound_with_backlog();
    for (int t = 0; t < THREADS; t++) begin
      int earlier = bounds_met;
      quiet_core();
      ready_mode = READY_LOW;
      cycles(4);
      foreach (backend[u])
        if (model.thread[u].unretired() > 0) send_update(u, index_of(model.thread[u].fetch_count - 1));
      wait_requests_sent();
      foreach (take_left[u]) take_left[u] = u == t ? 1 : -1;
      ready_mode = READY_SELECT;
      wait_taken(t);
      ready_mode = READY_LOW;
      cycles(90);
      after_edge();
      send_resolved_redirect(t, model.thread[t].fetch_count - 1);
      ready_mode = READY_HIGH;
      wait_requests_sent();
      cycles(20);
      require(bounds_met > earlier, $sformatf("thread %0d redirected against full queues of the others", t));
      foreach (take_left[u]) take_left[u] = -1;
      backend_on = 1'b1;
      cycles(100);
    end
  endtask

  // ---------------------------------------------------------------- newest retired entry and limits
  localparam word_t SHADOW_BASE = 46'h0000_0077_0000;
  localparam word_t PROBE_BASE  = 46'h0000_0099_0000;
  localparam int    PROBE_SLOT  = 2;

  // Thread t hands over exactly one presented entry while the port holds
  // every other thread's.
  task automatic take_one(int t);
    foreach (take_left[u]) take_left[u] = u == t ? 1 : 0;
    ready_mode = READY_SELECT;
    wait_taken(t);
    ready_mode = READY_LOW;
    foreach (take_left[u]) take_left[u] = -1;
  endtask

  function automatic branch_t conditional_at(int slot, bit taken, word_t target);
    branch_t b;
    b.valid  = 1'b1;
    b.slot   = 3'(slot);
    b.kind   = BRANCH_CONDITIONAL;
    b.taken  = taken;
    b.target = target;
    return b;
  endfunction

  function automatic branch_t no_branch();
    branch_t b;
    b.valid  = 1'b0;
    b.slot   = 3'd0;
    b.kind   = BRANCH_CONDITIONAL;
    b.taken  = 1'b0;
    b.target = '0;
    return b;
  endfunction

  task automatic train_and_wait(int t, longint k, bit taken);
    send_update_branch(t, index_of(k), conditional_at(PROBE_SLOT, taken, SHADOW_BASE + 46'h2000), no_branch());
    wait_requests_sent();
    while (train_wait) cycles(1);
    cycles(4);
  endtask

  // A counter at block `shadow` with zero history, on a block that the
  // program never reaches and no branch of the tables has trained yet.
  function automatic word_t free_shadow(history_t restored, int attempt);
    for (int i = attempt; i < attempt + 200; i++) begin
      word_t shadow = SHADOW_BASE + word_t'(i * 8 * 37);
      int    group  = counter_group(shadow, '0);
      if (model.tables.counter(group, PROBE_SLOT, model.tables.newest()) == 2'd1) return shadow;
    end
    return SHADOW_BASE;
  endfunction

  // Thread 0 retires everything handed over up to E and fills its queue
  // with the port stalled, then a redirect names E. The restored history is
  // made visible through one counter: thread 1 raises it from a zero
  // history at SHADOW, the training update of thread 0's first new entry
  // at PROBE lowers it only if that entry carries E's history, and thread 1
  // predicts SHADOW once more.
  task automatic redirect_newest_retired();
    bit [31:0]       data;
    reference_thread th0 = model.thread[0];
    reference_thread th1 = model.thread[1];
    longint          e;
    longint          shadow_entry;
    history_t        restored;
    word_t           shadow;
    word_t           probe;
    int              group;
    int              earlier = bounds_met;

    begin_case("redirect_newest_retired");
    // thread 0 alone on fresh tables
    quiet_core();
    pulse_core_reset(4);
    wait_tables();
    ready_mode = READY_HIGH;
    backend_on = 1'b1;
    start_thread(0, 9, code.starts[0]);
    cycles(700);

    // E is the youngest hand-over, with everything up to it retired
    quiet_core();
    axi_write(REG_CONTROL, 32'h0000_0000);
    cycles(60);
    ready_mode = READY_LOW;
    cycles(4);
    require(th0.unretired() > 0, "handed-over entries of thread 0");
    e = th0.fetch_count - 1;
    send_resolved_redirect(0, e);
    wait_requests_sent();
    send_update(0, index_of(e));
    wait_requests_sent();
    require(th0.unretired() == 0 && th0.newest_retired() == e, "thread 0 with everything up to E retired");
    restored = {th0.entries[index_of(e)].hist[HISTORY_BITS-2:0], 1'b1};

    // thread 1 raises the counter, then sees it taken from its newest retired entry
    shadow = free_shadow(restored, 0);
    group  = counter_group(shadow, '0);
    probe  = {PROBE_BASE[45:15], 12'(group) ^ fold(restored), 3'b000};
    axi_write(REG_CONTROL, 32'h0000_0002);
    ready_mode = READY_HIGH;
    start_thread(1, 20, shadow);
    cycles(20);
    shadow_entry = 21;
    require(th1.fetch_count > shadow_entry && th1.entries[index_of(shadow_entry)].start == shadow,
            "thread 1 started at SHADOW");
    train_and_wait(1, shadow_entry, 1'b1);
    require(model.tables.counter(group, PROBE_SLOT, model.tables.newest()) == 2'd2, "counter raised from zero history");
    send_redirect(1, index_of(shadow_entry), shadow, 1'b0);
    wait_requests_sent();
    cycles(20);
    if (th1.fetch_count <= shadow_entry + 1 || th1.entries[index_of(shadow_entry + 1)].start != shadow ||
        !th1.entries[index_of(shadow_entry + 1)].taken)
      fail("redirect_newest_retired: thread 1 not restarted at SHADOW from its newest retired entry with the counter taken");

    // thread 0 fills its 63 entries with the port stalled
    axi_write(REG_CONTROL, 32'h0000_0000);
    cycles(40);
    ready_mode = READY_LOW;
    cycles(4);
    axi_write(REG_COUNTER_CLEAR, 32'h1);
    axi_write(REG_CONTROL, 32'h0000_0001);
    cycles(400);
    axi_read(12'h100, data, 1'b1, 1'b1, 32'(QUEUE_LIMIT));
    require(th0.unretired() == 0, "thread 0 holding nothing handed over while full");

    // the redirect at E, with the port open from r0
    ready_mode = READY_HIGH;
    cycles(2);
    after_edge();
    send_redirect(0, index_of(e), probe, 1'b1);
    wait_requests_sent();
    cycles(20);
    require(bounds_met > earlier, "bound of the redirect at the newest retired entry");
    if (th0.fetch_count <= e + 1 || th0.entries[index_of(e + 1)].start != probe)
      fail("redirect_newest_retired: first entry after the redirect at E is not at PROBE with index E + 1");
    else begin
      if (th0.entries[index_of(e + 1)].hist != restored)
        fail("redirect_newest_retired: model history of the first new entry is not E's");
      if (th0.entries[index_of(e + 1)].ptr != th0.entries[index_of(e)].ptr)
        fail("redirect_newest_retired: model stack pointer of the first new entry is not E's");
      train_and_wait(0, e + 1, 1'b0);
    end
    require(model.tables.counter(group, PROBE_SLOT, model.tables.newest()) == 2'd1, "counter lowered through E's history");

    // thread 1 at SHADOW again: not taken only if the training used E's history
    axi_write(REG_CONTROL, 32'h0000_0002);
    cycles(20);
    send_redirect(1, index_of(shadow_entry), shadow, 1'b0);
    wait_requests_sent();
    cycles(20);
    if (th1.fetch_count <= shadow_entry + 1 || th1.entries[index_of(shadow_entry + 1)].start != shadow ||
        th1.entries[index_of(shadow_entry + 1)].taken)
      fail("redirect_newest_retired: SHADOW still predicted taken, the first entry after the redirect at E did not carry E's history");
    axi_write(REG_CONTROL, 32'h0000_000F);
    backend_on = 1'b1;
  endtask

  // Thread 2 is started at N and, before any retire, named at N again,
  // twice. Each time it restarts as from idle at N + 1 with zero history,
  // which a counter raised from the restart's own entry then shows.
  task automatic restart_before_retire();
    bit [31:0]       data;
    reference_thread th = model.thread[2];
    int              restarts_before = model.restarts;
    int              earlier = bounds_met;
    word_t           shadow;
    int              group;

    begin_case("restart_before_retire");
    quiet_core();
    axi_write(REG_CONTROL, 32'h0000_0004);
    axi_write(REG_STATUS, 32'h0000_0FF0);
    ready_mode = READY_HIGH;
    if (th.active) begin
      pulse_core_reset(4);
      wait_tables();
    end
    shadow = free_shadow('0, 300);
    group  = counter_group(shadow, '0);
    start_thread(2, 40, code.starts[0]);
    cycles(30);
    require(th.unretired() > 2, "thread 2 handing over entries before any retire");
    for (int round = 0; round < 2; round++) begin
      after_edge();
      send_redirect(2, 40, round == 0 ? code.starts[1] : shadow, 1'b1);
      wait_requests_sent();
      cycles(20);
    end
    require(model.restarts == restarts_before + 2, "two restarts of thread 2 before any retire");
    require(bounds_met >= earlier + 2, "bounds of both restarts");
    axi_read(REG_STATUS, data);
    if (data[STATUS_REDIRECT_ERROR + 2])
      fail($sformatf("restart_before_retire: STATUS reads %h, a redirect at the start entry before any retire is no violation", data));
    if (th.retire_count != 41 || th.fetch_count <= 41 || th.entries[41].start != shadow)
      fail("restart_before_retire: first entry after the restart is not entry N + 1 at the new target");
    else begin
      // the counter at SHADOW rises only if entry N + 1 carries a zero history
      train_and_wait(2, 41, 1'b1);
      send_redirect(2, 41, shadow, 1'b0);
      wait_requests_sent();
      cycles(20);
      if (th.fetch_count <= 42 || th.entries[42].start != shadow || !th.entries[42].taken)
        fail("restart_before_retire: SHADOW not predicted taken after training from the restart's first entry");
    end
    axi_write(REG_CONTROL, 32'h0000_000F);
    backend_on = 1'b1;
  endtask

  // Thread 3 starts with the retire stalled: 62 entries are handed over and
  // 63 written, and one retire lets exactly one more of each through.
  task automatic queue_limits_62_63();
    bit [31:0]       data;
    reference_thread th = model.thread[3];

    begin_case("queue_limits_62_63");
    quiet_core();
    ready_mode = READY_HIGH;
    axi_write(REG_CONTROL, 32'h0000_0000);
    if (th.active) begin
      pulse_core_reset(4);
      wait_tables();
    end
    axi_write(REG_COUNTER_CLEAR, 32'h1);
    axi_write(REG_CONTROL, 32'h0000_0008);
    start_thread(3, 60, code.starts[2]);
    cycles(400);
    require(th.unretired() == HANDED_LIMIT, "62 handed-over entries of thread 3");
    axi_read(12'h130, data, 1'b1, 1'b1, 32'(QUEUE_LIMIT));
    send_update(3, index_of(th.retire_count));
    wait_requests_sent();
    cycles(60);
    if (th.unretired() != HANDED_LIMIT)
      fail($sformatf("queue_limits_62_63: thread 3 holds %0d handed-over entries after one retire, expected 62", th.unretired()));
    axi_read(12'h130, data, 1'b1, 1'b1, 32'(QUEUE_LIMIT + 1));
    axi_write(REG_CONTROL, 32'h0000_000F);
    backend_on = 1'b1;
  endtask

  // ---------------------------------------------------------------- threads restored while disabled
  // Threads 0 to 2 are redirected while disabled, thread 3 is redirected at
  // r0, and one write enables threads 0 to 2 with its handshake at
  // r0 + 1 + offset. Thread 3 must keep its bound at every offset.
  function automatic int legal_entry(int t);
    reference_thread th = model.thread[t];
    if (!th.active) return pick(0, 63);
    if (th.unretired() > 0) return index_of(th.fetch_count - 1);
    return index_of(th.retire_count - 1);
  endfunction

  task automatic enable_after_disabled_restores();
    longint latency = -1;

    begin_case("enable_after_disabled_restores");
    quiet_core();
    ready_mode = READY_HIGH;
    axi_write(REG_CONTROL, 32'h0000_0008);
    pulse_core_reset(4);
    wait_tables();
    start_thread(3, 33, code.starts[0]);
    cycles(40);

    // handshake latency of a write queued just after an axi_clk edge
    begin
      longint queued;
      align_axi();
      queued = edge_count;
      axi_write(REG_CONTROL, 32'h0000_0008);
      latency = control_change - queued;
    end

    for (int offset = -4; offset <= 4; offset++) begin
      int     earlier = bounds_met;
      longint queued;
      longint redirect_at;
      quiet_core();
      ready_mode = READY_HIGH;
      axi_write(REG_CONTROL, 32'h0000_0008);
      cycles(20);
      // every thread keeps one handed-over entry, well clear of the limit
      for (int t = 0; t < THREADS; t++)
        if (model.thread[t].unretired() > 1) send_update(t, index_of(model.thread[t].fetch_count - 2));
      wait_requests_sent();
      for (int t = 0; t < 3; t++) send_redirect(t, legal_entry(t), code.starts[t % code.starts.size()]);
      wait_requests_sent();
      cycles(24);

      align_axi();
      queued      = edge_count + 8;
      redirect_at = queued + latency - 1 - offset;
      begin
        bit redirect_sent = 1'b0;
        bit write_sent    = 1'b0;
        while (!(redirect_sent && write_sent)) begin
          if (!redirect_sent && edge_count >= redirect_at - 2) begin
            send_resolved_redirect(3, model.thread[3].fetch_count - 1);
            redirect_sent = 1'b1;
          end
          if (!write_sent && edge_count >= queued) begin
            axi_write(REG_CONTROL, 32'h0000_000F, 4'hF, 1'b0);
            write_sent = 1'b1;
          end
          if (!(redirect_sent && write_sent)) after_edge();
        end
      end
      wait_requests_sent();
      while (write_queue.size() > 0 || write_state != ENGINE_IDLE) cycles(1);
      cycles(20);
      if (last_restart[3] != redirect_at || control_change - redirect_at != 1 + offset)
        fail($sformatf("enable_after_disabled_restores: redirect at %0d and write at %0d, planned %0d and offset %0d",
                       last_restart[3], control_change, redirect_at, offset));
      require(bounds_met > earlier, $sformatf("bound of thread 3 with the enabling write at offset %0d", offset));
    end
    backend_on = 1'b1;
    start_all();
  endtask

  // ---------------------------------------------------------------- restored threads at the port
  // Threads a and b are redirected in consecutive cycles, and a training
  // update's write slot falls in r2 of a. Both slip one cycle, a ahead of b
  // in handshake order. The port holds nothing else, so each first new
  // entry is presented three cycles after its queue write, in r9 of its
  // own redirect. Served in the other order, a would write in r7.
  task automatic restore_order_at_port();
    int first_thread[6]  = '{0, 0, 1, 2, 3, 2};
    int second_thread[6] = '{1, 2, 3, 3, 1, 0};

    begin_case("restore_order_at_port");
    for (int pair = 0; pair < 6; pair++) begin
      int a = first_thread[pair];
      int b = second_thread[pair];
      quiet_core();
      ready_mode = READY_HIGH;
      axi_write(REG_CONTROL, 32'h0000_000F);
      for (int t = 0; t < THREADS; t++)
        if (t == a || t == b)
          if (!model.thread[t].active) start_thread(t, pick(0, 63), code.starts[t % code.starts.size()]);
      axi_write(REG_CONTROL, 32'((1 << a) | (1 << b)));
      cycles(20);
      for (int t = 0; t < THREADS; t++)
        if (model.thread[t].unretired() > 0) send_update(t, index_of(model.thread[t].fetch_count - 1));
      wait_requests_sent();
      cycles(24);
      require(model.thread[a].unretired() >= 2 && model.thread[b].unretired() >= 1,
              $sformatf("handed-over entries of threads %0d and %0d before the restores", a, b));

      // training handshake in r0 - 2 of a, so that its write slot is r2
      after_edge();
      send_update(a, index_of(model.thread[a].retire_count), 1'b1);
      cycles(1);
      after_edge();
      send_resolved_redirect(a, model.thread[a].fetch_count - 1);
      send_resolved_redirect(b, model.thread[b].fetch_count - 1);
      wait_requests_sent();
      cycles(20);

      if (train_violation || train_at != restore_at[a] - 2 || restore_at[b] != restore_at[a] + 1)
        fail($sformatf("restore_order_at_port: training at %0d and redirects at %0d and %0d, planned r0 - 2, r0 and r0 + 1",
                       train_at, restore_at[a], restore_at[b]));
      else if (first_new_at[a] - restore_at[a] != 9 || first_new_at[b] - restore_at[b] != 9)
        fail($sformatf("restore_order_at_port: first new entries of threads %0d and %0d presented in r%0d and r%0d, both expected in r9 with %0d served first",
                       a, b, first_new_at[a] - restore_at[a], first_new_at[b] - restore_at[b], a));
    end

    // Thread a is redirected, thread 1 while a waits, and a again in the
    // next cycle, with the write slot in r1 of a's second redirect. Thread 1
    // is then the older of the two and goes first, a cycle ahead of a. The
    // round-robin pointer is moved between rounds, because a wrong order
    // that leaves both threads waiting hands the slot to the round robin.
    for (int round = 0; round < 9; round++) begin
      int     a = round % 3 == 0 ? 0 : round % 3 + 1;
      longint r;
      quiet_core();
      ready_mode = READY_HIGH;
      axi_write(REG_CONTROL, 32'h0000_000F);
      axi_write(REG_CONTROL, 32'((1 << a) | 2));
      cycles(20);
      for (int t = 0; t < THREADS; t++)
        if (model.thread[t].unretired() > 0) send_update(t, index_of(model.thread[t].fetch_count - 1));
      wait_requests_sent();
      cycles(24 + round / 3);
      require(model.thread[a].unretired() >= 2 && model.thread[1].unretired() >= 1,
              $sformatf("handed-over entries of threads %0d and 1 before the restores", a));
      r = model.thread[a].fetch_count - 1;

      after_edge();
      send_update(a, index_of(model.thread[a].retire_count), 1'b1);
      after_edge();
      send_resolved_redirect(a, r);
      send_resolved_redirect(1, model.thread[1].fetch_count - 1);
      send_resolved_redirect(a, r);
      wait_requests_sent();
      cycles(20);

      if (train_violation || train_at != restore_at[a] - 3 || restore_at[1] != restore_at[a] - 1)
        fail($sformatf("restore_order_at_port: training at %0d and redirects of 1 at %0d and of %0d at %0d, planned r0 - 4, r0 - 1 and r0",
                       train_at, restore_at[1], a, restore_at[a]));
      else if (first_new_at[1] - restore_at[1] != 9 || first_new_at[a] - restore_at[a] != 9)
        fail($sformatf("restore_order_at_port: first new entries of threads 1 and %0d presented in r%0d and r%0d of their last redirects, both expected in r9 with 1 served first",
                       a, first_new_at[1] - restore_at[1], first_new_at[a] - restore_at[a]));
    end
    axi_write(REG_CONTROL, 32'h0000_000F);
    backend_on = 1'b1;
    start_all();
  endtask

  // ---------------------------------------------------------------- worst wait for a slot
  // Thread 0 runs alone while training updates of the other threads take
  // their slots at the fastest rate, so that it takes P0 in every slot the
  // training leaves. One cycle of thread 0's P0 (its hand-over, with the
  // port otherwise empty) starts the pattern: threads 1 to 3 are enabled
  // in r0 to r2 of a redirect of thread 2, and thread 1 is redirected every
  // sixth cycle after it. Each restore takes the slot the training leaves
  // every sixth cycle, the round robin serves threads 1 to 3 first in the
  // others, and thread 0 waits the full bound. Thread 0 hands over every
  // sixth cycle before the pattern, so the start is taken one period after
  // a seen hand-over. The enabling write crosses from the AXI domain and
  // takes several cycles, so it is placed at several offsets.
  task automatic slot_wait_worst();
    longint worst = 0;

    begin_case("slot_wait_worst");
    for (int offset = -8; offset <= 1; offset++) begin
      longint start    = -1;
      longint previous = -1;
      longint longest  = 0;
      int     trainee  = 1;
      quiet_core();
      ready_mode = READY_HIGH;
      axi_write(REG_CONTROL, 32'h0000_000F);
      start_all();
      for (int t = 0; t < THREADS; t++)
        if (model.thread[t].unretired() > 0) send_update(t, index_of(model.thread[t].fetch_count - 1));
      wait_requests_sent();
      cycles(120);
      axi_write(REG_CONTROL, 32'h0000_0001);
      cycles(30);

      for (int i = 0; i < 160; i++) begin
        longint now;
        after_edge();
        now = edge_count;
        // training stream, one update held at the port at all times
        if (start < 0 || now - start < 40) begin
          if (!update_busy && update_directed.size() == 0) begin
            if (model.thread[trainee].unretired() > 2)
              send_update(trainee, index_of(model.thread[trainee].retire_count), 1'b1);
            trainee = trainee % 3 + 1;
          end
        end
        if (start < 0 && i >= 40 && last_handover[0] == now) start = now + 6;
        if (start >= 0) begin
          if (now - start == 2) send_resolved_redirect(2, model.thread[2].fetch_count - 1);
          if (now - start == 2 + offset) axi_write(REG_CONTROL, 32'h0000_000F, 4'hF, 1'b0);
          if (now - start == 8 || now - start == 14 || now - start == 20)
            send_resolved_redirect(1, model.thread[1].fetch_count - 1);
          if (now == start && last_handover[0] != now) fail("slot_wait_worst: thread 0 not handing over every sixth cycle before the pattern");
          if (last_handover[0] == now && now > start) begin
            if (previous >= 0 && now - previous > longest) longest = now - previous;
            previous = now;
          end
          if (now - start >= 60) break;
        end
      end
      require(start >= 0, "slot_wait_worst: a hand-over of thread 0 to start from");
      wait_requests_sent();
      while (write_queue.size() > 0 || write_state != ENGINE_IDLE) cycles(1);
      while (train_wait) cycles(1);
      $display("slot_wait_worst: enabling write at start + %0d, longest gap between hand-overs of thread 0 %0d cycles",
               2 + offset, longest);
      if (longest > 4 + SLOT_WAIT_BOUND)
        fail($sformatf("slot_wait_worst: thread 0 handed over entries %0d cycles apart, the loop and the wait bound allow %0d",
                       longest, 4 + SLOT_WAIT_BOUND));
      if (longest > worst) worst = longest;
    end
    if (worst != 4 + SLOT_WAIT_BOUND)
      fail($sformatf("slot_wait_worst: the longest gap was %0d cycles, the worst case gives %0d", worst, 4 + SLOT_WAIT_BOUND));
    axi_write(REG_CONTROL, 32'h0000_000F);
    backend_on = 1'b1;
    start_all();
  endtask

  task automatic test_review();
    build_program();
    power_on();
    backend_on = 1'b1;
    dr1_redirect_at_release();
    dr2_first_redirect_idle();
    model_single_thread_loop();
    run_traffic(300);
    dr3_squash_output_and_readahead();
    dr4_full_queue_youngest();
    dr5_updates_then_two_redirects();
    model_training_alone();
    redirect_bound_with_backlog();
    redirect_newest_retired();
    restart_before_retire();
    queue_limits_62_63();
    enable_after_disabled_restores();
    restore_order_at_port();
    slot_wait_worst();
    run_traffic(600, 80);
    require(bounds_met > 30, "redirect bounds checked");
    finish_run();
  endtask

  // ---------------------------------------------------------------- random
  task automatic test_random();
    bit [31:0] data;
    build_program(1'b1);
    power_on();
    backend_on = 1'b1;
    axi_background = 1'b1;
    axi_background_percent = 20;
    start_all();
    for (int phase = 0; phase < 10; phase++) begin
      train_percent = pick(0, 80);
      latency_min   = pick(1, 4);
      latency_max   = latency_min + pick(0, 20);
      foreach (storm_percent[t]) storm_percent[t] = chance(40) ? pick(1, 8) : 0;
      case (pick(0, 5))
        0: axi_write(REG_CONTROL, 32'(pick(0, 15)));
        1: axi_write(REG_COUNTER_CLEAR, 32'h1);
        2: axi_write(REG_STATUS, 32'h0000_0FF0, 4'(pick(0, 15)));
        3: axi_write(REG_CONTROL, 32'h0000_000F);
        default: axi_read(12'(pick(0, 4095)), data);
      endcase
      run_traffic(1000, pick(50, 100));
    end
    axi_write(REG_CONTROL, 32'h0000_000F);
    run_traffic(500);
    require(redirects_applied > 100, "redirects");
    require(trainings > 50, "training updates");
    finish_run();
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================
  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    seed_random(seed);
    model = new(RAS_DEPTH);
    code  = new();
    for (int t = 0; t < THREADS; t++) begin
      backend[t]           = new(t, code);
      retire_enable[t]     = 1'b1;
      storm_percent[t]     = 0;
      bound_active[t]      = 1'b0;
      bound_start[t]       = 0;
      last_handover[t]     = 0;
      last_present[t]      = 0;
      last_progress[t]     = 0;
      last_backlog[t]      = 0;
      last_restart[t]      = 0;
      take_left[t]         = -1;
      restore_at[t]        = -1;
      first_new_at[t]      = -1;
      progress_from[t]     = 0;
      progress_void[t]     = 1'b1;
      enable_change[t]     = 0;
      enable_moving[t]     = 1'b0;
    end
    scan_in = SCAN_CHAINS'(random_word());
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload":           test_workload();
      "redirect_storm_one": test_redirect_storm(1'b0);
      "redirect_storm_all": test_redirect_storm(1'b1);
      "updates":            test_updates();
      "collisions":         test_collisions();
      "reset_core":         test_reset_core();
      "reset_axi":          test_reset_axi();
      "registers":          test_registers();
      "queue_limits":       test_queue_limits();
      "return_stack":       test_return_stack();
      "review":             test_review();
      "random":             test_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin : watchdog
    static longint limit = 120000;
    void'($value$plusargs("cycles=%d", limit));
    void'($value$plusargs("error_limit=%d", error_limit));
    wait (edge_count >= limit || errors > error_limit);
    if (errors > error_limit) $display("BENCH FAIL stopped after %0d failed checks", errors);
    else $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, limit);
    $display("FIGURE cycles %0d", edge_count);
    $error("run stopped early");
    $finish;
  end

endmodule
