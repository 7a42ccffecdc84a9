// ============================================================================
// next_address.sv : next fetch address, slot mask and queue entry
// ============================================================================
module next_address
  import frogfish_pkg::*;
(
  input  logic                         clock,
  input  logic [THREAD_BITS-1:0]       p2_thread,
  input  logic [THREAD_BITS-1:0]       p3_thread,
  input  logic [47:2]                  thread_address [THREADS],
  input  logic [HISTORY_BITS-1:0]      thread_history [THREADS],
  input  logic [RAS_POINTER_BITS-1:0]  thread_pointer [THREADS],

  // ---------------------------------------------------------------- branch choice in P2
  input  logic                         taken,
  input  logic [1:0]                   winner_type,
  input  logic [SLOT_BITS-1:0]         winner_slot,
  input  logic [SHORT_TARGET_BITS-1:0] winner_target,
  input  logic [47:2]                  return_top,

  // ---------------------------------------------------------------- result in P3
  output logic [47:2]                  next_target,
  output logic                         next_taken,
  output logic                         next_push,
  output logic                         next_pop,
  output logic [47:2]                  push_address,
  output logic [ENTRY_WIDTH-1:0]       entry
);

  logic [47:2]          start;
  logic [47:2]          fall_through;
  logic [47:2]          branch_target;
  logic [47:2]          target;
  logic [SLOTS-1:0]     mask;
  logic [SLOTS-1:0]     next_mask;
  logic [SLOT_BITS-1:0] next_slot;
  logic [47:2]          block;

  // ---------------------------------------------------------------- P2 target and mask
  assign start         = thread_address[p2_thread];
  assign fall_through  = {start[47:5] + 1'b1, 3'b000};
  assign branch_target = (winner_type == BRANCH_RETURN) ? return_top : {start[47:40], winner_target};
  assign target        = taken ? branch_target : fall_through;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      mask[s] = (s >= start[4:2]) & (~taken | (s <= winner_slot));
    end
  end

  always_ff @(posedge clock) begin
    next_target <= target;
    next_mask   <= mask;
    next_taken  <= taken;
    next_push   <= taken & (winner_type == BRANCH_CALL);
    next_pop    <= taken & (winner_type == BRANCH_RETURN);
    next_slot   <= winner_slot;
  end

  // ---------------------------------------------------------------- P3 entry and return address
  assign block        = thread_address[p3_thread];
  assign push_address = {block[47:5], next_slot} + 1'b1;

  assign entry = {next_taken, thread_pointer[p3_thread], thread_history[p3_thread], next_mask, next_target, block};

endmodule
