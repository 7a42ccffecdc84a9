// ============================================================================
// return_stack.sv : per-thread return address stacks in flops
// ============================================================================
module return_stack
  import frogfish_pkg::*;
#(
  parameter int RAS_DEPTH = 16
) (
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        scan_enable,

  // ---------------------------------------------------------------- push in P3
  input  logic                        push_valid,
  input  logic [THREAD_BITS-1:0]      push_thread,
  input  logic [47:2]                 push_address,
  input  logic [RAS_POINTER_BITS-1:0] thread_pointer [THREADS],

  // ---------------------------------------------------------------- top of stack, read in P1 for P2
  input  logic [THREAD_BITS-1:0]      read_thread,
  output logic [47:2]                 top
);

  localparam logic [RAS_POINTER_BITS-1:0] POINTER_LAST = RAS_POINTER_BITS'(RAS_DEPTH - 1);

  logic [47:2]                 write_data;
  logic                        entry_write [THREADS][RAS_DEPTH];
  logic                        entry_clock [THREADS][RAS_DEPTH];
  logic [47:2]                 entries     [THREADS][RAS_DEPTH];
  logic [RAS_POINTER_BITS-1:0] read_pointer;
  logic [RAS_POINTER_BITS-1:0] top_index;
  logic [47:2]                 top_entry;

  // ---------------------------------------------------------------- write
  // Every entry opens its gate in reset and takes zero from the shared bus.
  assign write_data = reset_n ? push_address : '0;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      for (int i = 0; i < RAS_DEPTH; i++) begin
        entry_write[t][i] = ~reset_n | (push_valid & (push_thread == THREAD_BITS'(t)) & (thread_pointer[t] == RAS_POINTER_BITS'(i)));
      end
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    for (genvar i = 0; i < RAS_DEPTH; i++) begin : g_entry
      clock_gate u_gate (
        .clock       (clock),
        .enable      (entry_write[t][i]),
        .scan_enable (scan_enable),
        .gated_clock (entry_clock[t][i])
      );

      logic [47:2] value;

      always_ff @(posedge entry_clock[t][i]) begin
        value <= write_data;
      end

      assign entries[t][i] = value;
    end
  end

  // ---------------------------------------------------------------- read
  // The stack of a thread changes only in its own P3, so the top read in P1 holds until P3.
  assign read_pointer = thread_pointer[read_thread];
  assign top_index    = (read_pointer == '0) ? POINTER_LAST : read_pointer - 1'b1;

  always_comb begin
    top_entry = '0;
    for (int i = 0; i < RAS_DEPTH; i++) begin
      if (top_index == RAS_POINTER_BITS'(i)) begin
        top_entry = entries[read_thread][i];
      end
    end
  end

  always_ff @(posedge clock) begin
    top <= top_entry;
  end

endmodule
