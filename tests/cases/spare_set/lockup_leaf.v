// ============================================================================
// lockup_leaf.v : netlist behind the lock-up latch leaf case
// ============================================================================
module frogfish (core_clk, scan_en, fetch_ready, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input fetch_ready;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire leaf_0;
  wire leaf_1;
  wire flop_a_qn;
  wire lockup_0_q;
  wire spare_0_low;
  wire spare_0_high;

  BUFx4_ASAP7_75t_L clkbuf_0 (.A(core_clk), .Y(leaf_0));
  BUFx4_ASAP7_75t_L clkbuf_1 (.A(core_clk), .Y(leaf_1));
  SDFHx1_ASAP7_75t_R flop_a (.CLK(leaf_0), .D(fetch_ready), .SE(scan_en), .SI(scan_in[0]), .QN(flop_a_qn));
  DLLx1_ASAP7_75t_R lockup_0 (.CLK(leaf_1), .D(flop_a_qn), .Q(lockup_0_q));
  TIELOx1_ASAP7_75t_R spare_0_tielo (.L(spare_0_low));
  TIEHIx1_ASAP7_75t_R spare_0_tiehi (.H(spare_0_high));
  INVx2_ASAP7_75t_R spare_0_inv0 (.A(spare_0_low));
  INVx2_ASAP7_75t_R spare_0_inv1 (.A(spare_0_low));
  BUFx4_ASAP7_75t_R spare_0_buf (.A(spare_0_low));
  NAND2x1_ASAP7_75t_R spare_0_nand0 (.A(spare_0_high), .B(spare_0_high));
  NAND2x1_ASAP7_75t_R spare_0_nand1 (.A(spare_0_high), .B(spare_0_high));
  NOR2x1_ASAP7_75t_R spare_0_nor0 (.A(spare_0_low), .B(spare_0_low));
  NOR2x1_ASAP7_75t_R spare_0_nor1 (.A(spare_0_low), .B(spare_0_low));
  AOI22x1_ASAP7_75t_R spare_0_aoi (.A1(spare_0_low), .A2(spare_0_low), .B1(spare_0_low), .B2(spare_0_low));
  OAI22x1_ASAP7_75t_R spare_0_oai (.A1(spare_0_high), .A2(spare_0_high), .B1(spare_0_high), .B2(spare_0_high));
  XOR2x2_ASAP7_75t_R spare_0_xor (.A(spare_0_low), .B(spare_0_low));
  SDFHx1_ASAP7_75t_R spare_0_flop (.CLK(leaf_1), .D(spare_0_low), .SE(scan_en), .SI(lockup_0_q), .QN(scan_out[0]));
endmodule
