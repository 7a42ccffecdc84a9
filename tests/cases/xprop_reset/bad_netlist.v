// ============================================================================
// bad_netlist.v : control outputs from flops that no reset reaches
// ============================================================================
module frogfish (core_clk, axi_clk, core_rst_n, axi_rst_n, scan_en, test_mode, fetch_valid,
    redirect_ready, update_ready, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
    scan_out);
 input core_clk;
 input axi_clk;
 input core_rst_n;
 input axi_rst_n;
 input scan_en;
 input test_mode;
 output fetch_valid;
 output redirect_ready;
 output update_ready;
 output axi_awready;
 output axi_wready;
 output axi_bvalid;
 output axi_arready;
 output axi_rvalid;
 output [19:0] scan_out;

 wire valid_qn;
 wire bvalid_qn;
 wire tie_low;

 // Each flop toggles from its own output, so an unknown start stays unknown.
 DFFHQNx1_ASAP7_75t_R valid_toggle (.CLK(core_clk),
    .D(valid_qn),
    .QN(valid_qn));
 DFFHQNx1_ASAP7_75t_SL bvalid_toggle (.CLK(axi_clk),
    .D(bvalid_qn),
    .QN(bvalid_qn));
 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 assign fetch_valid = valid_qn;
 assign redirect_ready = tie_low;
 assign update_ready = tie_low;
 assign axi_awready = tie_low;
 assign axi_wready = tie_low;
 assign axi_bvalid = bvalid_qn;
 assign axi_arready = tie_low;
 assign axi_rvalid = tie_low;
 assign scan_out = 20'b0;
endmodule
