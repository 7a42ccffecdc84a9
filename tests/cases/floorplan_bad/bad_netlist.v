// ============================================================================
// bad_netlist.v : netlist behind the bad floorplan case
// ============================================================================
module frogfish(core_clk, fetch_valid, fetch_ready);
  input core_clk;
  output fetch_valid;
  input fetch_ready;
  fakeram_256x64 \u_btb.g_way[0].u_way.u_macro  (
    .clk(core_clk)
  );
  fakeregfile_64x64 \u_target_queue.g_thread[0].u_low.u_macro  (
    .rclk(core_clk)
  );
  SDFHx1_ASAP7_75t_R \u_fetch_port.valid_q  (
    .CLK(core_clk),
    .QN(fetch_valid)
  );
endmodule
