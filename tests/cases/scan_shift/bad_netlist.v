// ============================================================================
// bad_netlist.v : two scan chains, one blocked and one tied low
// ============================================================================
module frogfish (core_clk, axi_clk, core_rst_n, axi_rst_n, scan_en, test_mode, scan_in, scan_out);
 input core_clk;
 input axi_clk;
 input core_rst_n;
 input axi_rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain_in;
 wire first_qn;
 wire second_qn;
 wire third_qn;
 wire tie_low;

 BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[0]),
    .Y(chain_in));
 SDFHx1_ASAP7_75t_R first (.CLK(core_clk),
    .QN(first_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain_in));
 // The second flop's scan enable is tied low, so it never shifts.
 SDFHx1_ASAP7_75t_SL second (.CLK(core_clk),
    .QN(second_qn),
    .D(tie_low),
    .SE(tie_low),
    .SI(first_qn));
 SDFHx1_ASAP7_75t_R third (.CLK(core_clk),
    .QN(third_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(second_qn));
 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 TIELOx1_ASAP7_75t_R unused_chain (.L(scan_out[1]));
 TAPCELL_ASAP7_75t_R tap ();
 assign scan_out[0] = third_qn;
endmodule
