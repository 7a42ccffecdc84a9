// ============================================================================
// event_counters.sv : per-thread event counters
// ============================================================================
module event_counters
  import frogfish_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   clear,

  // ---------------------------------------------------------------- events
  input  logic                   predicted_valid,
  input  logic [THREAD_BITS-1:0] predicted_thread,
  input  logic                   fetched_valid,
  input  logic [THREAD_BITS-1:0] fetched_thread,
  input  logic                   redirected_valid,
  input  logic [THREAD_BITS-1:0] redirected_thread,
  input  logic                   trained_valid,
  input  logic [THREAD_BITS-1:0] trained_thread,

  // ---------------------------------------------------------------- counts, four per thread in register order
  output logic [31:0]            counts [THREADS * 4]
);

  logic [3:0] event_valid;
  logic [1:0] event_thread [4];

  assign event_valid     = {trained_valid, redirected_valid, fetched_valid, predicted_valid};
  assign event_thread[0] = predicted_thread;
  assign event_thread[1] = fetched_thread;
  assign event_thread[2] = redirected_thread;
  assign event_thread[3] = trained_thread;

  always_ff @(posedge clock) begin
    for (int t = 0; t < THREADS; t++) begin
      for (int k = 0; k < 4; k++) begin
        if (!reset_n || clear) begin
          counts[t * 4 + k] <= '0;
        end else if (event_valid[k] && event_thread[k] == THREAD_BITS'(t)) begin
          counts[t * 4 + k] <= counts[t * 4 + k] + 1'b1;
        end
      end
    end
  end

endmodule
