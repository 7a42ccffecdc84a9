// ============================================================================
// queue128_bad_netlist.v : macros behind the 128-entry bad floorplan cases
// ============================================================================
module frogfish(core_clk, fetch_valid, fetch_ready, redirect_valid);
  input core_clk;
  output fetch_valid;
  input fetch_ready;
  input redirect_valid;
  fakeram_256x128 \u_direction_table.g_macro[0].u_counters.u_macro  (
    .clk(core_clk)
  );
  fakeram_256x128 \u_direction_table.g_macro[1].u_counters.u_macro  (
    .clk(core_clk)
  );
  fakeram_256x64 \u_btb.g_way[0].u_way.u_macro  (
    .clk(core_clk)
  );
  fakeram_256x64 \u_btb.g_way[1].u_way.u_macro  (
    .clk(core_clk)
  );
  fakeram_256x64 \u_btb.g_way[2].u_way.u_macro  (
    .clk(core_clk)
  );
  fakeram_256x64 \u_btb.g_way[3].u_way.u_macro  (
    .clk(core_clk)
  );
  fakeregfile_128x64 \u_target_queue.g_thread[0].u_low.u_macro  (
    .rclk(core_clk)
  );
  fakeregfile_128x64 \u_target_queue.g_thread[0].u_high.u_macro  (
    .rclk(core_clk)
  );
  fakeregfile_128x64 \u_target_queue.g_thread[1].u_low.u_macro  (
    .rclk(core_clk)
  );
  fakeregfile_128x64 \u_target_queue.g_thread[1].u_high.u_macro  (
    .rclk(core_clk)
  );
  fakeregfile_128x64 \u_target_queue.g_thread[2].u_low.u_macro  (
    .rclk(core_clk)
  );
  fakeregfile_128x64 \u_target_queue.g_thread[2].u_high.u_macro  (
    .rclk(core_clk)
  );
  fakeregfile_128x64 \u_target_queue.g_thread[3].u_low.u_macro  (
    .rclk(core_clk)
  );
  fakeregfile_128x64 \u_target_queue.g_thread[3].u_high.u_macro  (
    .rclk(core_clk)
  );
endmodule
