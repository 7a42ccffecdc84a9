// ============================================================================
// index_hash.sv : table indices from fetch address and history
// ============================================================================
module index_hash
  import frogfish_pkg::*;
(
  input  logic [32:5]                   address,
  input  logic [HISTORY_BITS-1:0]       history,
  output logic [SET_BITS-1:0]           set_index,
  output logic [TAG_BITS-1:0]           tag,
  output logic [COUNTER_INDEX_BITS-1:0] counter_index
);

  logic [COUNTER_INDEX_BITS-1:0] folded_history;

  assign folded_history = history[11:0] ^ {2'b00, history[21:12]};
  assign set_index      = address[12:5];
  assign tag            = address[32:13];
  assign counter_index  = address[16:5] ^ folded_history;

endmodule
