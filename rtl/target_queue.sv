// ============================================================================
// target_queue.sv : per-thread fetch-target queues and their pointers
// ============================================================================
module target_queue
  import frogfish_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,

  // ---------------------------------------------------------------- prediction write in P3
  input  logic                          write_valid,
  input  logic [THREAD_BITS-1:0]        write_thread,
  input  logic [ENTRY_WIDTH-1:0]        write_data,

  // ---------------------------------------------------------------- reads, in order of priority
  input  logic                          redirect_read_valid,
  input  logic [THREAD_BITS-1:0]        redirect_read_thread,
  input  logic [ENTRY_BITS-1:0]         redirect_read_entry,
  input  logic                          update_read_valid,
  input  logic [THREAD_BITS-1:0]        update_read_thread,
  input  logic [ENTRY_BITS-1:0]         update_read_entry,
  input  logic [THREADS-1:0]            drain_request,
  output logic [THREADS-1:0]            drain_grant,
  output logic [ENTRY_WIDTH-1:0]        read_data [THREADS],

  // ---------------------------------------------------------------- pointer moves
  input  logic                          handover_valid,
  input  logic [THREAD_BITS-1:0]        handover_thread,
  input  logic                          redirect_apply,
  input  logic [THREAD_BITS-1:0]        redirect_thread,
  input  logic [QUEUE_POINTER_BITS-1:0] redirect_pointer,
  input  logic                          redirect_idle,
  input  logic                          retire_valid,
  input  logic [THREAD_BITS-1:0]        retire_thread,
  input  logic [QUEUE_POINTER_BITS-1:0] retire_target,

  // ---------------------------------------------------------------- pointers
  output logic [QUEUE_POINTER_BITS-1:0] retire_pointer   [THREADS],
  output logic [QUEUE_POINTER_BITS-1:0] handover_pointer [THREADS],
  output logic [QUEUE_POINTER_BITS-1:0] drain_pointer    [THREADS],
  output logic [QUEUE_POINTER_BITS-1:0] write_pointer    [THREADS],
  output logic [THREADS-1:0]            queue_full,
  output logic [THREADS-1:0]            newest_retired
);

  logic [THREADS-1:0]    redirect_read;
  logic [THREADS-1:0]    update_read;
  logic [THREADS-1:0]    read_enable;
  logic [ENTRY_BITS-1:0] read_address [THREADS];
  logic [THREADS-1:0]    write_enable;

  // ---------------------------------------------------------------- read port, redirect then update then drain
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      redirect_read[t] = redirect_read_valid & (redirect_read_thread == THREAD_BITS'(t));
      update_read[t]   = update_read_valid & (update_read_thread == THREAD_BITS'(t)) & ~redirect_read[t];
      drain_grant[t]   = drain_request[t] & ~redirect_read[t] & ~update_read[t];
      read_enable[t]   = redirect_read[t] | update_read[t] | drain_request[t];
      read_address[t]  = drain_pointer[t][ENTRY_BITS-1:0];
      if (update_read[t]) begin
        read_address[t] = update_read_entry;
      end
      if (redirect_read[t]) begin
        read_address[t] = redirect_read_entry;
      end
      write_enable[t] = write_valid & (write_thread == THREAD_BITS'(t));
    end
  end

  // ---------------------------------------------------------------- macros, low and high halves
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    regfile_64x64 u_low (
      .clock         (clock),
      .read_enable   (read_enable[t]),
      .read_address  (read_address[t]),
      .read_data     (read_data[t][63:0]),
      .write_enable  (write_enable[t]),
      .write_address (write_pointer[t][ENTRY_BITS-1:0]),
      .write_data    (write_data[63:0])
    );

    regfile_64x64 u_high (
      .clock         (clock),
      .read_enable   (read_enable[t]),
      .read_address  (read_address[t]),
      .read_data     (read_data[t][127:64]),
      .write_enable  (write_enable[t]),
      .write_address (write_pointer[t][ENTRY_BITS-1:0]),
      .write_data    (write_data[127:64])
    );
  end

  // ---------------------------------------------------------------- pointers
  // The entry just before the retire pointer is the newest retired one only
  // once the thread has retired an entry since it was last started.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      newest_retired <= '0;
      for (int t = 0; t < THREADS; t++) begin
        retire_pointer[t]   <= '0;
        handover_pointer[t] <= '0;
        drain_pointer[t]    <= '0;
        write_pointer[t]    <= '0;
      end
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (retire_valid && retire_thread == THREAD_BITS'(t)) begin
          retire_pointer[t] <= retire_target;
          newest_retired[t] <= 1'b1;
        end
        if (redirect_apply && redirect_thread == THREAD_BITS'(t)) begin
          handover_pointer[t] <= redirect_pointer;
          drain_pointer[t]    <= redirect_pointer;
          write_pointer[t]    <= redirect_pointer;
          if (redirect_idle) begin
            retire_pointer[t] <= redirect_pointer;
            newest_retired[t] <= 1'b0;
          end
        end else begin
          if (handover_valid && handover_thread == THREAD_BITS'(t)) begin
            handover_pointer[t] <= handover_pointer[t] + 1'b1;
          end
          if (drain_grant[t]) begin
            drain_pointer[t] <= drain_pointer[t] + 1'b1;
          end
          if (write_enable[t]) begin
            write_pointer[t] <= write_pointer[t] + 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- full at 63 unretired entries
  // The write pointer stops on the slot of the newest retired entry, so that
  // entry is never overwritten. A queue never holds more than 63 unretired
  // entries, so the slot numbers alone tell, without a subtraction in P0.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      queue_full[t] = write_pointer[t][ENTRY_BITS-1:0] + 1'b1 == retire_pointer[t][ENTRY_BITS-1:0];
    end
  end

endmodule
