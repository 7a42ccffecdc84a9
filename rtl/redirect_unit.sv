// ============================================================================
// redirect_unit.sv : redirect port, flush check and history restore
// ============================================================================
module redirect_unit
  import frogfish_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          tables_ready,

  // ---------------------------------------------------------------- redirect port
  input  logic                          redirect_valid,
  input  logic [THREAD_BITS-1:0]        redirect_thread,
  input  logic [ENTRY_BITS-1:0]         redirect_entry,
  input  logic [47:2]                   redirect_target,
  input  logic                          redirect_taken,

  // ---------------------------------------------------------------- queue state
  input  logic [THREADS-1:0]            thread_active,
  input  logic [QUEUE_POINTER_BITS-1:0] retire_pointer   [THREADS],
  input  logic [QUEUE_POINTER_BITS-1:0] handover_pointer [THREADS],
  input  logic [THREADS-1:0]            newest_retired,
  input  logic [ENTRY_WIDTH-1:0]        read_data        [THREADS],

  // ---------------------------------------------------------------- r1 flush
  output logic                          flush_valid,
  output logic                          flush_apply,
  output logic [THREAD_BITS-1:0]        flush_thread,
  output logic [ENTRY_BITS-1:0]         flush_entry,
  output logic [47:2]                   flush_target,
  output logic [QUEUE_POINTER_BITS-1:0] flush_pointer,
  output logic                          flush_idle,
  output logic                          flush_read,
  output logic                          flush_error,

  // ---------------------------------------------------------------- r2 restore
  output logic                          restore_pending,
  output logic                          restore_valid,
  output logic [THREAD_BITS-1:0]        restore_thread,
  output logic [HISTORY_BITS-1:0]       restore_history,
  output logic [RAS_POINTER_BITS-1:0]   restore_pointer
);

  logic                          flush_taken;
  logic [QUEUE_POINTER_BITS-1:0] retire;
  logic [ENTRY_BITS-1:0]         offset;
  logic [QUEUE_POINTER_BITS-1:0] handed;
  logic                          before_retire;
  logic                          restart;
  logic                          in_range;
  logic                          restore_taken;

  // ---------------------------------------------------------------- r0 port registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= redirect_valid & tables_ready;
    end
  end

  always_ff @(posedge clock) begin
    flush_thread <= redirect_thread;
    flush_entry  <= redirect_entry;
    flush_target <= redirect_target;
    flush_taken  <= redirect_taken;
  end

  // ---------------------------------------------------------------- r1 check
  // The entry must lie between the retire pointer and the last entry handed
  // over, or be the one just before the retire pointer. A thread that has not
  // retired since its start holds no such entry, so naming it restarts the
  // thread as if idle. That entry counts as offset -1, which returns every
  // pointer to the retire pointer. The queue read goes out before the check
  // settles and is left unused on a violation or a restart.
  assign retire        = retire_pointer[flush_thread];
  assign offset        = flush_entry - retire[ENTRY_BITS-1:0];
  assign handed        = handover_pointer[flush_thread] - retire;
  assign before_retire = &offset;
  assign restart       = before_retire & ~newest_retired[flush_thread];
  assign in_range      = ({1'b0, offset} < handed) | before_retire;
  assign flush_idle    = ~thread_active[flush_thread] | restart;
  assign flush_apply   = flush_valid & (flush_idle | in_range);
  assign flush_error   = flush_valid & ~flush_idle & ~in_range;
  assign flush_read    = flush_valid & thread_active[flush_thread];
  assign flush_pointer = retire + {before_retire, offset} + 1'b1;

  // ---------------------------------------------------------------- r2 restore from the queue read
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      restore_pending <= 1'b0;
    end else begin
      restore_pending <= flush_apply & ~flush_idle;
    end
  end

  always_ff @(posedge clock) begin
    restore_thread <= flush_thread;
    restore_taken  <= flush_taken;
  end

  // A later redirect of the same thread in r1 wins over this restore.
  assign restore_valid   = restore_pending & ~(flush_apply & (flush_thread == restore_thread));
  assign restore_history = {read_data[restore_thread][ENTRY_HISTORY_LSB +: HISTORY_BITS-1], restore_taken};
  assign restore_pointer = read_data[restore_thread][ENTRY_POINTER_LSB +: RAS_POINTER_BITS];

endmodule
