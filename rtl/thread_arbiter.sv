// ============================================================================
// thread_arbiter.sv : table slot arbiter and prediction pipeline control
// ============================================================================
module thread_arbiter
  import frogfish_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset_n,

  // ---------------------------------------------------------------- thread conditions
  input  logic [THREADS-1:0]      thread_enable,
  input  logic [THREADS-1:0]      thread_active,
  input  logic [THREADS-1:0]      queue_full,
  input  logic [47:2]             thread_address [THREADS],
  input  logic [HISTORY_BITS-1:0] thread_history [THREADS],

  // ---------------------------------------------------------------- redirect in r1
  input  logic                    redirect_valid,
  input  logic                    redirect_apply,
  input  logic [THREAD_BITS-1:0]  redirect_thread,

  // ---------------------------------------------------------------- training update slots
  input  logic                    update_read_request,
  input  logic                    update_write_request,
  input  logic [32:5]             update_address,
  input  logic [HISTORY_BITS-1:0] update_history,

  // ---------------------------------------------------------------- table slot in P0
  output logic                    slot_predict,
  output logic                    slot_update_read,
  output logic                    slot_update_write,
  output logic                    slot_sweep,
  output logic [32:2]             slot_address,
  output logic [HISTORY_BITS-1:0] slot_history,
  output logic                    tables_ready,
  output logic [SET_BITS-1:0]     sweep_row,

  // ---------------------------------------------------------------- pipeline P1 to P3
  output logic                    p1_update,
  output logic [THREAD_BITS-1:0]  p1_thread,
  output logic                    p2_update,
  output logic [THREAD_BITS-1:0]  p2_thread,
  output logic [THREAD_BITS-1:0]  p3_thread,
  output logic                    advance_valid
);

  logic                   p1_valid;
  logic                   p2_valid;
  logic                   p3_valid;
  logic                   squash_p1;
  logic                   squash_p2;
  logic                   squash_p3;

  logic [THREADS-1:0]     in_flight;
  logic [THREADS-1:0]     eligible;
  logic [THREADS-1:0]     restore_pending;
  logic [THREADS-1:0]     restore_eligible;
  logic [THREADS-1:0]     restore_pick;
  logic [THREADS-1:0]     older [THREADS];
  logic                   restore_found;
  logic [THREAD_BITS-1:0] restore_thread;
  logic                   restore_win;

  logic [THREAD_BITS-1:0] round_robin_next;
  logic [THREAD_BITS-1:0] round_robin_thread;
  logic [THREAD_BITS-1:0] round_robin_candidate;
  logic                   round_robin_found;
  logic                   round_robin_win;

  logic [THREAD_BITS-1:0] slot_thread;

  // ---------------------------------------------------------------- squash in r1
  assign squash_p1 = redirect_apply & (p1_thread == redirect_thread);
  assign squash_p2 = redirect_apply & (p2_thread == redirect_thread);
  assign squash_p3 = redirect_apply & (p3_thread == redirect_thread);

  assign advance_valid = p3_valid & ~squash_p3;

  // ---------------------------------------------------------------- eligibility
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      in_flight[t] = (p1_valid & (p1_thread == THREAD_BITS'(t))) | (p2_valid & (p2_thread == THREAD_BITS'(t))) | (p3_valid & (p3_thread == THREAD_BITS'(t)));
      eligible[t]  = thread_enable[t] & thread_active[t] & ~in_flight[t] & ~queue_full[t] & ~(redirect_valid & (redirect_thread == THREAD_BITS'(t)));
    end
  end

  assign restore_eligible = eligible & restore_pending;

  // ---------------------------------------------------------------- restored threads, oldest first
  always_comb begin
    restore_found  = 1'b0;
    restore_thread = '0;
    for (int t = 0; t < THREADS; t++) begin
      restore_pick[t] = restore_eligible[t] & ~|(restore_eligible & older[t]);
      if (restore_pick[t]) begin
        restore_found  = 1'b1;
        restore_thread = THREAD_BITS'(t);
      end
    end
  end

  // ---------------------------------------------------------------- round robin
  always_comb begin
    round_robin_found     = 1'b0;
    round_robin_thread    = round_robin_next;
    round_robin_candidate = round_robin_next;
    for (int offset = THREADS - 1; offset >= 0; offset--) begin
      round_robin_candidate = round_robin_next + THREAD_BITS'(offset);
      if (eligible[round_robin_candidate]) begin
        round_robin_found  = 1'b1;
        round_robin_thread = round_robin_candidate;
      end
    end
  end

  // ---------------------------------------------------------------- slot priority
  // The write slot is P2 of its read slot and goes ahead of everything, so it
  // always follows the read slot by exactly two cycles.
  assign slot_sweep        = ~tables_ready;
  assign slot_update_write = tables_ready & update_write_request;
  assign restore_win       = tables_ready & ~update_write_request & restore_found;
  assign slot_update_read  = tables_ready & ~update_write_request & ~restore_found & update_read_request;
  assign round_robin_win   = tables_ready & ~update_write_request & ~restore_found & ~update_read_request & round_robin_found;
  assign slot_predict      = restore_win | round_robin_win;
  assign slot_thread       = restore_found ? restore_thread : round_robin_thread;

  // ---------------------------------------------------------------- slot address and history
  always_comb begin
    slot_address = thread_address[slot_thread][32:2];
    slot_history = thread_history[slot_thread];
    if (slot_update_read | slot_update_write) begin
      slot_address = {update_address, 3'b000};
      slot_history = update_history;
    end
  end

  // ---------------------------------------------------------------- table sweep
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sweep_row    <= '0;
      tables_ready <= 1'b0;
    end else if (!tables_ready) begin
      sweep_row <= sweep_row + 1'b1;
      if (&sweep_row) begin
        tables_ready <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- pipeline registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      p1_valid  <= 1'b0;
      p1_update <= 1'b0;
      p2_valid  <= 1'b0;
      p2_update <= 1'b0;
      p3_valid  <= 1'b0;
    end else begin
      p1_valid  <= slot_predict;
      p1_update <= slot_update_read;
      p2_valid  <= p1_valid & ~squash_p1;
      p2_update <= p1_update;
      p3_valid  <= p2_valid & ~squash_p2;
    end
  end

  always_ff @(posedge clock) begin
    p1_thread <= slot_thread;
    p2_thread <= p1_thread;
    p3_thread <= p2_thread;
  end

  // ---------------------------------------------------------------- round robin pointer
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      round_robin_next <= '0;
    end else if (round_robin_win) begin
      round_robin_next <= round_robin_thread + 1'b1;
    end
  end

  // ---------------------------------------------------------------- restore flags and their order
  // A restored thread that is disabled leaves the order, so that it cannot
  // take a slot ahead of a training read once it is enabled again.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      restore_pending <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (redirect_apply && redirect_thread == THREAD_BITS'(t)) begin
          restore_pending[t] <= 1'b1;
        end else if (restore_win && restore_thread == THREAD_BITS'(t)) begin
          restore_pending[t] <= 1'b0;
        end else if (!thread_enable[t]) begin
          restore_pending[t] <= 1'b0;
        end
      end
    end
  end

  // A newly restored thread is younger than every thread still waiting.
  always_ff @(posedge clock) begin
    for (int t = 0; t < THREADS; t++) begin
      if (redirect_apply && redirect_thread == THREAD_BITS'(t)) begin
        older[t] <= restore_pending & ~(THREADS'(1) << t);
      end else if (redirect_apply) begin
        older[t][redirect_thread] <= 1'b0;
      end
    end
  end

endmodule
