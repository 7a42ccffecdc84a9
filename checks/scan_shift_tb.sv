// ============================================================================
// scan_shift_tb.sv : flush of every scan chain of the final netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, lengths, inversions and the remaining ports, from the trace
  `include "scan_shift_setup.svh"

  localparam real HALF_PERIOD_NS = 5.0;

  // ---------------------------------------------------------------- shift mode
  logic              core_clk   = 1'b0;
  logic              axi_clk    = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              axi_rst_n  = 1'b1;
  logic              scan_en    = 1'b1;
  logic              test_mode  = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  frogfish dut (.*);

  always #(HALF_PERIOD_NS) core_clk = ~core_clk;
  always #(HALF_PERIOD_NS) axi_clk  = ~axi_clk;

  // ---------------------------------------------------------------- stimulus
  // Each chain gets zeros, ones and a pseudo-random pattern, each as long as
  // the chain, then zeros until the longest chain has flushed its pattern.
  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) if (LENGTH[chain] > result) result = LENGTH[chain];
    return result;
  endfunction

  localparam int CYCLES = 4 * longest();

  logic [15:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];

  function automatic bit next_bit(int chain, int cycle);
    int length = LENGTH[chain];
    bit value;
    if (cycle < length) return 1'b0;
    if (cycle < 2 * length) return 1'b1;
    if (cycle >= 3 * length) return 1'b0;
    value = lfsr[chain][0];
    lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
    return value;
  endfunction

  // ---------------------------------------------------------------- flush and compare
  int checked     [CHAINS];
  int wrong       [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    logic expected;
    foreach (lfsr[chain]) begin
      lfsr[chain]        = 16'hace1 ^ 16'(chain);
      checked[chain]     = 0;
      wrong[chain]       = 0;
      first_wrong[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(LENGTH[chain] > 0 ? next_bit(chain, cycle) : 1'b0);
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge core_clk);
      #(HALF_PERIOD_NS);

      // After shift cycle + 1 the chain's last flop holds the bit sent
      // LENGTH shifts before.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] == 0 || cycle + 1 < LENGTH[chain]) continue;
        expected = sent[chain][cycle + 1 - LENGTH[chain]] ^ INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (first_wrong[chain] < 0) first_wrong[chain] = cycle + 1;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d inverted %0d checked %0d wrong %0d first %0d",
               chain, LENGTH[chain], INVERTED[chain], checked[chain], wrong[chain], first_wrong[chain]);
    end
    $display("SCAN DONE cycles %0d", CYCLES);
    $finish;
  end

endmodule
