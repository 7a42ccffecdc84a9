// ============================================================================
// btb.sv : four-way branch target buffer with victim replacement
// ============================================================================
module btb
  import frogfish_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset_n,

  // ---------------------------------------------------------------- table slot in P0
  input  logic                         slot_read,
  input  logic                         slot_write,
  input  logic                         slot_sweep,
  input  logic [SET_BITS-1:0]          set_index,
  input  logic [SET_BITS-1:0]          sweep_row,
  input  logic [TAG_BITS-1:0]          tag,
  input  logic [SLOT_BITS-1:0]         start_slot,

  // ---------------------------------------------------------------- training branches
  input  logic                         decide,
  input  logic [1:0]                   branch_valid,
  input  logic [1:0]                   branch_taken,
  input  logic [SLOT_BITS-1:0]         branch_slot   [2],
  input  logic [1:0]                   branch_type   [2],
  input  logic [SHORT_TARGET_BITS-1:0] branch_target [2],

  // ---------------------------------------------------------------- ways in P2
  output logic [BTB_WAYS-1:0]          way_hit,
  output logic [1:0]                   way_type   [BTB_WAYS],
  output logic [SLOT_BITS-1:0]         way_slot   [BTB_WAYS],
  output logic [SHORT_TARGET_BITS-1:0] way_target [BTB_WAYS]
);

  logic [BTB_ENTRY_WIDTH-1:0]   read_data   [BTB_WAYS];
  logic [BTB_ENTRY_WIDTH-1:0]   write_data  [BTB_WAYS];
  logic [BTB_ENTRY_WIDTH-1:0]   new_entry   [2];
  logic [BTB_WAYS-1:0]          chip_enable;
  logic [BTB_WAYS-1:0]          write_enable;
  logic [SET_BITS-1:0]          address;

  logic [TAG_BITS-1:0]          lookup_tag;
  logic [SLOT_BITS-1:0]         lookup_slot;
  logic [BTB_WAYS-1:0]          read_valid;
  logic [BTB_WAYS-1:0]          read_tag_equal;
  logic [BTB_WAYS-1:0]          read_hit;

  logic [BTB_WAYS-1:0]          match          [2];
  logic [BTB_WAYS-1:0]          rewrite        [2];
  logic [1:0]                   allocate;
  logic                         allocate_second;
  logic [BTB_WAYS-1:0]          lowest_invalid;
  logic [BTB_WAYS-1:0]          allocate_way;
  logic [BTB_WAYS-1:0]          decide_write;
  logic [BTB_WAYS-1:0]          decide_second;
  logic [BTB_WAYS-1:0]          pending_write;
  logic [BTB_WAYS-1:0]          pending_second;
  logic                         pending_advance;
  logic [1:0]                   pending_type   [2];
  logic [SLOT_BITS-1:0]         pending_slot   [2];
  logic [SHORT_TARGET_BITS-1:0] pending_target [2];
  logic [1:0]                   victim;

  // ---------------------------------------------------------------- macros
  // The sweep clears only the valid bit, which is all that a lookup reads of an empty way.
  assign address = slot_sweep ? sweep_row : set_index;

  always_comb begin
    for (int w = 0; w < BTB_WAYS; w++) begin
      write_enable[w] = slot_sweep | (slot_write & pending_write[w]);
      chip_enable[w]  = slot_read | write_enable[w];
      write_data[w]   = pending_second[w] ? new_entry[1] : new_entry[0];
      write_data[w][BTB_VALID_BIT] = ~slot_sweep;
    end
  end

  for (genvar w = 0; w < BTB_WAYS; w++) begin : g_way
    sram_256x64 u_way (
      .clock        (clock),
      .chip_enable  (chip_enable[w]),
      .write_enable (write_enable[w]),
      .address      (address),
      .write_data   (write_data[w]),
      .read_data    (read_data[w])
    );
  end

  // ---------------------------------------------------------------- P1 tag compare
  always_ff @(posedge clock) begin
    lookup_tag  <= tag;
    lookup_slot <= start_slot;
  end

  always_comb begin
    for (int w = 0; w < BTB_WAYS; w++) begin
      read_valid[w]     = read_data[w][BTB_VALID_BIT];
      read_tag_equal[w] = read_data[w][BTB_TAG_LSB +: TAG_BITS] == lookup_tag;
      read_hit[w]       = read_valid[w] & read_tag_equal[w] & (read_data[w][BTB_SLOT_LSB +: SLOT_BITS] >= lookup_slot);
    end
  end

  always_ff @(posedge clock) begin
    way_hit <= read_hit;
    for (int w = 0; w < BTB_WAYS; w++) begin
      way_type[w]   <= read_data[w][BTB_TYPE_LSB +: 2];
      way_slot[w]   <= read_data[w][BTB_SLOT_LSB +: SLOT_BITS];
      way_target[w] <= read_data[w][BTB_TARGET_LSB +: SHORT_TARGET_BITS];
    end
  end

  // ---------------------------------------------------------------- training decision in u3
  // The decision is taken straight from the macros in P1, beside the tag
  // compare, so that it is ready for the write slot in the next cycle.
  // Matches are taken against the row as read. Only the first taken branch
  // without a match allocates, and an allocation overrides a rewrite of the
  // same way by the other branch.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < BTB_WAYS; w++) begin
        match[b][w] = read_valid[w] & read_tag_equal[w] & (read_data[w][BTB_SLOT_LSB +: SLOT_BITS] == branch_slot[b]);
      end
      rewrite[b]  = match[b] & {BTB_WAYS{branch_valid[b] & branch_taken[b]}};
      allocate[b] = branch_valid[b] & branch_taken[b] & ~|match[b];
    end
    allocate_second = ~allocate[0] & allocate[1];

    lowest_invalid = ~read_valid & (read_valid + 1'b1);
    allocate_way   = '0;
    if (allocate != '0) begin
      allocate_way = (&read_valid) ? BTB_WAYS'(1) << victim : lowest_invalid;
    end

    decide_write  = rewrite[0] | rewrite[1] | allocate_way;
    for (int w = 0; w < BTB_WAYS; w++) begin
      decide_second[w] = allocate_way[w] ? allocate_second : rewrite[1][w];
    end
  end

  // The port registers can take the next update at the end of u3, so the
  // branches to write are held here for the write slot.
  always_ff @(posedge clock) begin
    if (decide) begin
      pending_write   <= decide_write;
      pending_second  <= decide_second;
      pending_advance <= (allocate != '0) & (&read_valid);
      pending_type    <= branch_type;
      pending_slot    <= branch_slot;
      pending_target  <= branch_target;
    end
  end

  // ---------------------------------------------------------------- write slot in u4
  // The tag comes from the write slot's own hash of the held start address.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      new_entry[b] = {1'b1, pending_type[b], pending_slot[b], tag, pending_target[b]};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      victim <= '0;
    end else if (slot_write && pending_advance) begin
      victim <= victim + 1'b1;
    end
  end

endmodule
