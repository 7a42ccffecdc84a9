// ============================================================================
// fetch_port.sv : queue drain, read-ahead buffers and fetch output
// ============================================================================
module fetch_port
  import frogfish_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          scan_enable,

  // ---------------------------------------------------------------- fetch port
  output logic                          fetch_valid,
  input  logic                          fetch_ready,
  output logic [THREAD_BITS-1:0]        fetch_thread,
  output logic [ENTRY_BITS-1:0]         fetch_entry,
  output logic [47:2]                   fetch_start,
  output logic [47:2]                   fetch_target,
  output logic [SLOTS-1:0]              fetch_slot_mask,
  output logic                          fetch_taken,

  // ---------------------------------------------------------------- redirect in r1
  input  logic                          redirect_valid,
  input  logic                          redirect_apply,
  input  logic [THREAD_BITS-1:0]        redirect_thread,

  // ---------------------------------------------------------------- queue
  input  logic [QUEUE_POINTER_BITS-1:0] retire_pointer [THREADS],
  input  logic [QUEUE_POINTER_BITS-1:0] drain_pointer  [THREADS],
  input  logic [QUEUE_POINTER_BITS-1:0] write_pointer  [THREADS],
  output logic [THREADS-1:0]            drain_request,
  input  logic [THREADS-1:0]            drain_grant,
  input  logic [ENTRY_WIDTH-1:0]        read_data [THREADS],
  output logic                          handover_valid
);

  logic [THREADS-1:0]            read_pending;
  logic [1:0]                    buffer_count [THREADS];
  logic [THREADS-1:0]            buffer_head;
  logic [PAYLOAD_BITS-1:0]       buffer [THREADS][2];
  logic                          buffer_clock [THREADS][2];
  logic                          buffer_write [THREADS][2];

  logic [THREADS-1:0]            squash;
  logic [THREADS-1:0]            returning;
  logic [THREADS-1:0]            from_buffer;
  logic [THREADS-1:0]            candidate;
  logic [THREADS-1:0]            pop;
  logic [THREADS-1:0]            push;
  logic [PAYLOAD_BITS-1:0]       return_payload    [THREADS];
  logic [PAYLOAD_BITS-1:0]       candidate_payload [THREADS];
  logic [QUEUE_POINTER_BITS-1:0] unretired         [THREADS];

  logic [THREAD_BITS-1:0]        round_robin_next;
  logic [THREAD_BITS-1:0]        round_robin_candidate;
  logic [THREAD_BITS-1:0]        chosen;
  logic                          any_candidate;

  logic                          output_valid;
  logic [THREAD_BITS-1:0]        output_thread;
  logic [PAYLOAD_BITS-1:0]       output_payload;
  logic                          output_clock;
  logic                          output_free;
  logic                          output_load;

  // ---------------------------------------------------------------- drain reads
  // A thread reads ahead only while its buffer and the read in flight hold
  // fewer than two entries, and never past 62 unretired entries read out.
  // The presented entry is then always within the 62 that may be handed over.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      unretired[t]     = drain_pointer[t] - retire_pointer[t];
      drain_request[t] = (drain_pointer[t] != write_pointer[t])
                       & (unretired[t] < QUEUE_POINTER_BITS'(HANDOVER_LIMIT))
                       & ((buffer_count[t] == 2'd0) | ((buffer_count[t] == 2'd1) & ~read_pending[t]))
                       & ~(redirect_valid & (redirect_thread == THREAD_BITS'(t)));
    end
  end

  // ---------------------------------------------------------------- candidates
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      squash[t]      = redirect_apply & (redirect_thread == THREAD_BITS'(t));
      returning[t]   = read_pending[t] & ~squash[t];
      from_buffer[t] = buffer_count[t] != 2'd0;
      candidate[t]   = ~squash[t] & (from_buffer[t] | returning[t]);

      return_payload[t][PAYLOAD_START_LSB  +: 46]         = read_data[t][ENTRY_START_LSB +: 46];
      return_payload[t][PAYLOAD_TARGET_LSB +: 46]         = read_data[t][ENTRY_TARGET_LSB +: 46];
      return_payload[t][PAYLOAD_MASK_LSB   +: SLOTS]      = read_data[t][ENTRY_MASK_LSB +: SLOTS];
      return_payload[t][PAYLOAD_TAKEN_BIT]                = read_data[t][ENTRY_TAKEN_BIT];
      return_payload[t][PAYLOAD_INDEX_LSB  +: ENTRY_BITS] = drain_pointer[t][ENTRY_BITS-1:0] - 1'b1;

      candidate_payload[t] = from_buffer[t] ? buffer[t][buffer_head[t]] : return_payload[t];
    end
  end

  always_comb begin
    any_candidate         = 1'b0;
    chosen                = round_robin_next;
    round_robin_candidate = round_robin_next;
    for (int offset = THREADS - 1; offset >= 0; offset--) begin
      round_robin_candidate = round_robin_next + THREAD_BITS'(offset);
      if (candidate[round_robin_candidate]) begin
        any_candidate = 1'b1;
        chosen        = round_robin_candidate;
      end
    end
  end

  // ---------------------------------------------------------------- output register
  // An entry of a thread redirected in r1 is withdrawn for that cycle, and is
  // dropped unless the redirect turned out to be a violation.
  assign fetch_valid    = output_valid & ~(redirect_valid & (redirect_thread == output_thread));
  assign handover_valid = fetch_valid & fetch_ready;
  assign output_free    = ~output_valid | handover_valid | (redirect_apply & (redirect_thread == output_thread));
  assign output_load    = output_free & any_candidate;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      output_valid     <= 1'b0;
      round_robin_next <= '0;
    end else begin
      if (output_free) begin
        output_valid <= any_candidate;
      end
      if (output_load) begin
        round_robin_next <= chosen + 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (output_load) begin
      output_thread <= chosen;
    end
  end

  clock_gate u_output_gate (
    .clock       (clock),
    .enable      (output_load),
    .scan_enable (scan_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_payload <= candidate_payload[chosen];
  end

  assign fetch_thread    = output_thread;
  assign fetch_entry     = output_payload[PAYLOAD_INDEX_LSB +: ENTRY_BITS];
  assign fetch_start     = output_payload[PAYLOAD_START_LSB +: 46];
  assign fetch_target    = output_payload[PAYLOAD_TARGET_LSB +: 46];
  assign fetch_slot_mask = output_payload[PAYLOAD_MASK_LSB +: SLOTS];
  assign fetch_taken     = output_payload[PAYLOAD_TAKEN_BIT];

  // ---------------------------------------------------------------- read-ahead buffers
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      pop[t]  = output_load & (chosen == THREAD_BITS'(t)) & from_buffer[t];
      push[t] = returning[t] & ~(output_load & (chosen == THREAD_BITS'(t)) & ~from_buffer[t]);
      for (int e = 0; e < 2; e++) begin
        buffer_write[t][e] = push[t] & ((buffer_head[t] ^ buffer_count[t][0]) == 1'(e));
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_pending <= '0;
      buffer_head  <= '0;
      for (int t = 0; t < THREADS; t++) begin
        buffer_count[t] <= '0;
      end
    end else begin
      read_pending <= drain_grant;
      buffer_head  <= buffer_head ^ pop;
      for (int t = 0; t < THREADS; t++) begin
        if (squash[t]) begin
          buffer_count[t] <= '0;
        end else begin
          buffer_count[t] <= buffer_count[t] + {1'b0, push[t]} - {1'b0, pop[t]};
        end
      end
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    for (genvar e = 0; e < 2; e++) begin : g_entry
      clock_gate u_gate (
        .clock       (clock),
        .enable      (buffer_write[t][e]),
        .scan_enable (scan_enable),
        .gated_clock (buffer_clock[t][e])
      );

      logic [PAYLOAD_BITS-1:0] value;

      always_ff @(posedge buffer_clock[t][e]) begin
        value <= return_payload[t];
      end

      assign buffer[t][e] = value;
    end
  end

endmodule
