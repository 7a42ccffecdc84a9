// ============================================================================
// update_unit.sv : retire update port and training sequence
// ============================================================================
module update_unit
  import frogfish_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          scan_enable,
  input  logic                          tables_ready,

  // ---------------------------------------------------------------- update port
  input  logic                          update_valid,
  output logic                          update_ready,
  input  logic [THREAD_BITS-1:0]        update_thread,
  input  logic [ENTRY_BITS-1:0]         update_entry,
  input  logic                          update_train,
  input  logic [1:0]                    update_branch_valid,
  input  logic [SLOT_BITS-1:0]          update_branch_slot   [2],
  input  logic [1:0]                    update_branch_type   [2],
  input  logic [1:0]                    update_branch_taken,
  input  logic [SHORT_TARGET_BITS-1:0]  update_branch_target [2],

  // ---------------------------------------------------------------- redirect in r1
  input  logic                          flush_apply,
  input  logic                          flush_read,
  input  logic [THREAD_BITS-1:0]        flush_thread,
  input  logic [QUEUE_POINTER_BITS-1:0] flush_pointer,

  // ---------------------------------------------------------------- queue
  input  logic [THREADS-1:0]            thread_active,
  input  logic [QUEUE_POINTER_BITS-1:0] retire_pointer   [THREADS],
  input  logic [QUEUE_POINTER_BITS-1:0] handover_pointer [THREADS],
  input  logic [ENTRY_WIDTH-1:0]        read_data        [THREADS],
  output logic                          retire_valid,
  output logic [THREAD_BITS-1:0]        stage_thread,
  output logic [QUEUE_POINTER_BITS-1:0] retire_target,
  output logic                          queue_read_valid,
  output logic [ENTRY_BITS-1:0]         stage_entry,

  // ---------------------------------------------------------------- table slots
  output logic                          read_slot_request,
  input  logic                          read_slot_grant,
  output logic [32:5]                   slot_address,
  output logic [HISTORY_BITS-1:0]       slot_history,

  // ---------------------------------------------------------------- training branches, held
  output logic [1:0]                    branch_valid,
  output logic [1:0]                    branch_taken,
  output logic [SLOT_BITS-1:0]          branch_slot   [2],
  output logic [1:0]                    branch_type   [2],
  output logic [SHORT_TARGET_BITS-1:0]  branch_target [2],

  // ---------------------------------------------------------------- events
  output logic                          update_error,
  output logic                          trained
);

  logic                          busy;
  logic                          handshake;
  logic                          port_clock;
  logic                          stage_valid;
  logic                          stage_train;

  logic [QUEUE_POINTER_BITS-1:0] retire;
  logic [ENTRY_BITS-1:0]         offset;
  logic [QUEUE_POINTER_BITS-1:0] last;
  logic [QUEUE_POINTER_BITS-1:0] handed;
  logic                          in_range;
  logic                          dropped;

  logic                          read_waiting;
  logic                          read_conflict;
  logic                          data_arriving;
  logic                          slot_waiting;
  logic [32:5]                   entry_start;
  logic [HISTORY_BITS-1:0]       entry_history;
  logic [32:5]                   start;
  logic [HISTORY_BITS-1:0]       history;

  // ---------------------------------------------------------------- handshake
  // The port stays closed from the cycle after a training handshake until the
  // cycle after its read slot. The write slot two cycles later then always
  // comes before the read slot of the next training update.
  assign update_ready = tables_ready & ~busy;
  assign handshake    = update_valid & update_ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else if (handshake && update_train) begin
      busy <= 1'b1;
    end else if (read_slot_grant || dropped) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= handshake;
    end
  end

  // ---------------------------------------------------------------- u0 port registers, held until the read slot
  clock_gate u_port_gate (
    .clock       (clock),
    .enable      (update_ready),
    .scan_enable (scan_enable),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    stage_thread  <= update_thread;
    stage_entry   <= update_entry;
    stage_train   <= update_train;
    branch_valid  <= update_branch_valid;
    branch_taken  <= update_branch_taken;
    branch_slot   <= update_branch_slot;
    branch_type   <= update_branch_type;
    branch_target <= update_branch_target;
  end

  // ---------------------------------------------------------------- u1 check and retire
  // A redirect of the same thread in this cycle moves the last handed-over entry first.
  assign retire        = retire_pointer[stage_thread];
  assign offset        = stage_entry - retire[ENTRY_BITS-1:0];
  assign last          = (flush_apply && flush_thread == stage_thread) ? flush_pointer : handover_pointer[stage_thread];
  assign handed        = last - retire;
  assign in_range      = thread_active[stage_thread] & ({1'b0, offset} < handed);
  assign retire_valid  = stage_valid & in_range;
  assign retire_target = retire + {1'b0, offset} + 1'b1;
  assign update_error  = stage_valid & ~in_range;
  assign trained       = stage_valid & in_range & stage_train;
  assign dropped       = stage_valid & ~in_range & stage_train;

  // ---------------------------------------------------------------- u1 queue read
  // The read in u1 goes out before the check settles and is dropped on a
  // violation. A redirect read of the same thread moves it a cycle later.
  assign read_conflict    = flush_read & (flush_thread == stage_thread);
  assign queue_read_valid = ((stage_valid & stage_train) | read_waiting) & ~read_conflict;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_waiting  <= 1'b0;
      data_arriving <= 1'b0;
      slot_waiting  <= 1'b0;
    end else begin
      read_waiting  <= (trained | read_waiting) & read_conflict;
      data_arriving <= queue_read_valid & (trained | read_waiting);
      slot_waiting  <= read_slot_request & ~read_slot_grant;
    end
  end

  // ---------------------------------------------------------------- u2 start address and history
  assign entry_start   = read_data[stage_thread][ENTRY_START_LSB + 3 +: 28];
  assign entry_history = read_data[stage_thread][ENTRY_HISTORY_LSB +: HISTORY_BITS];

  always_ff @(posedge clock) begin
    if (data_arriving) begin
      start   <= entry_start;
      history <= entry_history;
    end
  end

  // The start address and history stay here until the write slot, which hashes them again.
  assign read_slot_request = data_arriving | slot_waiting;
  assign slot_address      = data_arriving ? entry_start : start;
  assign slot_history      = data_arriving ? entry_history : history;

endmodule
