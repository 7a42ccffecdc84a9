// ============================================================================
// xprop_reset_tb.sv : control outputs known after each reset, from X
// ============================================================================
`timescale 1ps/1ps

// Width of the queue entry ports: 6 in the released levels, set on the
// command line by a level with other queues
`ifndef XPROP_ENTRY_BITS
`define XPROP_ENTRY_BITS 6
`endif

module xprop_reset_tb;

  // ---------------------------------------------------------------- ports
  logic         core_clk = 1'b0;
  logic         axi_clk  = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         axi_rst_n  = 1'b1;

  wire          fetch_valid;
  logic         fetch_ready = 1'b1;
  wire  [1:0]   fetch_thread;
  wire  [`XPROP_ENTRY_BITS-1:0] fetch_entry;
  wire  [47:2]  fetch_start;
  wire  [47:2]  fetch_target;
  wire  [7:0]   fetch_slot_mask;
  wire          fetch_taken;

  logic         redirect_valid  = 1'b0;
  wire          redirect_ready;
  logic [1:0]   redirect_thread = '0;
  logic [`XPROP_ENTRY_BITS-1:0] redirect_entry  = '0;
  logic [47:2]  redirect_target = '0;
  logic         redirect_taken  = 1'b0;

  logic         update_valid          = 1'b0;
  wire          update_ready;
  logic [1:0]   update_thread         = '0;
  logic [`XPROP_ENTRY_BITS-1:0] update_entry          = '0;
  logic         update_train          = 1'b0;
  logic         update_branch0_valid  = 1'b0;
  logic [2:0]   update_branch0_slot   = '0;
  logic [1:0]   update_branch0_type   = '0;
  logic         update_branch0_taken  = 1'b0;
  logic [47:2]  update_branch0_target = '0;
  logic         update_branch1_valid  = 1'b0;
  logic [2:0]   update_branch1_slot   = '0;
  logic [1:0]   update_branch1_type   = '0;
  logic         update_branch1_taken  = 1'b0;
  logic [47:2]  update_branch1_target = '0;

  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [11:0]  axi_awaddr  = '0;
  logic         axi_wvalid  = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  wire          axi_bvalid;
  logic         axi_bready  = 1'b1;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [11:0]  axi_araddr  = '0;
  wire          axi_rvalid;
  logic         axi_rready  = 1'b1;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  // Functional mode throughout
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in   = '0;
  wire  [19:0]  scan_out;

  frogfish dut (.*);

  // ---------------------------------------------------------------- clocks
  // Rising edges of axi_clk fall on every second rising edge of core_clk.
  localparam int CORE_PERIOD_PS = 1111;
  localparam int AXI_PERIOD_PS  = 2 * CORE_PERIOD_PS;

  initial forever begin
    #(CORE_PERIOD_PS / 2 + 1) core_clk = 1'b1;
    #(CORE_PERIOD_PS / 2)     core_clk = 1'b0;
  end

  initial forever begin
    #(CORE_PERIOD_PS / 2 + 1) axi_clk = 1'b1;
    #(AXI_PERIOD_PS / 2)      axi_clk = 1'b0;
    #(CORE_PERIOD_PS / 2)     ;
  end

  // ---------------------------------------------------------------- judged outputs
  // Data outputs (fetch_start, fetch_target, fetch_thread, fetch_entry,
  // fetch_slot_mask, fetch_taken, axi_rdata, axi_bresp, axi_rresp) are not
  // judged. Each control output is judged from a few cycles after its
  // domain's reset is asserted to the end of the run, scan_out once both
  // resets have been applied.
  localparam int SETTLE_CYCLES = 4;
  localparam int SWEEP_CYCLES  = 300;
  localparam int HOLD_CYCLES   = 10;

  bit core_judged = 1'b0;
  bit axi_judged  = 1'b0;

  typedef struct {
    int checked;
    int unknown;
    longint first;
  } tally_t;

  tally_t tally [string];

  function automatic void sample(string name, logic [19:0] value, bit judged);
    if (!judged) return;
    if (!tally.exists(name)) tally[name] = '{0, 0, -1};
    tally[name].checked++;
    if ($isunknown(value)) begin
      tally[name].unknown++;
      if (tally[name].first < 0) tally[name].first = $time;
    end
  endfunction

  logic [19:0] scan_out_unknown = '0;

  always @(negedge core_clk) begin
    if (core_judged && axi_judged) begin
      for (int bit_index = 0; bit_index < 20; bit_index++) begin
        if ($isunknown(scan_out[bit_index])) scan_out_unknown[bit_index] = 1'b1;
      end
    end
    sample("fetch_valid",    fetch_valid,    core_judged);
    sample("redirect_ready", redirect_ready, core_judged);
    sample("update_ready",   update_ready,   core_judged);
    sample("axi_awready",    axi_awready,    axi_judged);
    sample("axi_wready",     axi_wready,     axi_judged);
    sample("axi_bvalid",     axi_bvalid,     axi_judged);
    sample("axi_arready",    axi_arready,    axi_judged);
    sample("axi_rvalid",     axi_rvalid,     axi_judged);
    sample("scan_out",       scan_out,       core_judged && axi_judged);
  end

  // ---------------------------------------------------------------- reset sequence
  task automatic core_reset();
    repeat (2) @(posedge core_clk);
    #100 core_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    core_judged = 1'b1;
    repeat (HOLD_CYCLES) @(posedge core_clk);
    #100 core_rst_n = 1'b1;
    repeat (SWEEP_CYCLES) @(posedge core_clk);
  endtask

  task automatic axi_reset();
    repeat (2) @(posedge axi_clk);
    #100 axi_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge axi_clk);
    axi_judged = 1'b1;
    repeat (HOLD_CYCLES) @(posedge axi_clk);
    #100 axi_rst_n = 1'b1;
    repeat (SWEEP_CYCLES / 2) @(posedge axi_clk);
  endtask

  initial begin
    automatic string order;
    automatic string names [$] = '{"fetch_valid", "redirect_ready", "update_ready", "axi_awready", "axi_wready",
                         "axi_bvalid", "axi_arready", "axi_rvalid", "scan_out"};
    if (!$value$plusargs("order=%s", order)) order = "core_first";
    if (order == "core_first") begin
      core_reset();
      axi_reset();
    end else begin
      axi_reset();
      core_reset();
    end
    repeat (20) @(posedge core_clk);

    foreach (names[index]) begin
      automatic string name = names[index];
      if (!tally.exists(name)) tally[name] = '{0, 0, -1};
      $display("XPROP %s checked %0d unknown %0d first_ps %0d",
               name, tally[name].checked, tally[name].unknown, tally[name].first);
    end
    $display("XPROP scan_out bits unknown %05h", scan_out_unknown);
    $display("XPROP DONE order %s", order);
    $finish;
  end

endmodule
