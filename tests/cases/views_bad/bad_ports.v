// ============================================================================
// bad_ports.v : port list behind the bad views case
// ============================================================================
module frogfish (axi_clk,
    core_clk,
    fetch_valid,
    redirect_valid,
    fetch_entry);
 input axi_clk;
 input core_clk;
 output fetch_valid;
 input redirect_valid;
 output [5:0] fetch_entry;

endmodule
