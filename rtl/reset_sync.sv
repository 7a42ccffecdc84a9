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

  // ---------------------------------------------------------------- test bypass
  // Test mode takes reset straight from the pin so that the tester controls it.
  // The select is built from cells, because synthesis folded a plain mux into a
  // gate whose redundant term let the pin reach the registers with test_mode low.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_reset_select (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (test_mode_n),
    .B2 (stage_second),
    .Y  (reset_out_n)
  );

endmodule
