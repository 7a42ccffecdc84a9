// ============================================================================
// thread_state.sv : per-thread fetch address, history and stack pointer
// ============================================================================
module thread_state
  import frogfish_pkg::*;
#(
  parameter int RAS_DEPTH = 16
) (
  input  logic                        clock,
  input  logic                        reset_n,

  // ---------------------------------------------------------------- prediction in P3
  input  logic                        advance_valid,
  input  logic [THREAD_BITS-1:0]      advance_thread,
  input  logic [47:2]                 advance_target,
  input  logic                        advance_taken,
  input  logic                        advance_push,
  input  logic                        advance_pop,

  // ---------------------------------------------------------------- redirect in r1
  input  logic                        redirect_apply,
  input  logic [THREAD_BITS-1:0]      redirect_thread,
  input  logic [47:2]                 redirect_target,
  input  logic                        redirect_idle,

  // ---------------------------------------------------------------- restore in r2
  input  logic                        restore_pending,
  input  logic                        restore_valid,
  input  logic [THREAD_BITS-1:0]      restore_thread,
  input  logic [HISTORY_BITS-1:0]     restore_history,
  input  logic [RAS_POINTER_BITS-1:0] restore_pointer,

  // ---------------------------------------------------------------- state
  output logic [THREADS-1:0]          thread_active,
  output logic [47:2]                 thread_address [THREADS],
  output logic [HISTORY_BITS-1:0]     thread_history [THREADS],
  output logic [HISTORY_BITS-1:0]     lookup_history [THREADS],
  output logic [RAS_POINTER_BITS-1:0] thread_pointer [THREADS]
);

  localparam logic [RAS_POINTER_BITS-1:0] POINTER_LAST = RAS_POINTER_BITS'(RAS_DEPTH - 1);

  // ---------------------------------------------------------------- history for P0, with the r2 restore passed through
  // The restored history comes straight from the queue read in r2, so that the
  // thread can take P0 in the same cycle. A thread redirected again in that
  // cycle is kept out of P0, so the pending flag alone selects.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      lookup_history[t] = (restore_pending && restore_thread == THREAD_BITS'(t)) ? restore_history : thread_history[t];
    end
  end

  // ---------------------------------------------------------------- active flags
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      thread_active <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (redirect_apply && redirect_thread == THREAD_BITS'(t)) begin
          thread_active[t] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- address, history and pointer
  always_ff @(posedge clock) begin
    for (int t = 0; t < THREADS; t++) begin
      if (redirect_apply && redirect_thread == THREAD_BITS'(t)) begin
        thread_address[t] <= redirect_target;
        if (redirect_idle) begin
          thread_history[t] <= '0;
          thread_pointer[t] <= '0;
        end
      end else if (restore_valid && restore_thread == THREAD_BITS'(t)) begin
        thread_history[t] <= restore_history;
        thread_pointer[t] <= restore_pointer;
      end else if (advance_valid && advance_thread == THREAD_BITS'(t)) begin
        thread_address[t] <= advance_target;
        thread_history[t] <= {thread_history[t][HISTORY_BITS-2:0], advance_taken};
        if (advance_push) begin
          thread_pointer[t] <= (thread_pointer[t] == POINTER_LAST) ? '0 : thread_pointer[t] + 1'b1;
        end else if (advance_pop) begin
          thread_pointer[t] <= (thread_pointer[t] == '0) ? POINTER_LAST : thread_pointer[t] - 1'b1;
        end
      end
    end
  end

endmodule
