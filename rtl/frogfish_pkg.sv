// ============================================================================
// frogfish_pkg.sv : shared widths and field layouts
// ============================================================================
package frogfish_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int THREADS          = 4;
  localparam int THREAD_BITS      = 2;
  localparam int ADDR_BITS        = 46;
  localparam int SLOTS            = 8;
  localparam int SLOT_BITS        = 3;
  localparam int QUEUE_ENTRIES    = 64;
  localparam int ENTRY_BITS       = 6;
  localparam int HISTORY_BITS     = 22;
  localparam int RAS_POINTER_BITS = 5;
  localparam int BTB_WAYS         = 4;
  localparam int BTB_SETS         = 256;
  localparam int SET_BITS         = 8;
  localparam int TAG_BITS         = 20;
  localparam int SHORT_TARGET_BITS = 38;
  localparam int COUNTER_INDEX_BITS = 12;
  localparam int SWEEP_ROWS       = 256;
  localparam int SCAN_CHAINS      = 20;

  // ---------------------------------------------------------------- branch types
  localparam logic [1:0] BRANCH_CONDITIONAL = 2'd0;
  localparam logic [1:0] BRANCH_JUMP        = 2'd1;
  localparam logic [1:0] BRANCH_CALL        = 2'd2;
  localparam logic [1:0] BRANCH_RETURN      = 2'd3;

  // ---------------------------------------------------------------- queue entry, 128 bits
  localparam int ENTRY_START_LSB   = 0;
  localparam int ENTRY_TARGET_LSB  = 46;
  localparam int ENTRY_MASK_LSB    = 92;
  localparam int ENTRY_HISTORY_LSB = 100;
  localparam int ENTRY_POINTER_LSB = 122;
  localparam int ENTRY_TAKEN_BIT   = 127;

  // ---------------------------------------------------------------- BTB entry, 64 bits
  localparam int BTB_TARGET_LSB = 0;
  localparam int BTB_TAG_LSB    = 38;
  localparam int BTB_SLOT_LSB   = 58;
  localparam int BTB_TYPE_LSB   = 61;
  localparam int BTB_VALID_BIT  = 63;

  // ---------------------------------------------------------------- derived sizes
  localparam int QUEUE_POINTER_BITS = ENTRY_BITS + 1;
  localparam int HANDOVER_LIMIT     = QUEUE_ENTRIES - 2;
  localparam int COUNTER_BITS       = 2;
  localparam int GROUP_BITS         = SLOTS * COUNTER_BITS;
  localparam int ROW_GROUPS         = 8;
  localparam int ROW_BITS           = ROW_GROUPS * GROUP_BITS;
  localparam int ENTRY_WIDTH        = 128;
  localparam int BTB_ENTRY_WIDTH    = 64;

  // ---------------------------------------------------------------- fetch payload, 107 bits
  localparam int PAYLOAD_START_LSB  = 0;
  localparam int PAYLOAD_TARGET_LSB = 46;
  localparam int PAYLOAD_MASK_LSB   = 92;
  localparam int PAYLOAD_TAKEN_BIT  = 100;
  localparam int PAYLOAD_INDEX_LSB  = 101;
  localparam int PAYLOAD_BITS       = 107;

endpackage
