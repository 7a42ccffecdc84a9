// ============================================================================
// reset_sync.sv : two-flop reset synchronizer with test bypass
// ============================================================================
module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_first;
  logic stage_second;

  // ---------------------------------------------------------------- asynchronous assert, synchronous release
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Test mode takes reset straight from the pin so that the tester controls it.
  assign reset_out_n = test_mode ? reset_in_n : stage_second;

endmodule
