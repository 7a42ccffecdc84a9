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

  // ---------------------------------------------------------------- synchronous assert and release
  // Both edges of the pin pass the two flops, so that reset reaches every
  // register of the domain on a clock edge and never in the middle of a cycle.
  always_ff @(posedge clock) begin
    stage_first  <= reset_in_n;
    stage_second <= stage_first;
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
