// ============================================================================
// frogfish.sv : four-thread branch predictor and fetch-target queue
// ============================================================================
module frogfish
  import frogfish_pkg::*;
#(
  parameter int RAS_DEPTH = 16
) (
  // ---------------------------------------------------------------- clocks and resets
  input  logic                     core_clk,
  input  logic                     axi_clk,
  input  logic                     core_rst_n,
  input  logic                     axi_rst_n,

  // ---------------------------------------------------------------- fetch port
  output logic                     fetch_valid,
  input  logic                     fetch_ready,
  output logic [1:0]               fetch_thread,
  output logic [5:0]               fetch_entry,
  output logic [47:2]              fetch_start,
  output logic [47:2]              fetch_target,
  output logic [7:0]               fetch_slot_mask,
  output logic                     fetch_taken,

  // ---------------------------------------------------------------- redirect port
  input  logic                     redirect_valid,
  output logic                     redirect_ready,
  input  logic [1:0]               redirect_thread,
  input  logic [5:0]               redirect_entry,
  input  logic [47:2]              redirect_target,
  input  logic                     redirect_taken,

  // ---------------------------------------------------------------- retire update port
  input  logic                     update_valid,
  output logic                     update_ready,
  input  logic [1:0]               update_thread,
  input  logic [5:0]               update_entry,
  input  logic                     update_train,
  input  logic                     update_branch0_valid,
  input  logic [2:0]               update_branch0_slot,
  input  logic [1:0]               update_branch0_type,
  input  logic                     update_branch0_taken,
  input  logic [47:2]              update_branch0_target,
  input  logic                     update_branch1_valid,
  input  logic [2:0]               update_branch1_slot,
  input  logic [1:0]               update_branch1_type,
  input  logic                     update_branch1_taken,
  input  logic [47:2]              update_branch1_target,

  // ---------------------------------------------------------------- AXI4-Lite
  input  logic                     axi_awvalid,
  output logic                     axi_awready,
  input  logic [11:0]              axi_awaddr,
  input  logic                     axi_wvalid,
  output logic                     axi_wready,
  input  logic [31:0]              axi_wdata,
  input  logic [3:0]               axi_wstrb,
  output logic                     axi_bvalid,
  input  logic                     axi_bready,
  output logic [1:0]               axi_bresp,
  input  logic                     axi_arvalid,
  output logic                     axi_arready,
  input  logic [11:0]              axi_araddr,
  output logic                     axi_rvalid,
  input  logic                     axi_rready,
  output logic [31:0]              axi_rdata,
  output logic [1:0]               axi_rresp,

  // ---------------------------------------------------------------- test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

endmodule
