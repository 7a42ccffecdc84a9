// ============================================================================
// bad_netlist.v : one macro and a few cells for an oversized core
// ============================================================================
module frogfish (core_clk, fetch_ready, fetch_valid);
  input core_clk;
  input fetch_ready;
  output fetch_valid;
  wire ready_buffered;
  wire valid_qn;

  BUFx4_ASAP7_75t_R input_buffer (
    .A(fetch_ready),
    .Y(ready_buffered)
  );
  DFFHQNx1_ASAP7_75t_R valid_flop (
    .CLK(core_clk),
    .D(ready_buffered),
    .QN(valid_qn)
  );
  INVx2_ASAP7_75t_R valid_inverter (
    .A(valid_qn),
    .Y(fetch_valid)
  );
  fakeregfile_64x64 \u_target_queue.g_thread[0].u_low.u_macro  (
    .clk(core_clk)
  );
endmodule
