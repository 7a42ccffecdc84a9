// ============================================================================
// direction_table.sv : two-bit direction counters in two SRAMs
// ============================================================================
module direction_table
  import frogfish_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          scan_enable,

  // ---------------------------------------------------------------- table slot in P0
  input  logic                          slot_read,
  input  logic                          slot_write,
  input  logic                          slot_sweep,
  input  logic [COUNTER_INDEX_BITS-1:0] counter_index,
  input  logic [7:0]                    sweep_row,

  // ---------------------------------------------------------------- training branches
  input  logic                          capture,
  input  logic [1:0]                    branch_valid,
  input  logic [1:0]                    branch_taken,
  input  logic [SLOT_BITS-1:0]          branch_slot [2],
  input  logic [1:0]                    branch_type [2],

  // ---------------------------------------------------------------- counters in P2
  output logic [GROUP_BITS-1:0]         group_counters
);

  // Counter index: row in bits 7:0, macro in bit 8, group within the row in bits 11:9.
  localparam logic [ROW_BITS-1:0] SWEEP_ROW = {(ROW_BITS / COUNTER_BITS){2'b01}};

  logic [7:0]          row;
  logic                macro_select;
  logic [2:0]          group_select;
  logic [1:0]          chip_enable;
  logic                write_enable;
  logic [ROW_BITS-1:0] write_data;
  logic [ROW_BITS-1:0] read_data [2];

  logic                read_macro;
  logic [2:0]          read_group;
  logic [ROW_BITS-1:0] read_row;
  logic [GROUP_BITS-1:0] read_counters;
  logic [GROUP_BITS-1:0] trained_counters;
  logic [ROW_BITS-1:0] trained_row;
  logic [ROW_BITS-1:0] pending_row;
  logic [1:0]          branch_counts;
  logic                capture_clock;
  logic                capture_enable;

  assign row          = slot_sweep ? sweep_row : counter_index[7:0];
  assign macro_select = counter_index[8];
  assign group_select = counter_index[11:9];

  // ---------------------------------------------------------------- macros
  assign write_enable   = slot_sweep | slot_write;
  assign chip_enable[0] = slot_sweep | ((slot_read | slot_write) & ~macro_select);
  assign chip_enable[1] = slot_sweep | ((slot_read | slot_write) & macro_select);
  assign write_data     = pending_row;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_256x128 u_counters (
      .clock        (clock),
      .chip_enable  (chip_enable[m]),
      .write_enable (write_enable),
      .address      (row),
      .write_data   (write_data),
      .read_data    (read_data[m])
    );
  end

  // ---------------------------------------------------------------- P1 group select
  always_ff @(posedge clock) begin
    read_macro <= macro_select;
    read_group <= group_select;
  end

  assign read_row      = read_macro ? read_data[1] : read_data[0];
  assign read_counters = read_row[read_group * GROUP_BITS +: GROUP_BITS];

  always_ff @(posedge clock) begin
    group_counters <= read_counters;
  end

  // ---------------------------------------------------------------- training in u3
  // Branch 0 counts first, then branch 1, so two branches in one slot both count.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      branch_counts[b] = branch_valid[b] & (branch_type[b] == BRANCH_CONDITIONAL);
    end

    trained_counters = read_counters;
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (branch_counts[b] && branch_slot[b] == SLOT_BITS'(s)) begin
          if (branch_taken[b] && trained_counters[s * COUNTER_BITS +: COUNTER_BITS] != 2'd3) begin
            trained_counters[s * COUNTER_BITS +: COUNTER_BITS] = trained_counters[s * COUNTER_BITS +: COUNTER_BITS] + 2'd1;
          end else if (!branch_taken[b] && trained_counters[s * COUNTER_BITS +: COUNTER_BITS] != 2'd0) begin
            trained_counters[s * COUNTER_BITS +: COUNTER_BITS] = trained_counters[s * COUNTER_BITS +: COUNTER_BITS] - 2'd1;
          end
        end
      end
    end

    // Write the group back through a constant part-select for each group. A
    // variable one here is written out by Yosys as a select with a negative
    // base, which Verilator places at bit 0 of the row.
    trained_row = read_row;
    for (int g = 0; g < ROW_GROUPS; g++) begin
      if (read_group == 3'(g)) begin
        trained_row[g * GROUP_BITS +: GROUP_BITS] = trained_counters;
      end
    end
  end

  // The row waits a cycle for its write slot, so it loads only once per
  // update. Reset loads the cleared row that the sweep writes.
  assign capture_enable = capture | ~reset_n;

  clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (capture_enable),
    .scan_enable (scan_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    pending_row <= reset_n ? trained_row : SWEEP_ROW;
  end

endmodule
