// ============================================================================
// branch_select.sv : first taken of the first two hits in a block
// ============================================================================
module branch_select
  import frogfish_pkg::*;
(
  input  logic [BTB_WAYS-1:0]          way_hit,
  input  logic [1:0]                   way_type   [BTB_WAYS],
  input  logic [SLOT_BITS-1:0]         way_slot   [BTB_WAYS],
  input  logic [SHORT_TARGET_BITS-1:0] way_target [BTB_WAYS],
  input  logic [GROUP_BITS-1:0]        group_counters,

  output logic                         taken,
  output logic [1:0]                   winner_type,
  output logic [SLOT_BITS-1:0]         winner_slot,
  output logic [SHORT_TARGET_BITS-1:0] winner_target
);

  logic [BTB_WAYS-1:0] way_taken;
  logic [BTB_WAYS-1:0] ahead [BTB_WAYS];
  logic [BTB_WAYS-1:0] first;
  logic [BTB_WAYS-1:0] second;
  logic [BTB_WAYS-1:0] winner;
  logic                first_taken;

  // ---------------------------------------------------------------- direction of each way
  always_comb begin
    for (int w = 0; w < BTB_WAYS; w++) begin
      way_taken[w] = (way_type[w] != BRANCH_CONDITIONAL) | group_counters[way_slot[w] * COUNTER_BITS + 1];
    end
  end

  // ---------------------------------------------------------------- order of hits
  // ahead[i][j]: way j hits ahead of way i, by slot and then by way number.
  always_comb begin
    for (int i = 0; i < BTB_WAYS; i++) begin
      for (int j = 0; j < BTB_WAYS; j++) begin
        if (j < i) begin
          ahead[i][j] = way_hit[j] & (way_slot[j] <= way_slot[i]);
        end else if (j > i) begin
          ahead[i][j] = way_hit[j] & (way_slot[j] < way_slot[i]);
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
      first[i]  = way_hit[i] & (ahead[i] == '0);
      second[i] = way_hit[i] & (ahead[i] != '0) & ((ahead[i] & (ahead[i] - 1'b1)) == '0);
    end
  end

  // ---------------------------------------------------------------- first taken of two
  assign first_taken = |(first & way_taken);
  assign winner      = way_taken & (first | (second & {BTB_WAYS{~first_taken}}));
  assign taken       = |winner;

  always_comb begin
    winner_type   = '0;
    winner_slot   = '0;
    winner_target = '0;
    for (int w = 0; w < BTB_WAYS; w++) begin
      if (winner[w]) begin
        winner_type   = winner_type | way_type[w];
        winner_slot   = winner_slot | way_slot[w];
        winner_target = winner_target | way_target[w];
      end
    end
  end

endmodule
