// ============================================================================
// frogfish.sv : four-thread branch predictor and fetch-target queue
// ============================================================================
module frogfish
  import frogfish_pkg::*;
#(
  parameter int RAS_DEPTH = 24
) (
  // ---------------------------------------------------------------- clocks and resets
  input  logic                     core_clk,
  input  logic                     axi_clk,
  input  logic                     core_rst_n,
  input  logic                     axi_rst_n,

  // ---------------------------------------------------------------- fetch port
  output logic                     fetch_valid,
  input  logic                     fetch_ready,
  output logic [1:0]               fetch_thread,
  output logic [5:0]               fetch_entry,
  output logic [47:2]              fetch_start,
  output logic [47:2]              fetch_target,
  output logic [7:0]               fetch_slot_mask,
  output logic                     fetch_taken,

  // ---------------------------------------------------------------- redirect port
  input  logic                     redirect_valid,
  output logic                     redirect_ready,
  input  logic [1:0]               redirect_thread,
  input  logic [5:0]               redirect_entry,
  input  logic [47:2]              redirect_target,
  input  logic                     redirect_taken,

  // ---------------------------------------------------------------- retire update port
  input  logic                     update_valid,
  output logic                     update_ready,
  input  logic [1:0]               update_thread,
  input  logic [5:0]               update_entry,
  input  logic                     update_train,
  input  logic                     update_branch0_valid,
  input  logic [2:0]               update_branch0_slot,
  input  logic [1:0]               update_branch0_type,
  input  logic                     update_branch0_taken,
  input  logic [47:2]              update_branch0_target,
  input  logic                     update_branch1_valid,
  input  logic [2:0]               update_branch1_slot,
  input  logic [1:0]               update_branch1_type,
  input  logic                     update_branch1_taken,
  input  logic [47:2]              update_branch1_target,

  // ---------------------------------------------------------------- AXI4-Lite
  input  logic                     axi_awvalid,
  output logic                     axi_awready,
  input  logic [11:0]              axi_awaddr,
  input  logic                     axi_wvalid,
  output logic                     axi_wready,
  input  logic [31:0]              axi_wdata,
  input  logic [3:0]               axi_wstrb,
  output logic                     axi_bvalid,
  input  logic                     axi_bready,
  output logic [1:0]               axi_bresp,
  input  logic                     axi_arvalid,
  output logic                     axi_arready,
  input  logic [11:0]              axi_araddr,
  output logic                     axi_rvalid,
  input  logic                     axi_rready,
  output logic [31:0]              axi_rdata,
  output logic [1:0]               axi_rresp,

  // ---------------------------------------------------------------- test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // ---------------------------------------------------------------- resets
  logic core_reset_n;
  logic axi_reset_n;

  reset_sync u_core_reset (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_axi_reset (
    .clock       (axi_clk),
    .reset_in_n  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  // ---------------------------------------------------------------- nets
  logic [THREADS-1:0]            thread_enable;
  logic [THREADS-1:0]            thread_active;
  logic [47:2]                   thread_address [THREADS];
  logic [HISTORY_BITS-1:0]       thread_history [THREADS];
  logic [HISTORY_BITS-1:0]       lookup_history [THREADS];
  logic [RAS_POINTER_BITS-1:0]   thread_pointer [THREADS];

  logic                          slot_predict;
  logic                          slot_update_read;
  logic                          slot_update_write;
  logic                          slot_sweep;
  logic [32:2]                   slot_address;
  logic [HISTORY_BITS-1:0]       slot_history;
  logic                          tables_ready;
  logic [SET_BITS-1:0]           sweep_row;
  logic                          p1_update;
  logic [THREAD_BITS-1:0]        p1_thread;
  logic                          p2_update;
  logic [THREAD_BITS-1:0]        p2_thread;
  logic [THREAD_BITS-1:0]        p3_thread;
  logic                          advance_valid;

  logic [SET_BITS-1:0]           set_index;
  logic [TAG_BITS-1:0]           tag;
  logic [COUNTER_INDEX_BITS-1:0] counter_index;

  logic [BTB_WAYS-1:0]           way_hit;
  logic [1:0]                    way_type   [BTB_WAYS];
  logic [SLOT_BITS-1:0]          way_slot   [BTB_WAYS];
  logic [SHORT_TARGET_BITS-1:0]  way_target [BTB_WAYS];
  logic [GROUP_BITS-1:0]         group_counters;

  logic                          taken;
  logic [1:0]                    winner_type;
  logic [SLOT_BITS-1:0]          winner_slot;
  logic [SHORT_TARGET_BITS-1:0]  winner_target;
  logic [47:2]                   return_top;
  logic [47:2]                   next_target;
  logic                          next_taken;
  logic                          next_push;
  logic                          next_pop;
  logic [47:2]                   push_address;
  logic [ENTRY_WIDTH-1:0]        entry;

  logic [QUEUE_POINTER_BITS-1:0] retire_pointer   [THREADS];
  logic [QUEUE_POINTER_BITS-1:0] handover_pointer [THREADS];
  logic [QUEUE_POINTER_BITS-1:0] drain_pointer    [THREADS];
  logic [QUEUE_POINTER_BITS-1:0] write_pointer    [THREADS];
  logic [THREADS-1:0]            queue_full;
  logic [THREADS-1:0]            newest_retired;
  logic [ENTRY_WIDTH-1:0]        read_data [THREADS];
  logic [THREADS-1:0]            drain_request;
  logic [THREADS-1:0]            drain_grant;
  logic                          fetch_present;
  logic                          handover_valid;

  logic                          flush_valid;
  logic                          flush_apply;
  logic [THREAD_BITS-1:0]        flush_thread;
  logic [ENTRY_BITS-1:0]         flush_entry;
  logic [47:2]                   flush_target;
  logic [QUEUE_POINTER_BITS-1:0] flush_pointer;
  logic                          flush_idle;
  logic                          flush_read;
  logic                          flush_error;
  logic                          restore_pending;
  logic                          restore_valid;
  logic [THREAD_BITS-1:0]        restore_thread;
  logic [HISTORY_BITS-1:0]       restore_history;
  logic [RAS_POINTER_BITS-1:0]   restore_pointer;

  logic                          update_open;
  logic [1:0]                    update_branch_valid;
  logic [1:0]                    update_branch_taken;
  logic [SLOT_BITS-1:0]          update_branch_slot   [2];
  logic [1:0]                    update_branch_type   [2];
  logic [SHORT_TARGET_BITS-1:0]  update_branch_target [2];
  logic                          retire_valid;
  logic [THREAD_BITS-1:0]        update_stage_thread;
  logic [QUEUE_POINTER_BITS-1:0] retire_target;
  logic                          update_read_valid;
  logic [ENTRY_BITS-1:0]         update_stage_entry;
  logic                          read_slot_request;
  logic [32:5]                   update_address;
  logic [HISTORY_BITS-1:0]       update_history;
  logic [1:0]                    branch_valid;
  logic [1:0]                    branch_taken;
  logic [SLOT_BITS-1:0]          branch_slot   [2];
  logic [1:0]                    branch_type   [2];
  logic [SHORT_TARGET_BITS-1:0]  branch_target [2];
  logic                          update_error;
  logic                          trained;

  logic                          control_write;
  logic [THREADS-1:0]            control_data;
  logic                          status_write;
  logic [7:0]                    status_clear;
  logic                          counter_clear_write;
  logic [THREADS-1:0]            control;
  logic                          counter_clear;
  logic [THREADS-1:0]            redirect_error;
  logic [THREADS-1:0]            update_error_bits;
  logic [31:0]                   counts [THREADS * 4];

  // ---------------------------------------------------------------- ports closed in reset
  assign fetch_valid    = fetch_present & core_reset_n;
  assign redirect_ready = tables_ready & core_reset_n;
  assign update_ready   = update_open & core_reset_n;

  // The flow stitches the chains, so the scan outputs stay low until then.
  assign scan_out = '0;

  // ---------------------------------------------------------------- prediction pipeline
  thread_arbiter u_thread_arbiter (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .thread_enable        (thread_enable),
    .thread_active        (thread_active),
    .queue_full           (queue_full),
    .thread_address       (thread_address),
    .thread_history       (lookup_history),
    .redirect_valid       (flush_valid),
    .redirect_apply       (flush_apply),
    .redirect_thread      (flush_thread),
    .update_read_request  (read_slot_request),
    .update_write_request (p2_update),
    .update_address       (update_address),
    .update_history       (update_history),
    .slot_predict         (slot_predict),
    .slot_update_read     (slot_update_read),
    .slot_update_write    (slot_update_write),
    .slot_sweep           (slot_sweep),
    .slot_address         (slot_address),
    .slot_history         (slot_history),
    .tables_ready         (tables_ready),
    .sweep_row            (sweep_row),
    .p1_update            (p1_update),
    .p1_thread            (p1_thread),
    .p2_update            (p2_update),
    .p2_thread            (p2_thread),
    .p3_thread            (p3_thread),
    .advance_valid        (advance_valid)
  );

  index_hash u_index_hash (
    .address       (slot_address[32:5]),
    .history       (slot_history),
    .set_index     (set_index),
    .tag           (tag),
    .counter_index (counter_index)
  );

  btb u_btb (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .slot_read     (slot_predict | slot_update_read),
    .slot_write    (slot_update_write),
    .slot_sweep    (slot_sweep),
    .set_index     (set_index),
    .sweep_row     (sweep_row),
    .tag           (tag),
    .start_slot    (slot_address[4:2]),
    .decide        (p1_update),
    .branch_valid  (branch_valid),
    .branch_taken  (branch_taken),
    .branch_slot   (branch_slot),
    .branch_type   (branch_type),
    .branch_target (branch_target),
    .way_hit       (way_hit),
    .way_type      (way_type),
    .way_slot      (way_slot),
    .way_target    (way_target)
  );

  direction_table u_direction_table (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_en),
    .slot_read      (slot_predict | slot_update_read),
    .slot_write     (slot_update_write),
    .slot_sweep     (slot_sweep),
    .counter_index  (counter_index),
    .sweep_row      (sweep_row),
    .capture        (p1_update),
    .branch_valid   (branch_valid),
    .branch_taken   (branch_taken),
    .branch_slot    (branch_slot),
    .branch_type    (branch_type),
    .group_counters (group_counters)
  );

  branch_select u_branch_select (
    .way_hit        (way_hit),
    .way_type       (way_type),
    .way_slot       (way_slot),
    .way_target     (way_target),
    .group_counters (group_counters),
    .taken          (taken),
    .winner_type    (winner_type),
    .winner_slot    (winner_slot),
    .winner_target  (winner_target)
  );

  return_stack #(
    .RAS_DEPTH (RAS_DEPTH)
  ) u_return_stack (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_en),
    .push_valid     (advance_valid & next_push),
    .push_thread    (p3_thread),
    .push_address   (push_address),
    .thread_pointer (thread_pointer),
    .read_thread    (p1_thread),
    .top            (return_top)
  );

  next_address u_next_address (
    .clock          (core_clk),
    .p2_thread      (p2_thread),
    .p3_thread      (p3_thread),
    .thread_address (thread_address),
    .thread_history (thread_history),
    .thread_pointer (thread_pointer),
    .taken          (taken),
    .winner_type    (winner_type),
    .winner_slot    (winner_slot),
    .winner_target  (winner_target),
    .return_top     (return_top),
    .next_target    (next_target),
    .next_taken     (next_taken),
    .next_push      (next_push),
    .next_pop       (next_pop),
    .push_address   (push_address),
    .entry          (entry)
  );

  thread_state #(
    .RAS_DEPTH (RAS_DEPTH)
  ) u_thread_state (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .advance_valid   (advance_valid),
    .advance_thread  (p3_thread),
    .advance_target  (next_target),
    .advance_taken   (next_taken),
    .advance_push    (next_push),
    .advance_pop     (next_pop),
    .redirect_apply  (flush_apply),
    .redirect_thread (flush_thread),
    .redirect_target (flush_target),
    .redirect_idle   (flush_idle),
    .restore_pending (restore_pending),
    .restore_valid   (restore_valid),
    .restore_thread  (restore_thread),
    .restore_history (restore_history),
    .restore_pointer (restore_pointer),
    .thread_active   (thread_active),
    .thread_address  (thread_address),
    .thread_history  (thread_history),
    .lookup_history  (lookup_history),
    .thread_pointer  (thread_pointer)
  );

  // ---------------------------------------------------------------- queues and fetch
  target_queue u_target_queue (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .write_valid          (advance_valid),
    .write_thread         (p3_thread),
    .write_data           (entry),
    .redirect_read_valid  (flush_read),
    .redirect_read_thread (flush_thread),
    .redirect_read_entry  (flush_entry),
    .update_read_valid    (update_read_valid),
    .update_read_thread   (update_stage_thread),
    .update_read_entry    (update_stage_entry),
    .drain_request        (drain_request),
    .drain_grant          (drain_grant),
    .read_data            (read_data),
    .handover_valid       (handover_valid),
    .handover_thread      (fetch_thread),
    .redirect_apply       (flush_apply),
    .redirect_thread      (flush_thread),
    .redirect_pointer     (flush_pointer),
    .redirect_idle        (flush_idle),
    .retire_valid         (retire_valid),
    .retire_thread        (update_stage_thread),
    .retire_target        (retire_target),
    .retire_pointer       (retire_pointer),
    .handover_pointer     (handover_pointer),
    .drain_pointer        (drain_pointer),
    .write_pointer        (write_pointer),
    .queue_full           (queue_full),
    .newest_retired       (newest_retired)
  );

  fetch_port u_fetch_port (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_en),
    .fetch_valid     (fetch_present),
    .fetch_ready     (fetch_ready),
    .fetch_thread    (fetch_thread),
    .fetch_entry     (fetch_entry),
    .fetch_start     (fetch_start),
    .fetch_target    (fetch_target),
    .fetch_slot_mask (fetch_slot_mask),
    .fetch_taken     (fetch_taken),
    .redirect_valid  (flush_valid),
    .redirect_apply  (flush_apply),
    .redirect_thread (flush_thread),
    .retire_pointer  (retire_pointer),
    .drain_pointer   (drain_pointer),
    .write_pointer   (write_pointer),
    .drain_request   (drain_request),
    .drain_grant     (drain_grant),
    .read_data       (read_data),
    .handover_valid  (handover_valid)
  );

  // ---------------------------------------------------------------- redirect and update ports
  redirect_unit u_redirect_unit (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .tables_ready     (tables_ready),
    .redirect_valid   (redirect_valid),
    .redirect_thread  (redirect_thread),
    .redirect_entry   (redirect_entry),
    .redirect_target  (redirect_target),
    .redirect_taken   (redirect_taken),
    .thread_active    (thread_active),
    .retire_pointer   (retire_pointer),
    .handover_pointer (handover_pointer),
    .newest_retired   (newest_retired),
    .read_data        (read_data),
    .flush_valid      (flush_valid),
    .flush_apply      (flush_apply),
    .flush_thread     (flush_thread),
    .flush_entry      (flush_entry),
    .flush_target     (flush_target),
    .flush_pointer    (flush_pointer),
    .flush_idle       (flush_idle),
    .flush_read       (flush_read),
    .flush_error      (flush_error),
    .restore_pending  (restore_pending),
    .restore_valid    (restore_valid),
    .restore_thread   (restore_thread),
    .restore_history  (restore_history),
    .restore_pointer  (restore_pointer)
  );

  assign update_branch_valid     = {update_branch1_valid, update_branch0_valid};
  assign update_branch_taken     = {update_branch1_taken, update_branch0_taken};
  assign update_branch_slot[0]   = update_branch0_slot;
  assign update_branch_slot[1]   = update_branch1_slot;
  assign update_branch_type[0]   = update_branch0_type;
  assign update_branch_type[1]   = update_branch1_type;
  assign update_branch_target[0] = update_branch0_target[39:2];
  assign update_branch_target[1] = update_branch1_target[39:2];

  update_unit u_update_unit (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .scan_enable          (scan_en),
    .tables_ready         (tables_ready),
    .update_valid         (update_valid),
    .update_ready         (update_open),
    .update_thread        (update_thread),
    .update_entry         (update_entry),
    .update_train         (update_train),
    .update_branch_valid  (update_branch_valid),
    .update_branch_slot   (update_branch_slot),
    .update_branch_type   (update_branch_type),
    .update_branch_taken  (update_branch_taken),
    .update_branch_target (update_branch_target),
    .flush_apply          (flush_apply),
    .flush_read           (flush_read),
    .flush_thread         (flush_thread),
    .flush_pointer        (flush_pointer),
    .thread_active        (thread_active),
    .retire_pointer       (retire_pointer),
    .handover_pointer     (handover_pointer),
    .read_data            (read_data),
    .retire_valid         (retire_valid),
    .stage_thread         (update_stage_thread),
    .retire_target        (retire_target),
    .queue_read_valid     (update_read_valid),
    .stage_entry          (update_stage_entry),
    .read_slot_request    (read_slot_request),
    .read_slot_grant      (slot_update_read),
    .slot_address         (update_address),
    .slot_history         (update_history),
    .branch_valid         (branch_valid),
    .branch_taken         (branch_taken),
    .branch_slot          (branch_slot),
    .branch_type          (branch_type),
    .branch_target        (branch_target),
    .update_error         (update_error),
    .trained              (trained)
  );

  // ---------------------------------------------------------------- configuration, status and counters
  event_counters u_event_counters (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .clear             (counter_clear),
    .predicted_valid   (advance_valid),
    .predicted_thread  (p3_thread),
    .fetched_valid     (handover_valid),
    .fetched_thread    (fetch_thread),
    .redirected_valid  (flush_apply),
    .redirected_thread (flush_thread),
    .trained_valid     (trained),
    .trained_thread    (update_stage_thread),
    .counts            (counts)
  );

  config_regs u_config_regs (
    .axi_clock             (axi_clk),
    .axi_reset_n           (axi_reset_n),
    .core_clock            (core_clk),
    .core_reset_n          (core_reset_n),
    .control_write         (control_write),
    .control_data          (control_data),
    .status_write          (status_write),
    .status_clear          (status_clear),
    .counter_clear_write   (counter_clear_write),
    .control               (control),
    .thread_enable         (thread_enable),
    .counter_clear         (counter_clear),
    .redirect_error_valid  (flush_error),
    .update_error_valid    (update_error),
    .redirect_error_thread (flush_thread),
    .update_error_thread   (update_stage_thread),
    .redirect_error        (redirect_error),
    .update_error          (update_error_bits)
  );

  axi_slave u_axi_slave (
    .clock               (axi_clk),
    .reset_n             (axi_reset_n),
    .core_reset_n        (core_reset_n),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .control_write       (control_write),
    .control_data        (control_data),
    .status_write        (status_write),
    .status_clear        (status_clear),
    .counter_clear_write (counter_clear_write),
    .control             (control),
    .thread_active       (thread_active),
    .redirect_error      (redirect_error),
    .update_error        (update_error_bits),
    .tables_ready        (tables_ready),
    .counts              (counts)
  );

endmodule
